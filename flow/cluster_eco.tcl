# ECO round on the routed top: the landing stacks drawn again, M7 jumpers
# from the spine's M6 supply straps to M8, repeaters on the tiles' clock
# trunk, then slew, hold and setup repair on the final
# stage's extracted parasitics, and the changed nets routed again
# (flow/eco_round.tcl).
set cluster_corners {ss ff}
source flow/cluster_setup.tcl
source flow/cluster_grid.tcl
source flow/landing_stacks.tcl
source flow/tile_clock.tcl
source flow/spine_jumpers.tcl
set_thread_count 12
# The stage that the round starts from and the name of the round: the
# final stage and eco, or for a second round after an ECO's route (make
# cluster-eco2) the ECO stage and eco2. The ECO of r18 routed a net that
# its repairs left alone again at twice its capacitance, while clearing
# the route stage's markers, and broke setup by 85 ps on that net's paths
# (runs/cluster-route.rst, ECO of r18); a second round times and repairs
# the layout that the first one routed.
set eco_from [expr {[info exists ::env(ECO_FROM)] ? $::env(ECO_FROM) : "final"}]
set eco_name [expr {[info exists ::env(ECO_NAME)] ? $::env(ECO_NAME) : "eco"}]
read_db $build/$eco_from.odb
set ::clock_tree_built 1
read_constraints
source $platform/setRC.tcl
use_cells
pad_legalizer

# A layout whose stacks were drawn before their M7 pads covered the vias'
# M7 shapes gets them again (the same drawing as the supply stage's). This
# edits the supply nets, so it comes before any parasitics are estimated
# (an edit after the estimate stops the repairs with EST-0104).
lassign [draw_landing_stacks [sorted_tiles]] straps via_rows stacks
puts "eco: $stacks landing stacks drawn on $via_rows via rows"
# Jumpers from the spine's M6 supply straps to M8 where M7 is clear of the
# signal wires (flow/spine_jumpers.tcl). The project's drop trial on r18's
# global route database, every cell tied and the rows filled, read 1.74%
# on VDD and 1.91% on VSS against the cluster's 2.0%, and 1.61% and 1.47%
# with jumpers every 2.688 um (runs/cluster-ir.rst, Spine jumpers).
# draw_landing_stacks takes off every special wire of M7 pads and V6 and V7
# cuts alone, the jumpers' too, so they are drawn after it.
set jumper_pitch 2.688
puts [exec $::env(PYTHON) flow/def_layer_shapes.py --def $build/$eco_from.def --layer M7 --half 32 \
  --output $build/${eco_from}_m7_shapes.txt]
lassign [draw_spine_jumpers $jumper_pitch $build/${eco_from}_m7_shapes.txt] jumpers jumpers_left_out
puts "eco: $jumpers spine jumpers drawn, $jumpers_left_out places left out beside M7 shapes"
# Taking the fill out edits the supply nets as well; eco_round's own
# remove_fillers then finds none.
remove_fillers

# Nets that the repairs make or change take the placement estimate (the
# clock's on M5, as in the tree stage); every other net keeps the final
# stage's extracted parasitics, read over the estimate.
set_wire_rc -clock -layer M5
estimate_parasitics -placement
foreach corner {ss ff} {
  read_spef -corner $corner $build/$eco_from.spef
}
# the port budgets start at the registers' mean clock arrival, measured
# when the SDC is read: read again on the extracted parasitics, as sign-off
# reads it
read_constraints
set before [format "before: setup %s ps, hold %s ps" \
  [sta::format_time [sta::worst_slack_cmd max] 1] [sta::format_time [sta::worst_slack_cmd min] 1]]
puts "eco $before"
set clock_before [lmap corner {ss ff} {tile_offsets_line $corner}]

# Repairs to the tiles' view margins (tile_view_margins), the report on
# the SDC alone. read_constraints reads the SDC again after each edit, and
# the margins go with it while the round repairs.
set ::eco_view_margins 0
rename read_constraints read_sdc_constraints
proc read_constraints {} {
  read_sdc_constraints
  if {$::eco_view_margins} {
    tile_view_margins 1
  }
}
set ::eco_view_margins 1
tile_view_margins 1

set_routing_layers -signal M2-M7 -clock M4-M7
# The route stage leaves markers on the top (runs/cluster-route.rst), and
# the router, unbounded, would spend hours on them here. Its first pass
# works through the whole layout again, not only the changed nets (59,694
# markers on run "cluster, pin bands", 13,352 after four passes), so the
# bound must allow the passes of a whole route: the route stage of run
# "cluster, scan enable tree" took ten passes (2 h 1 min on twelve threads,
# the last six 4.5 to 10.5 minutes each) to 376 markers, and four would
# leave the ECO further from clean than the layout it starts from. Fifteen
# passes give the router that route's ten and five more; the route stage
# of run r17 reached no marker in ten.
set eco_route_last_pass 14
# The route stage's wires stay on the nets that the repairs leave alone.
# The first ECO of run r17 kept them and its router stopped in the first
# pass with DRT-1231 on force_collector.head_data[821] pin SE: a piece of
# the kept scan enable wire on the pin's M2 strip ends at x = 215.460 um, a
# worker edge, and the pin's access point is 9 nm east of it; the router
# builds a pin from kept wires that touch its shape and then finds none of
# its access points in the worker. The third ECO of r17 therefore routed
# every signal net again (eco_reroute_all), and its router, starting at
# 45,899 markers, had 4,216 left after six passes of 17 to 29 minutes and
# was stopped (runs/cluster-route.rst, ECO of r17): a whole route in the
# ECO takes longer than the route stage. Since r18 the repairs before the
# route leave the ECO few nets to change, and the wires are kept again; a
# DRT-1231 stop starts the stage again with that pin's net off
# (flow/eco_attempts.sh), and eco_reroute_all 1 routes every net again.
set eco_reroute_all 0
# The changed nets take their guides from a global route of the unrouted
# nets, and the nets that the router led far round a crowded place go
# again with them: the second ECO round of r18 routed its new nets
# (repair_design's buffers on the spine's north edge rows) at 2.5 to 3
# times the distance between their pins, 443 ps slew at the far end, and
# kept rst_n's trunk net5274 at 193.1 um for 98.1 um, the 80 ps setup miss
# (runs/cluster-route.rst, Third ECO round of r18). The list takes the
# nets routed over 1.8 times their cells' half perimeter and over 50 um
# (flow/detoured_nets.py; 27 such nets on r18's final stage, 98 on its
# first ECO round and 97 on its second).
set eco_global_route unrouted
set block [ord::get_db_block]
# Nets that flow/detoured_nets.py lists from the round's starting DEF, as
# the database names them (the DEF escapes the brackets of bus bits; the
# database may not).
proc detoured_net_list {ratio min_length output} {
  puts [exec $::env(PYTHON) flow/detoured_nets.py --def $::build/$::eco_from.def --block fge_tile \
    --ratio $ratio --min-length $min_length --output $output]
  set block [ord::get_db_block]
  set names {}
  set handle [open $output]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    set name [lindex $line 0]
    foreach candidate [list $name [string map {\\ {}} $name]] {
      if {[$block findNet $candidate] ne "NULL"} {
        lappend names $candidate
        break
      }
    }
  }
  close $handle
  return $names
}
set detoured [detoured_net_list 1.8 50 $build/${eco_from}_detoured.txt]
puts "eco: [llength $detoured] detoured nets to route again"
source flow/far_drivers.tcl
source flow/eco_round.tcl
# An edit of the netlist through the database (a cell moved, taken out or
# given another master) leaves the parasitics inconsistent, and the next
# repair stops with EST-0104 (a trial on eco4; make cluster-eco6 stopped so
# in repair_design after the skew buffers came off): the estimate is made
# again and the round's extracted parasitics read over it, the edited nets
# at their old length until routed.
proc parasitics_again {} {
  estimate_parasitics -placement
  foreach corner {ss ff} {
    read_spef -corner $corner $::build/$::eco_from.spef
  }
  read_constraints
}
# The detoured nets go again only where a path through them fails: the
# list is much the same after each round (26 of r18's fifth round's 29
# nets were listed again after the sixth, 24 of the sixth's 26 after the
# seventh), so a route again does not mend them, and each net routed again
# on the crowded spine can come out longer (the eighth round, which took
# those on paths under 50 ps, sent two nets of the grid sum paths to 31.8
# and 40.2 um).
set critical_nets [dict create]
foreach entry [worst_path_drivers 0] {
  dict set critical_nets [[[lindex $entry 1] getNet] getName] 1
}
set detoured [lmap name $detoured {expr {[dict exists $critical_nets $name] ? $name : [continue]}}]
puts "eco: [llength $detoured] of them on failing paths"
# nets on pins where an earlier start of this stage stopped with DRT-1231
# (flow/eco_round.tcl)
set eco_pin_access_file $build/${eco_name}_pin_access.txt
set pin_access_nets {}
if {[file exists $eco_pin_access_file]} {
  set handle [open $eco_pin_access_file]
  foreach name [lsort -unique [split [string trim [read $handle]] \n]] {
    if {[$block findNet $name] eq "NULL"} {
      utl::error FLW 93 "eco: no net $name of $eco_pin_access_file"
    }
    lappend pin_access_nets $name
  }
  close $handle
}
puts "eco: [llength $pin_access_nets] nets of earlier DRT-1231 stops to route again"
# Nets of the failing paths that span over 40 um route on M4 to M7
# (flow/eco_round.tcl): r18's fifth round left rst_n's repeater chain to
# the east end on M2, 75 ps a stage over 96 and 111 um. (The seventh round
# took the paths under 10 ps and found no such net; at that bound rst_n's
# chain, on M4 to M6 since the sixth round, could go again.)
set eco_upper_layers {upper_layer_nets 0 40}
set changed [eco_round {
  # A trunk that the tree stage left unbuffered gets its repeaters here;
  # one that has them from the tree stage (tile_clock_feed*) keeps its
  # tree. The first ECO of run r17 put two more on a buffered trunk and
  # four balance stages, on the placement estimate that reads the trunk
  # short (see below), which moved the top's registers' mean arrival at SS
  # from 728.5 ps to 808.7 ps (final stage's parasitics, estimate on the
  # new nets) and spread the tiles' offsets against it to -27 to -51 ps.
  set feeds 0
  if {[llength [get_cells -quiet tile_clock_feed*]] == 0} {
    set feeds [buffer_tile_trunk 100 BUFx16f_ASAP7_75t_L]
  }
  puts "eco: $feeds repeaters put on the tiles' clock trunk"
  # The new stretches take the placement estimate, which read the
  # unbuffered trunk 55 ps short at FF against extraction (run "cluster,
  # pin bands"); cut in three, about 15 ps of that stays. The balance
  # therefore aims 10 ps early on the estimate, about 5 ps late extracted,
  # between the hold of the paths into the tiles (-61 ps at +60) and out
  # of them (+45 ps at +60).
  if {$feeds > 0} {
    lassign [balance_tile_clock {tile_offset ff} -10.0] initial offset stages
    puts "eco: tile registers [format %+.1f $initial] ps against the spine's at FF (estimate), [format %+.1f $offset] ps after $stages stages"
    # the port budgets follow the registers' new mean clock arrival
    read_constraints
  }
  foreach corner {ss ff} {
    puts "eco: [tile_offsets_line $corner]"
  }
  # Useful skew that an earlier round put on port registers beyond the
  # sign-off's port skew bound (44.4 ps) comes off, 4 ps inside it, and the
  # hold buffers that setup paths still run through come out where the
  # hold has their delay to spare (flow/far_drivers.tcl).
  if {[set unskewed [unskew_port_registers 40]] > 0} {
    parasitics_again
  }
  puts "eco: $unskewed useful-skew buffers taken off port registers"
  repair_design_margins
  # The hold margin is the hold repair's own (5 ps): at 10 ps the sixth
  # round kept hold15524 before atom_distributor.head_data[0] (8.4 ps of
  # hold as a BUFx2), and that register's setup then took useful skew.
  if {[set unheld [remove_hold_buffers 10 5 BUFx2_ASAP7_75t_L]] > 0} {
    parasitics_again
  }
  puts "eco: $unheld hold buffers taken out of setup paths under 10 ps or made BUFx2"
  # No cell moves, far-driver buffers or useful skew here (pull_detour_cells,
  # buffer_far_drivers, skew_late_registers and balance_port_registers in
  # flow/far_drivers.tcl; the useful skew is put in at the global route
  # stage): with them the ECO of run "cluster, peak grid" put in
  # 114 clock buffers and changed 948 nets, and its router ended at 18,810
  # markers; without them a trial changed 774 nets and read 1,126 markers
  # after its second pass (runs/cluster-route.rst, ECO trials after the
  # sign-off).
  # every violating endpoint by sizing (with 10 ps to spare for the route
  # of the changes from r18's second round to its eighth, 5 ps before). On
  # the extracted parasitics the resizer builds its buffer trees from the
  # global router's routes, and on r18's second round's layout its buffer
  # moves stopped with RSZ-0074 (no tree from the global routes of
  # atom_distributor.axes[0].spacing[8]'s net) and, with no incremental
  # route started, with signal 11; the long nets that buffers would serve
  # are routed again instead (the detoured list above).
  # No pin swaps either: a swap changes two nets' pins, and both are routed
  # again. On r18's seventh round two swaps on the distributor's grid sum
  # paths sent the OR3x1 _67123_'s net round from 8.8 to 23.7 um, and
  # atom_distributor.axes[0].grid_sum2[21] went from +3 to -10.8 ps.
  # Since the ninth round the sizing takes failing endpoints alone (no
  # margin): on the eighth it upsized that OR3x1, whose nets went again
  # to 40.2 and 31.8 um, and the path to grid_sum2[22] fell from 3.3 ps
  # to -7.4 ps; a path that meets setup keeps its cells and wires.
  repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 10 \
    -skip_buffering -skip_buffer_removal -skip_gate_cloning -skip_pin_swap
  # Hold last, so that no later move undoes it: the inputs' behind their
  # port buffers and the tiles' outputs' on their pins' nets first, then
  # the resizer, which may not break setup (when it could, on r17, it put
  # its buffers at D pins that other paths share; cluster_setup.tcl,
  # port_hold_delays).
  puts "eco: [port_hold_delays 10 100 {}] hold buffers behind input ports"
  puts "eco: [tile_output_hold_delays 10 100 {}] hold buffers behind tile outputs"
  repair_hold_with_delay_cells -hold_margin 5
} $build/${eco_name}_drc.rpt [lsort -unique [concat $detoured $pin_access_nets]]]

# the routed database before fill and checks, so that a failure there
# keeps the hours of routing
write_db $build/${eco_name}_route.odb

set handle [open $build/${eco_name}_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $handle]]
close $handle

source flow/finish.tcl
finish_layout
lassign [check_landing] strips landed
check_supply_grids
write_db $build/$eco_name.odb
write_def $build/$eco_name.def
write_verilog $build/$eco_name.v
source flow/cluster_report.tcl
set ::eco_view_margins 0
tile_view_margins 0
extracted_report $eco_name [list "eco $before" \
  "eco: $changed nets changed, [expr {$eco_reroute_all ? {every signal net} : {those nets}}] routed again, $violations router markers left" \
  "tile landing: $strips M6 strips, every one with V6 cuts, $landed cuts in all, $stacks stacks drawn again"]
# the tiles' clock against the registers', before and after, both extracted
# (in a proc: on r18's fourth round, with the global name report, close
# stopped with "invalid command name file4" after the lines were written)
proc append_clock_lines {path before} {
  set handle [open $path a]
  puts $handle "clock before the ECO:\n[join $before \n]"
  puts $handle "clock after the ECO:\n[join [lmap corner {ss ff} {tile_offsets_line $corner}] \n]"
  close $handle
}
append_clock_lines $build/${eco_name}_report.txt $clock_before
puts [exec cat $build/${eco_name}_report.txt]
