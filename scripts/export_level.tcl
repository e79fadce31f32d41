# usage: openroad -no_init -exit scripts/export_level.tcl
# DATABASE, NETLIST and SPEF from the environment; TILE_LIB for the cluster

set platform $::env(FLOW_HOME)/platforms/asap7
foreach name {DATABASE NETLIST SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "CHECK FAILED: $name is not set"
        exit 1
    }
}
if {![file exists $::env(DATABASE)]} {
    puts "CHECK FAILED: no database $::env(DATABASE)"
    exit 1
}
set_thread_count 4

# The database holds its own technology and cell LEFs. Liberty gives the
# pin directions and capacitances that the estimate needs.
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_SS_nldm_*.lib*] {
    if {![string match *FAKE* $lib]} {
        read_liberty $lib
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
if {[info exists ::env(TILE_LIB)] && $::env(TILE_LIB) ne ""} {
    read_liberty $::env(TILE_LIB)
}
read_db $::env(DATABASE)

# Before routing the wires are estimated from placement, with the kit's
# layer resistance and capacitance, so the figures are estimates.
file mkdir [file dirname $::env(NETLIST)] [file dirname $::env(SPEF)]
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
source $platform/setRC.tcl
estimate_parasitics -placement -spef_file $::env(SPEF)
puts "netlist $::env(NETLIST), placement estimate $::env(SPEF)"
