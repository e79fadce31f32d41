set cluster_corners {ss ff}
source flow/cluster_setup.tcl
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

# The branch root stands in the middle of the spine, 268 um from the clock
# port on the west edge. Unbuffered, that net took 190 ps at FF, 55 ps more
# than the placement estimate, and broke the slew limit (run "cluster, pin
# bands"): repeaters keep each stretch under 100 um.
buffer_tile_trunk 100 BUFx16f_ASAP7_75t_L
detailed_placement
estimate_parasitics -placement

# Balance at FF. The tile's registers see the clk pin plus the tile's own
# insertion. Whichever side is early gets BUFx12 stages at its root, placed
# beside the load so they add no wire, until the offset is within half a
# stage. Balanced at SS, the tile registers stood 20 ps after the spine's at
# FF, and hold repair put 5,341 buffers on the paths into the tiles (run
# "cluster, 44 um spine"). On the tile views with wires they then stand
# 31 ps early at SS (run "cluster, wired tile views"), since the tile's
# insertion grows more from FF to SS than the trunk's.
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
# Inputs with no minimum delay reach registers that lie above the mean
# arrival, and need the most hold buffers. Running out of buffers
# (RSZ-0060) leaves the rest to the global route stage and the report.
# Hold repair takes the kit's hold buffer HB4xp67 (about 30 ps at FF, 7
# sites) rather than BUFx2 (about 11 ps, 5 sites): on the BUFx2 each west
# input took five or six of them (cluster_place.tcl, port corner).
# The inputs first, behind their port buffers (cluster_setup.tcl,
# port_hold_delays), with 20 ps to spare: the placement estimate read the
# worst input path, rst_n to config_decoder, at -15.0 ps on run r17 and the
# sign-off at -27.0 ps.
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
# own insertion delay, at each corner.
set report [open $build/cts_report.txt w]
foreach corner $cluster_corners {
  puts $report [tile_offsets_line $corner]
}
puts $report "setup worst slack [sta::format_time [sta::worst_slack_cmd max] 1] ps,\
  total negative slack [sta::format_time [sta::total_negative_slack_cmd max] 1] ps"
puts $report "hold worst slack [sta::format_time [sta::worst_slack_cmd min] 1] ps"
close $report
puts [exec cat $build/cts_report.txt]

write_db $build/cts.odb
