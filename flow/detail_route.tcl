source flow/common.tcl
set ::clock_tree_built 1
load_stage 7_global_route.odb

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reports $out/reports
file mkdir $reports

set_routing_layers -signal M2-M6 -clock M4-M6
detailed_route -output_drc $reports/route_drc.rpt -verbose 1

save_stage 8_route.odb

set markers 0
if {[file exists $reports/route_drc.rpt]} {
    set markers [regexp -all -line {^\s*violation type:} [read [open $reports/route_drc.rpt]]]
}
puts "detailed route: $markers violations left"
