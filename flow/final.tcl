source flow/common.tcl
set ::clock_tree_built 1
load_stage 8_route.odb

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

source flow/finish.tcl
finish_layout

save_stage 9_final.odb
write_def $out/9_final.def
write_verilog $out/9_final.v

# The extraction comes after the database and DEF are written, because it
# drops the router's patches.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/9_final.spef
# extract_parasitics annotates no timing: the report reads the SPEF back, and
# the SDC after it (port budgets follow the extracted tree)
foreach corner {ss ff} {
    read_spef -corner $corner $out/9_final.spef
}
read_constraints $::env(SDC)
set stage_name final
source flow/stage_report.tcl
