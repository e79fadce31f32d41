set cluster_corners {ss ff}
source flow/cluster_setup.tcl
read_db $build/cts.odb
set ::clock_tree_built 1
read_constraints
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
use_cells

# Signals on M2 to M7. Over the tiles only M7 and the M6 tracks that the
# tile abstract leaves open are free, so the row buses cross the tiles on
# the reserved M6 tracks.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
file delete -force $build/route_congestion.rpt $build/route_congestion_repair.rpt
global_route -congestion_iterations 100 -congestion_report_file $build/route_congestion.rpt -verbose

# Slew and hold on global route parasitics. Setup was repaired after the
# tree, and what is left there needs the RTL.
estimate_parasitics -global_routing
repair_design
if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 2} message]} {
  utl::warn FLW 51 "hold repair stopped: $message"
}
global_route -start_incremental
detailed_placement -max_displacement {2000 400}
global_route -end_incremental -congestion_report_file $build/route_congestion_repair.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 -corner ss > $build/global_route_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 -corner ff > $build/global_route_hold.rpt
set global_setup [sta::format_time [sta::worst_slack_cmd max] 1]
set global_tns [sta::format_time [sta::total_negative_slack_cmd max] 1]
set global_hold [sta::format_time [sta::worst_slack_cmd min] 1]

# the router writes a congestion report only where it left overflow
set overflow 0
if {[file exists $build/route_congestion_repair.rpt]} {
  set congestion [open $build/route_congestion_repair.rpt]
  foreach line [split [read $congestion] \n] {
    if {[regexp {^violation type:} $line]} {
      incr overflow
    }
  }
  close $congestion
}
set report [open $build/global_route_report.txt w]
puts $report "global route: setup worst slack $global_setup ps, total negative slack $global_tns ps at SS,\
  hold worst slack $global_hold ps at FF, $overflow congested cells"
close $report
puts [exec cat $build/global_route_report.txt]

write_db $build/global_route.odb
