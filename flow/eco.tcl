source flow/common.tcl
set ::clock_tree_built 1
load_stage 9_final.odb

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
set_max_fanout 24 [current_design]

# Parasitics of the final stage. Extracting here would drop the router's
# patches from the routed database, and the first try, which did, saw its
# detailed route of 275 nets report 442,692 markers.
foreach corner {ss ff} {
    read_spef -corner $corner $out/9_final.spef
}
# The port budgets start at the registers' mean clock arrival, which the SDC
# measures when it is read: read again on the extracted parasitics, as the
# sign-off reads it. Read by load_stage before the parasitics, the
# reference lay 20 ps early, and the final stage saw port hold misses of
# -21.8 ps that sign-off did not (run "tile, rail-end straps").
read_constraints $::env(SDC)
set stage_name eco_before
source flow/stage_report.tcl

set_routing_layers -signal M2-M6 -clock M4-M6
source flow/eco_round.tcl
eco_round {
    repair_design
    repair_timing -setup -max_passes 5
    repair_timing -hold -hold_margin 10 -allow_setup_violations
} $out/reports/eco_drc.rpt

source flow/finish.tcl
finish_layout

save_stage 10_eco.odb
write_def $out/10_eco.def
write_verilog $out/10_eco.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
# extract_parasitics annotates no timing: the report reads the SPEF back, and
# the SDC after it (port budgets follow the extracted tree)
write_spef $out/10_eco.spef
foreach corner {ss ff} {
    read_spef -corner $corner $out/10_eco.spef
}
read_constraints $::env(SDC)
set stage_name eco
source flow/stage_report.tcl
