set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set out $::env(OUT_DIR)
set corner $::env(CORNER)
set stage $::env(VIEW_STAGE)

set_thread_count 6

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef

# One corner a session, because with several loaded every view would get the
# slow corner's clock to output.
foreach group {INVBUF_LVT SIMPLE_LVT AO_LVT OA_LVT} {
    set release [expr {[string match INVBUF* $group] ? "220122" : "211120"}]
    read_liberty $lib_dir/asap7sc7p5t_${group}_${corner}_nldm_$release.lib.gz
}
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_${corner}_nldm_220123.lib
read_liberty $lib_dir/fakeram_256x64.lib

read_db $out/$stage.odb
read_sdc constraints/fge_tile.views.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
# extract_parasitics annotates no timing: only parasitics read back from the
# SPEF that it writes reach the timer. Views written straight after the
# extraction had no wire delay at all, 98 ps less clock insertion at SS than
# the same layout timed on its SPEF (244 against 342 ps, runs/index.rst).
set name [string tolower $corner]
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/fge_tile_$name.spef
read_spef $out/fge_tile_$name.spef
# Guard against views on unannotated wires: only outputs that drive nothing
# (the tree's dummy loads, clkload*) may be left without parasitics.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $annotation -> count]} {
    error "views: cannot read the parasitic annotation report"
}
set open_outputs 0
set missing {}
foreach {- pin} [regexp -all -inline -line {^\s+(\S+)\s*$} $annotation] {
    set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
    if {[get_pins -quiet $pin] ne "" && ($net eq ""
            || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0)} {
        incr open_outputs
    } else {
        lappend missing $pin
    }
}
if {$open_outputs + [llength $missing] != $count || [llength $missing]} {
    error "views: $count unannotated drivers, [llength $missing] with loads: [lrange $missing 0 9]"
}
puts "views: every driver with a load annotated ($open_outputs open outputs without parasitics)"

write_timing_model -library_name fge_tile_$name $out/fge_tile_$name.lib

if {$corner eq "SS"} {
    write_abstract_lef $out/fge_tile.lef
    exec python3 flow/abstract_obstructions.py $out/fge_tile.lef
    write_verilog -remove_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L} $out/fge_tile.v
    file copy -force $out/fge_tile_$name.spef $out/fge_tile.spef
    foreach mode {func shift} {
        file copy -force constraints/fge_tile.$mode.sdc $out/fge_tile.$mode.sdc
    }
}
