set cluster_corners {ss ff}
source flow/cluster_setup.tcl
set_thread_count 3

# Trials of the top's clock stage. CLOCK_TRIAL names the change; without it
# the stage is that of flow/cluster_cts.tcl. A trial works in its own
# folder, on a copy of the placed database of CLUSTER_BUILD.
set trial [expr {[info exists ::env(CLOCK_TRIAL)] ? $::env(CLOCK_TRIAL) : ""}]
set trials {balanced_split leaf_sizing strong_tree}
if {$trial ne ""} {
  if {$trial ni $trials} {
    utl::error FLW 60 "unknown clock trial $trial, expected one of $trials"
  }
  set placed $build/place.odb
  set build build/clock_cluster/$trial
  file mkdir $build
  file copy -force $placed $build/place.odb
}
puts "clock trial [expr {$trial eq {} ? {none} : $trial}], folder $build"

read_db $build/place.odb
read_constraints
source $platform/setRC.tcl
use_cells
pad_legalizer

set_routing_layers -signal M2-M7 -clock M4-M7

source flow/tile_clock.tcl
foreach corner $cluster_corners {
  tile_insertion $corner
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
# The tree builder splits the sinks at each branch point by place, up to
# 60% of them to one side (its default unbalance ratio). Over the spine that
# gave the atom distributor's dense west half 1,537 registers under one
# third-level branch and the east end 600, and the last level drove 5 to 23
# leaf buffers over 14 to 55 um. balanced_split holds every split to equal
# counts.
set root_cell BUFx12_ASAP7_75t_L
set tree_cells {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set cts_options {}
if {$trial eq "balanced_split"} {
  lappend cts_options -clustering_unbalance_ratio 0.5
}
# On the sign-off extraction the west half's upper levels, BUFx12 driving
# 45 to 65 um each through the crowded west spine, read 3.5 to 7.5 ps a
# stage slower than on the placement estimate, and the east half's did not.
# strong_tree gives the tree builder BUFx16f and BUFx24 as well, so that a
# stage depends less on its wire.
if {$trial eq "strong_tree"} {
  set root_cell BUFx24_ASAP7_75t_L
  lappend tree_cells BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
}
repair_clock_inverters
clock_tree_synthesis -root_buf $root_cell -buf_list $tree_cells \
  -sink_clustering_enable -repair_clock_nets -clk_nets [$tile_clock_net getName] {*}$cts_options

# Register clock pins at SS, on the placement estimate, as {pin arrival}
# pairs in ps. With both corners loaded the late arrival is the SS one.
proc register_arrivals {} {
  estimate_parasitics -placement
  set arrivals {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match SDF* $master] && ![string match DFF* $master]} continue
    lappend arrivals [list $pin [get_property $pin arrival_max_rise]]
  }
  return $arrivals
}

proc clock_driver {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return ""
}

# Last two levels of the register tree sized by arrival. The spread at the
# registers came from the last level, whose buffers drove 5 to 23 leaf
# buffers over 14 to 55 um: the heavily loaded ones were up to 17 ps slower,
# and their slow edge made their leaf buffers up to 19 ps slower again.
# Each round, every last-level and leaf buffer that clocks a register within
# window ps of the latest takes the next larger buffer. The early ones are
# not stepped down, because at these loads a smaller buffer is no slower and
# unloads the level above. A round that widens the spread is undone and
# ends the sizing. Returns the number of buffers left resized.
proc size_leaf_levels {rounds window} {
  set ladder {BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L \
    BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
  set original [dict create]
  set previous ""
  set undo {}
  for {set round 0} {$round <= $rounds} {incr round} {
    set latest [dict create]
    set all {}
    foreach pair [register_arrivals] {
      lassign $pair pin time
      set leaf [clock_driver [sta::sta_to_db_pin $pin]]
      if {$leaf eq "" || ![string match clkbuf_* [$leaf getName]]} continue
      set group [clock_driver [$leaf findITerm A]]
      if {$group eq "" || ![string match clkbuf_* [$group getName]]} continue
      foreach inst [list $leaf $group] {
        if {![dict exists $latest $inst] || $time > [dict get $latest $inst]} {
          dict set latest $inst $time
        }
      }
      lappend all $time
    }
    set low [tcl::mathfunc::min {*}$all]
    set high [tcl::mathfunc::max {*}$all]
    set spread [expr {$high - $low}]
    puts [format "leaf sizing round %d: registers %.1f to %.1f ps, spread %.1f ps" $round $low $high $spread]
    if {$previous ne "" && $spread >= $previous} {
      foreach {inst master} $undo {
        replace_cell [$inst getName] $master
      }
      puts "leaf sizing round $round undone"
      break
    }
    if {$round == $rounds} break
    set previous $spread
    set undo {}
    dict for {inst time} $latest {
      set master [[$inst getMaster] getName]
      set index [lsearch -exact $ladder $master]
      if {$time <= $high - $window || $index < 0 || $index + 1 >= [llength $ladder]} continue
      replace_cell [$inst getName] [lindex $ladder [expr {$index + 1}]]
      lappend undo $inst $master
      if {![dict exists $original $inst]} {
        dict set original $inst $master
      }
    }
    puts "leaf sizing round $round: [expr {[llength $undo] / 2}] buffers resized"
  }
  set changed 0
  dict for {inst master} $original {
    if {[[$inst getMaster] getName] ne $master} {
      incr changed
    }
  }
  return $changed
}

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
set branch_cell BUFx12f_ASAP7_75t_L
insert_buffer -buffer_cell $branch_cell -load_pins [tile_clock_pins {0 1 2 3 4 5 6 7}] \
  -location [list [expr {([lindex $column_x 0] + [lindex $column_x 3]) / 2}] $spine_middle] \
  -buffer_name tile_clock_root -net_name tile_clock_trunk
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

# The resized cells leave the parasitics out of date, and insert_buffer
# then stops (EST-0104) until they are estimated again.
if {$trial eq "leaf_sizing"} {
  puts "[size_leaf_levels 8 5.0] leaf level buffers resized"
  estimate_parasitics -placement
}

# The branch root stands in the middle of the spine, 268 um from the clock
# port on the west edge. Unbuffered, that net took 190 ps at FF, 55 ps more
# than the placement estimate, and broke the slew limit (run "cluster, pin
# bands"): repeaters keep each stretch under 100 um.
buffer_tile_trunk 100 BUFx16f_ASAP7_75t_L
detailed_placement
estimate_parasitics -placement

# Balance at FF, as in flow/cluster_cts.tcl.
lassign [balance_tile_clock {
  estimate_parasitics -placement
  tile_offset ff
}] initial_offset offset stages
puts "tile registers [format %+.1f $initial_offset] ps against the spine's at FF, [format %+.1f $offset] ps after $stages stages"

# Port budgets count from the mean clock arrival of the registers, so the
# constraints are read again now that the tree exists.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Slew, capacitance and fanout, setup at SS, then hold at FF.
repair_design_margins
repair_timing -setup -repair_tns 20 -max_passes 20
set port_buffers [port_hold_delays 20 100 {estimate_parasitics -placement}]
puts "$port_buffers hold buffers behind input ports"
set tile_buffers [tile_output_hold_delays 20 100 {estimate_parasitics -placement}]
puts "$tile_buffers hold buffers behind tile outputs"
if {[catch {repair_hold_with_delay_cells -hold_margin 5 -max_buffer_percent 10} message]} {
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
# own insertion delay, at each corner, and the spread of the registers'
# late arrival at SS.
set report [open $build/cts_report.txt w]
foreach corner $cluster_corners {
  puts $report [tile_offsets_line $corner]
}
set times [lmap pair [register_arrivals] {lindex $pair 1}]
puts $report [format "ss: register clock arrival %.1f to %.1f ps, mean %.1f ps, skew %.1f ps over %d registers" \
  [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
  [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] [llength $times]]
puts $report "setup worst slack [sta::format_time [sta::worst_slack_cmd max] 1] ps,\
  total negative slack [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
puts $report "hold worst slack [sta::format_time [sta::worst_slack_cmd min] 1] ps"
close $report
puts [exec cat $build/cts_report.txt]

write_db $build/cts.odb
