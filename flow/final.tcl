source flow/common.tcl
set ::clock_tree_built 1
load_stage 8_route.odb

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Fill only, no decap. Decap cells put after routing can break spacing to
# the wires above them.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
check_placement -verbose
global_connect

# Verilog gives the nets and cells of a module one namespace, so a cell
# that shares a net's name (the SRAM clock buffers) is renamed before the
# netlist is written.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$block findNet $name] ne "NULL"} {
        $inst rename ${name}_cell
    }
}

save_stage 9_final.odb
write_def $out/9_final.def
write_verilog $out/9_final.v

# The extraction comes after the database and DEF are written, because it
# drops the router's patches.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set stage_name final
source flow/stage_report.tcl
