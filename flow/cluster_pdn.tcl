source flow/cluster_setup.tcl
source flow/cluster_grid.tcl
read_db $build/floorplan.odb

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc comb_start {center pitch width net} {
  # lowest strap of a VDD and VSS comb that fits the die, and its net
  set half [expr {$pitch / 2.0}]
  while {$center - $half - $width / 2.0 >= 0} {
    set center [expr {$center - $half}]
    set net [expr {$net eq "VDD" ? "VSS" : "VDD"}]
  }
  return [list [format %.3f $center] [expr {$net eq "VDD" ? "POWER" : "GROUND"}]]
}

# M9. The bump array is centred on the die. Each pad covers three M9 straps
# of its net when the VDD straps stand 1.25 strap pitches west of a bump
# column and the VSS straps 0.75, since the bump pitch is a whole number of
# strap pitches.
if {abs(fmod($bump_pitch, $m9_pitch)) > 1e-6} {
  utl::error FLW 30 "bump pitch $bump_pitch um is not a multiple of the M9 pitch $m9_pitch um"
}
set columns [expr {int(floor(($die_width - $bump_pad) / $bump_pitch)) + 1}]
set rows [expr {int(floor(($die_height - $bump_pad) / $bump_pitch)) + 1}]
set bump_x [expr {($die_width - ($columns - 1) * $bump_pitch) / 2.0}]
lassign [comb_start [expr {$bump_x - 1.25 * $m9_pitch}] $m9_pitch $m9_width VDD] m9_first m9_net

# M8. The centre of every tile carries a VDD via row. A strap stands on
# every via row, and the two between keep the nets alternating because
# there is an odd number of them.
if {$m8_per_via_row % 2 == 0} {
  utl::error FLW 31 "M8 straps per via row pitch must be odd, not $m8_per_via_row"
}
set m8_pitch [expr {2.0 * $tile_grid(via_row_pitch) / $m8_per_via_row}]
set tiles [sorted_tiles]
set tile_middle [expr {([[[lindex $tiles 0] getBBox] yMin] + [[[lindex $tiles 0] getBBox] yMax]) / 2.0 / $dbu}]
lassign [comb_start $tile_middle $m8_pitch $m8_width $tile_grid(middle_row_net)] m8_first m8_net

foreach {layer width pitch} [list M8 $m8_width $m8_pitch M9 $m9_width $m9_pitch] {
  set gap [expr {$pitch / 2.0 - $width}]
  set rule [expr {double([[$tech findLayer $layer] getSpacing [expr {round($width * $dbu)}] [$die dx]]) / $dbu}]
  if {$gap < $rule} {
    utl::error FLW 32 "$layer straps $width um wide stand [format %.3f $gap] um apart, the rule asks $rule um"
  }
}

# Strap offsets in pdngen locate the centre line of the first strap. The
# spine M6 straps run in the gaps between M8 straps, because a stack from M5
# to M8 cannot land where an M6 strap lies under the M8 strap.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# Spine M5 straps on the tile's own strap places. On one pitch over the
# whole die they fell on the tiles' pins: 74 of the tiles' M5 pins on the
# spine edges lay under a strap (which pdngen then cut short of the edge)
# and 59 M3 pins beside a strap pair's stacks, and the router left its last
# markers at three of those pairs on run "cluster, scan enable tree"
# (runs/cluster-route.rst, Straps on the pin edge). The tile's pin placement
# keeps its M5 pins clear of its own straps (flow/pins.tcl), so over each
# tile column the spine's pairs stand where the tile's do, VDD first; each
# channel between the columns keeps one pair in its middle.
set tiles [sorted_tiles]
set core_x [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set tile_columns [lsort -real -unique [lmap tile $tiles {expr {double([[$tile getBBox] xMin]) / $dbu}}]]
set tile_width [expr {double([[[lindex $tiles 0] getBBox] getDX]) / $dbu}]
# Every third place of the tile's (10.08 um): at one place in two of the
# tile's old 5.376 um pitch the spine routed, and at every one the pairs'
# stacks stood beside more than a third of the router's markers after its
# second pass (runs/cluster-route.rst, Strap stacks).
set spine_strap_step 3
set spine_pitch [expr {$spine_strap_step * $tile_grid(m5_pitch)}]
set pairs_per_column [expr {int(floor(($tile_width - $tile_grid(m5_offset) - $tile_grid(m5_width) \
  - $tile_grid(m5_spacing)) / $spine_pitch)) + 1}]
foreach column_x $tile_columns {
  add_pdn_stripe -grid core -layer M5 -width $tile_grid(m5_width) -spacing $tile_grid(m5_spacing) \
    -pitch $spine_pitch -offset [expr {$column_x + $tile_grid(m5_offset) - $core_x}] \
    -number_of_straps $pairs_per_column -nets {VDD VSS}
}
foreach west [lrange $tile_columns 0 end-1] east [lrange $tile_columns 1 end] {
  set middle [expr {($west + $tile_width + $east) / 2.0}]
  add_pdn_stripe -grid core -layer M5 -width $tile_grid(m5_width) -spacing $tile_grid(m5_spacing) \
    -pitch $tile_grid(m5_pitch) -offset [expr {$middle - ($tile_grid(m5_width) + $tile_grid(m5_spacing)) / 2.0 - $core_x}] \
    -number_of_straps 1 -nets {VDD VSS}
}
foreach x $spine_extra_pairs {
  add_pdn_stripe -grid core -layer M5 -width $tile_grid(m5_width) -spacing $tile_grid(m5_spacing) \
    -pitch $tile_grid(m5_pitch) -offset [expr {$x - $core_x}] -number_of_straps 1 -nets {VDD VSS}
}
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing [expr {$m8_pitch / 2 - $m6_width}] \
  -pitch $m8_pitch -offset [expr {$m8_first + $m8_pitch / 4}] -starts_with $m8_net
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2 - $m8_width}] \
  -pitch $m8_pitch -offset $m8_first -starts_with $m8_net
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2 - $m9_width}] \
  -pitch $m9_pitch -offset $m9_first -starts_with $m9_net

# Arrays of V5 to V7 need a wider cut pitch than pdngen takes, or they
# break the V6 spacing rule, and V8 arrays break the M8 to M9 via rules.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

pdngen

# Via stacks from the M8 straps onto the tiles' landing strips
source flow/landing_stacks.tcl
lassign [draw_landing_stacks $tiles] straps via_rows stacks
# M7 jumpers from the spine's M6 straps to M8 (flow/spine_jumpers.tcl),
# drawn before any signal wire; the ECO stage draws them again after its
# landing stacks
source flow/spine_jumpers.tcl
set no_signal_wires [file join $build no_m7_shapes.txt]
close [open $no_signal_wires w]
lassign [draw_spine_jumpers 2.688 $no_signal_wires] jumpers jumpers_left_out

check_supply_grids

set report [open $build/pdn_report.txt w]
puts $report "bumps: $columns x $rows on $bump_pitch um, [expr {$columns * $rows}] in all, pads $bump_pad um"
puts $report "M9: $m9_width um straps, $m9_pitch um pitch per net, first at x $m9_first um"
puts $report "M8: $m8_width um straps, [format %.3f $m8_pitch] um pitch per net, first at y $m8_first um,\
  [llength $straps] straps"
puts $report "tiles: $via_rows via rows, $stacks stacks of V6, M7 and V7"
puts $report "spine: $jumpers M7 jumpers from M6 to M8, $jumpers_left_out places left out"
close $report
puts [exec cat $build/pdn_report.txt]

write_db $build/pdn.odb
write_def $build/pdn.def
