source flow/common.tcl
set ::clock_tree_built 1
load_stage 6_cts.odb

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reports $out/reports
file mkdir $reports

set_routing_layers -signal M2-M6 -clock M4-M6

# Capacity held back per layer. With 0.5 on M2 and 0.25 above, M2 and M3
# took 42% and 48% of their tracks and M4 to M6 under 20%, so the lower
# layers give more to the upper ones. M2 holds the pin access of every
# cell, and a third of M6 is the top's before any reduction.
set_global_routing_layer_adjustment M2 0.65
set_global_routing_layer_adjustment M3 0.50
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M5 0.20
set_global_routing_layer_adjustment M6 0.15

set status [catch {
    global_route -congestion_iterations 100 -congestion_report_file $reports/congestion.rpt -verbose
} result]
if {$status} {
    fail "global route: $result"
}

save_stage 7_global_route.odb

estimate_parasitics -global_routing
set stage_name global_route
source flow/stage_report.tcl
