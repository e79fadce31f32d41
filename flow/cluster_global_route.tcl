set cluster_corners {ss ff}
source flow/cluster_setup.tcl
read_db $build/cts.odb
set ::clock_tree_built 1
read_constraints
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
use_cells
pad_legalizer

set_routing_layers -signal M2-M7 -clock M4-M7

# The spine's row buses need M4 and M6 whole. M2 carries the cells' pins
# and rails, but at 0.3 the first channel crossing of the spine kept 358
# overflow after three extra iterations, and 6 at 0.15 after fifteen
# (runs/cluster-route.rst).
set_global_routing_layer_adjustment M2 0.1
set_global_routing_layer_adjustment M3 0.1
set_global_routing_layer_adjustment M4 0
set_global_routing_layer_adjustment M5 0.1
set_global_routing_layer_adjustment M6 0
set_global_routing_layer_adjustment M7 0.1

# The global router widens every obstruction of a block by the layer's
# largest spacing, which closes the M6 tracks that the tile leaves to the
# top, and it then counted no M7 over the tiles either. The tiles therefore
# take a copy of their master without M6 obstructions for this stage, and M6
# over them keeps the third of its tracks that the top owns. The detailed
# router sees the real abstract again.
set route_master_name fge_tile_global_route
set handle [open $::env(TILE_LEF)]
set lef_lines [split [read $handle] \n]
close $handle
set lines {}
set in_obstructions 0
set layer ""
foreach line $lef_lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstructions 1
  }
  regexp {^\s*LAYER\s+(\S+)} $line -> layer
  if {$in_obstructions && $layer eq "M6" && [regexp {^\s*(LAYER|RECT)\M} $line]} {
    continue
  }
  lappend lines [regsub {\mfge_tile\M} $line $route_master_name]
}
set handle [open $build/$route_master_name.lef w]
puts $handle [join $lines \n]
close $handle
read_lef $build/$route_master_name.lef

# the copy's Liberty views, so that the swap keeps the tile's timing
foreach corner $cluster_corners {
  set handle [open [expr {$corner eq "ss" ? $::env(TILE_LIB) : $::env(TILE_LIB_[string toupper $corner])}]]
  set text [read $handle]
  close $handle
  regsub {^library \(fge_tile_} $text "library (${route_master_name}_" text
  regsub {cell \("fge_tile"\)} $text "cell (\"$route_master_name\")" text
  set handle [open $build/${route_master_name}_$corner.lib w]
  puts $handle $text
  close $handle
  read_liberty -corner $corner $build/${route_master_name}_$corner.lib
}

set db [ord::get_db]
set tile_master [$db findMaster fge_tile]
set route_master [$db findMaster $route_master_name]
set tiles [sorted_tiles]
set m6_owned [expr {1.0 / $tile_grid(reserved_every)}]
foreach inst $tiles {
  set box [$inst getBBox]
  set_global_routing_region_adjustment [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]] \
    -layer M6 -adjustment [format %.2f [expr {1.0 - $m6_owned}]]
  $inst swapMaster $route_master
}

# The router strips the clock nets' non-default rules one at a time to
# relieve congestion, and starts its extra iterations again after each
# (GRT-0273 on clk after 20 minutes on the 44 um spine), so the rules go
# before it starts.
set block [ord::get_db_block]
set rules 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr rules
  }
}
puts "non-default rules taken off $rules nets"

file delete -force $build/route_congestion.rpt
# Past 25 extra iterations each took minutes, so the router stops at 20.
# It then left 47 overflow in 24 gcells, all in the one gcell column at the
# east edge of tile 0 where the force data of tiles 0 and 4 turn east, at
# most 2 a gcell, with free tracks in the columns beside it
# (runs/cluster-route.rst). Up to 30 congested gcells go on to detailed
# routing, which must end with no marker; more stop the stage.
set congested_allowed 30
global_route -congestion_iterations 20 -allow_congestion -congestion_report_file $build/route_congestion.rpt -verbose
set first_overflow 0
if {[file exists $build/route_congestion.rpt]} {
  set first_overflow [regexp -all -line {^violation type:} [read [open $build/route_congestion.rpt]]]
  file copy -force $build/route_congestion.rpt $build/route_congestion_first.rpt
}
if {$first_overflow > $congested_allowed} {
  utl::error FLW 52 "global route left $first_overflow congested cells ($build/route_congestion.rpt)"
}

# Repairs on the global route's parasitics, with the route kept up to date
# incrementally. On run r17, repaired only on the placement estimate (the
# tree stage), the sign-off of the final stage read setup -94.7 ps (the
# estimate had said -34.5 ps), 1,507 pins over the slew limit and hold
# -27.0 ps at FF; the ECO stage's repairs then changed 2,113 nets and its
# router did not converge in six passes (runs/cluster-route.rst, ECO of
# r17). An earlier hold repair here ran 20 minutes on 1,584 endpoints
# without ending its first pass; the inputs' hold now goes behind their
# port buffers first (port_hold_delays), which leaves the resizer the few
# paths between registers and tiles. The tiles keep the copy of their
# master until the incremental route has ended.
estimate_parasitics -global_routing
set before_repair [format "before repair: setup %s ps, hold %s ps" \
  [sta::format_time [sta::worst_slack_cmd max] 1] [sta::format_time [sta::worst_slack_cmd min] 1]]
puts $before_repair
global_route -start_incremental
# Margins against the extraction: on run r17 the global route's estimate
# read setup -65.6 ps and hold -25.1 ps at FF, the final stage's extraction
# -94.7 ps and -27.0 ps.
# The tiles' view margins (tile_view_margins, cluster_setup.tcl), on the
# copy of their master that this stage times.
set tile_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == $route_master_name" *] -filter "name == clk"]
if {[llength $tile_clock_pins] != 8} {
  utl::error FLW 55 "view margins: [llength $tile_clock_pins] tile clock pins"
}
set_timing_derate -early -cell_delay 0.93 [get_lib_cells */$route_master_name]
set_clock_uncertainty -setup 50 $tile_clock_pins
repair_design_margins
# No buffer removal: on run "cluster, held port registers" the incremental
# route stopped at the resizer's first move with GRT-0228 (an edge's usage
# wrapped to 65532 in the spine at 41.3, 201.5 um), once again after the
# incremental route was ended and started afresh between the two repairs,
# and not with the removal left out.
repair_timing -setup -setup_margin 30 -repair_tns 100 -max_passes 30 -skip_buffer_removal

# Useful skew where sizing ends. rst_n reaches force_out_tvalid and
# force_collector.skid_valid across the whole spine, which the interface
# needs (both fall from the first edge of reset), and their clock came
# 46 ps before the registers' mean (run "cluster, peak grid": -30.3 ps and
# -28.1 ps at sign-off, -3 ps or better here).
source flow/far_drivers.tcl
puts "[skew_late_registers 20 BUFx2_ASAP7_75t_L 18 2 32] clock buffers for useful skew"

set port_buffers [port_hold_delays 15 100 {estimate_parasitics -global_routing}]
puts "$port_buffers hold buffers behind input ports"
# sorted_tiles finds the tiles by their own master, which they leave for
# this repair
rename sorted_tiles sorted_tiles_by_master
proc sorted_tiles {} {
  return $::tiles
}
set tile_buffers [tile_output_hold_delays 15 100 {estimate_parasitics -global_routing}]
rename sorted_tiles {}
rename sorted_tiles_by_master sorted_tiles
puts "$tile_buffers hold buffers behind tile outputs"
if {[catch {repair_hold_with_delay_cells -hold_margin 10 -max_buffer_percent 2} message]} {
  utl::warn FLW 53 "hold repair stopped: $message"
}
set_timing_derate -early -cell_delay 0.95 [get_lib_cells */$route_master_name]
set_clock_uncertainty -setup 25 $tile_clock_pins
detailed_placement -max_displacement {2000 400}
check_placement -verbose
global_route -end_incremental -allow_congestion -congestion_report_file $build/route_congestion_incremental.rpt
set incremental_overflow 0
if {[file exists $build/route_congestion_incremental.rpt]} {
  set incremental_overflow [regexp -all -line {^violation type:} [read [open $build/route_congestion_incremental.rpt]]]
}
if {$incremental_overflow > $congested_allowed} {
  utl::error FLW 54 "incremental global route left $incremental_overflow congested cells"
}

# the tiles' own master again
foreach inst $tiles {
  $inst swapMaster $tile_master
}
odb::dbLib_destroy [$route_master getLib]

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 -corner ss > $build/global_route_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 -corner ff > $build/global_route_hold.rpt
set global_setup [sta::format_time [sta::worst_slack_cmd max] 1]
set global_tns [sta::format_time [sta::total_negative_slack_cmd max] 1]
set global_hold [sta::format_time [sta::worst_slack_cmd min] 1]

set report [open $build/global_route_report.txt w]
puts $report "global route: setup worst slack $global_setup ps, total negative slack $global_tns ps at SS,\
  hold worst slack $global_hold ps at FF, $first_overflow congested cells ($incremental_overflow after the repairs)"
puts $report $before_repair
puts $report "$port_buffers hold buffers behind input ports, $tile_buffers behind tile outputs"
close $report
puts [exec cat $build/global_route_report.txt]

write_db $build/global_route.odb
