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
# The router writes its markers after every pass but the first
# (route_drc.rpt-<pass>.rpt), so their types and places can be read while
# it runs.
# Passes of the router. A run that the session ends leaves no database, so
# the stage stops after a fixed number of passes and writes the database
# with the markers that are left, and says how many; the ECO stage's
# router starts from it. Run "cluster, peak grid" took ten passes (1 h 29
# min on twelve threads) to 563 markers, the first four 12 to 16 minutes
# each and the last six about 5, still falling by a seventh a pass. The
# router stops by itself when no marker is left, and twenty-five passes
# give it room for fifteen more of the short ones.
set last_pass 24
file delete -force {*}[glob -nocomplain $build/route_drc.rpt-*.rpt]
detailed_route -output_drc $build/route_drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter $last_pass -verbose 1

# markers that the router left
set handle [open $build/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle

set report [open $build/route_report.txt w]
set passes [expr {[llength [glob -nocomplain $build/route_drc.rpt-*.rpt]] + 1}]
puts $report "detailed route: $violations violations left after $passes passes (at most [expr {$last_pass + 1}])"
close $report
puts [exec cat $build/route_report.txt]

write_db $build/route.odb
