set cluster_corners {ss ff}
source flow/cluster_setup.tcl
# detailed routing takes most of the top's time, so it gets twelve of the
# machine's fifteen threads (pinned, so that runs repeat)
set_thread_count 12
read_db $build/global_route.odb
set ::clock_tree_built 1
read_constraints
source $platform/setRC.tcl

set_routing_layers -signal M2-M7 -clock M4-M7
if {![grt::have_routes]} {
  utl::error FLW 50 "global_route.odb holds no global routes"
}
# The router writes its markers after every pass (route_drc.rpt-<pass>.rpt),
# so their types and places can be read while it runs.
detailed_route -output_drc $build/route_drc.rpt -drc_report_iter_step 1 -verbose 1

# markers that the router left
set handle [open $build/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle

set report [open $build/route_report.txt w]
puts $report "detailed route: $violations violations left"
close $report
puts [exec cat $build/route_report.txt]

write_db $build/route.odb
