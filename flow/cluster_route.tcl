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
# Passes of the router. The top has not converged in any run yet: 61,282
# markers after the first pass and about 5,000 after nine (6.5 hours on
# eight threads), and 21,161 after three in run "cluster, padded placement",
# and 2,518 after five in run "cluster, pin bands" (runs/cluster-route.rst),
# whose last two passes still took 4,088 and 1,570 off; a run that the
# session ends leaves no database. The stage therefore stops after a fixed
# number of passes, six (about 25 minutes each on twelve threads), and
# writes the database with the markers that are left, and says how many;
# the ECO stage's detailed route starts from that database and goes on with
# the router's own limit. The router's end iteration is the index of its
# last pass. Run "cluster, wired tile views" took six passes (2 h 15 min)
# to 1,842 markers, still falling by a quarter a pass, the last two passes
# at 15 to 19 minutes; ten passes give the router room to finish within
# about three hours, and it stops by itself when no marker is left.
set last_pass 9
detailed_route -output_drc $build/route_drc.rpt -drc_report_iter_step 1 \
  -droute_end_iter $last_pass -verbose 1

# markers that the router left
set handle [open $build/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle

set report [open $build/route_report.txt w]
puts $report "detailed route: $violations violations left after [expr {$last_pass + 1}] passes"
close $report
puts [exec cat $build/route_report.txt]

write_db $build/route.odb
