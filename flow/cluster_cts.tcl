set cluster_corners {ss ff}
source flow/cluster_setup.tcl
read_db $build/place.odb
read_constraints
source $platform/setRC.tcl
use_cells

set_routing_layers -signal M2-M7 -clock M4-M7

# Tile insertion delay, the mean of max_clock_tree_path rise and fall as the
# tree builder reads it. A view written before the tile had its own tree
# gives the delay of one unbuffered net to every flop, which no tree here can
# balance, so such a view stops the stage.
proc tile_insertion {corner} {
  set view [open [expr {$corner eq "ss" ? $::env(TILE_LIB) : $::env(TILE_LIB_[string toupper $corner])}]]
  set text [read $view]
  close $view
  if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([-0-9.]+)"\);} \
      $text -> rise fall]} {
    utl::error FLW 40 "no max_clock_tree_path on the clk pin of the $corner view of fge_tile"
  }
  return [expr {($rise + $fall) / 2}]
}
foreach corner $cluster_corners {
  if {[tile_insertion $corner] > 888.9} {
    utl::error FLW 41 "fge_tile's $corner view has [format %.0f [tile_insertion $corner]] ps of clock insertion,\
      over one period, so it comes from a tile without its clock tree"
  }
}

# The platform's clock wire estimate (51 ohm/um) is the M2 figure, and the
# tree is routed on M4 to M7, so its wires take the M5 values instead.
set_wire_rc -clock -layer M5

# Tile branch by hand. The tree builder's own macro tree drove tiles 0, 1,
# 4 and 5 from one buffer beside tile 1, which put the outer tiles' clk pins
# 156 ps behind the inner ones. The tile pins are therefore taken off the
# clock net while the tree builder builds the register tree, and then hung
# on an H of BUFx12f that gives every pin the same path: root in the middle
# of the spine, one buffer between each pair of columns, one per column
# between the two rows.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tiles [sorted_tiles]
set tile_clock_net [[[lindex $tiles 0] findITerm clk] getNet]
foreach inst $tiles {
  [$inst findITerm clk] disconnect
}

# register tree
repair_clock_inverters
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets -clk_nets [$tile_clock_net getName]

# tile branch
foreach inst $tiles {
  [$inst findITerm clk] connect $tile_clock_net
}
set spine_middle [microns [expr {([[[lindex $tiles 0] getBBox] yMax] + [[[lindex $tiles 4] getBBox] yMin]) / 2}]]
set column_x {}
foreach column {0 1 2 3} {
  lassign [[[lindex $tiles $column] findITerm clk] getAvgXY] found x y
  lappend column_x [microns $x]
}
proc tile_clock_pins {indices} {
  global tiles
  return [lmap index $indices {get_pins [[lindex $tiles $index] getName]/clk}]
}
proc tile_clock_driver {index} {
  global tiles
  foreach iterm [[[[lindex $tiles $index] findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
}
set branch_cell BUFx12f_ASAP7_75t_L
insert_buffer -buffer_cell $branch_cell -load_pins [tile_clock_pins {0 1 2 3 4 5 6 7}] \
  -location [list [expr {([lindex $column_x 0] + [lindex $column_x 3]) / 2}] $spine_middle] \
  -buffer_name tile_clock_root -net_name tile_clock_trunk
set branch_root [tile_clock_driver 0]
foreach {side columns} {west {0 1} east {2 3}} {
  lassign $columns first second
  insert_buffer -buffer_cell $branch_cell -load_pins [tile_clock_pins [list $first $second [expr {$first + 4}] [expr {$second + 4}]]] \
    -location [list [expr {([lindex $column_x $first] + [lindex $column_x $second]) / 2}] $spine_middle] \
    -buffer_name tile_clock_$side -net_name tile_clock_$side
}
foreach column {0 1 2 3} {
  insert_buffer -buffer_cell $branch_cell -load_pins [tile_clock_pins [list $column [expr {$column + 4}]]] \
    -location [list [lindex $column_x $column] $spine_middle] \
    -buffer_name tile_clock_column$column -net_name tile_clock_column$column
}
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# Balance at FF. The tile's registers see the clk pin plus the tile's own
# insertion. Whichever side is early gets BUFx12 stages at its root, placed
# beside the load so they add no wire, until the offset is within half a
# stage. Balanced at SS, the tile registers stood 20 ps after the spine's at
# FF, and hold repair put 5,341 buffers on the paths into the tiles (run
# "cluster, 44 um spine"). At SS they now stand about 9 ps early, which the
# short paths next to the tile pins can give.
proc tile_offset {corner} {
  global tiles
  set mean [mean_clock_arrival clk $corner]
  set total 0.0
  foreach inst $tiles {
    set vertex [lindex [[get_pins [$inst getName]/clk] vertices] 0]
    set total [expr {$total + [sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise] clk $corner]]}]
  }
  return [expr {$total / [llength $tiles] + [tile_insertion $corner] - $mean}]
}
set root_input [$branch_root findITerm A]
set loads {}
foreach iterm [[$root_input getNet] getITerms] {
  if {[$iterm isInputSignal] && $iterm ne $root_input} {
    lappend loads $iterm
  }
}
set offset [tile_offset ff]
set initial_offset $offset
if {$offset < 0} {
  set loads [list $root_input]
}
lassign [[[lindex $loads 0] getInst] getLocation] x y
set location [list [microns $x] [microns $y]]
set load_pins [lmap iterm $loads {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
set stage_delay 20.0
set stages 0
while {abs($offset) > $stage_delay / 2 && $stages < 20} {
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $load_pins -location $location \
    -buffer_name clock_balance$stages -net_name clock_balance$stages
  estimate_parasitics -placement
  set next [tile_offset ff]
  set stage_delay [expr {abs($offset - $next)}]
  set offset $next
  incr stages
}
puts "tile registers [format %+.1f $initial_offset] ps against the spine's at FF, [format %+.1f $offset] ps after $stages stages"

# Port budgets count from the mean clock arrival of the registers, so the
# constraints are read again now that the tree exists.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Slew, capacitance and fanout, setup at SS, then hold at FF.
repair_design
repair_timing -setup -repair_tns 20 -max_passes 20
# Inputs with no minimum delay reach registers that lie above the mean
# arrival, and need the most hold buffers. Running out of buffers
# (RSZ-0060) leaves the rest to the global route stage and the report.
if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 10} message]} {
  utl::warn FLW 42 "hold repair stopped: $message"
}

# The hold buffers crowd the spine's input end beyond the default reach of
# the legalizer (500 sites, 100 rows), which left 102 cells unplaced.
detailed_placement -max_displacement {2000 400}
check_placement -verbose
check_tiles
check_pins

# timing with the tree
estimate_parasitics -placement
check_constrained
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 -corner ss > $build/cts_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 -corner ff > $build/cts_hold.rpt
report_clock_skew -digits 1 > $build/cts_skew.rpt

# Latency of the top's registers against the tile clk pins plus the tiles'
# own insertion delay, at each corner.
set report [open $build/cts_report.txt w]
foreach corner $cluster_corners {
  set insertion [tile_insertion $corner]
  set mean [mean_clock_arrival clk $corner]
  set offsets {}
  foreach inst [sorted_tiles] {
    set vertex [lindex [[get_pins [$inst getName]/clk] vertices] 0]
    set arrival [sta::time_sta_ui [dict get [::clock_arrival::at_vertex $vertex rise] clk $corner]]
    lappend offsets [format %+.1f [expr {$arrival + $insertion - $mean}]]
  }
  puts $report "$corner: registers' mean clock arrival [format %.1f $mean] ps, tile insertion [format %.1f $insertion] ps,\
    tile registers against the mean (tiles 0 to 7) $offsets ps"
}
puts $report "setup worst slack [sta::format_time [sta::worst_slack_cmd max] 1] ps,\
  total negative slack [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
puts $report "hold worst slack [sta::format_time [sta::worst_slack_cmd min] 1] ps"
close $report
puts [exec cat $build/cts_report.txt]

write_db $build/cts.odb
