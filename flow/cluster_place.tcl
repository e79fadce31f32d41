source flow/cluster_setup.tcl
source flow/cluster_scan.tcl
read_db $build/pdn.odb
swap_scan_flops
read_constraints
source $platform/setRC.tcl
use_cells
pad_legalizer

set_routing_layers -signal M2-M7 -clock M4-M7

# Global placement, pins placed again once the cells have settled. With the
# default bin grid (512 x 512, bins near 1 um) the placer diverged at 17% to
# 24% overflow around the tiles, and 128 x 128 converges.
#
# The spine's logic gathers in its west third (50% to 63% of the rows
# between x = 0 and 160 um, against 32% over the spine), where the row buses
# also run, and detailed routing there did not converge (runs/cluster-route.rst,
# Spine density). As in the tile's placement, the cells take a site of
# padding on each side and the placer spreads them where its route
# estimate is congested.
set padding {-pad_left 1 -pad_right 1}

# Pin bands. Each tile has 442 pins on its spine edge, and the top keeps a
# register for every one of them next to its pin, about 470 registers of
# 1.35 um a tile (3,754 in all). Set down on the first row against the edge,
# they filled the first six rows of the band whole; the band held 80% to 92%
# of its rows in cells, and the detailed router left its markers there
# (runs/cluster-route.rst, Where the markers sit). So the placer sees a band
# of pin_band_rows rows along every tile's pin edge at pin_band_density
# percent, which keeps the distributor's and collector's logic out of it, and
# the port registers are spread over the band's rows below. The blockages
# serve the global placer only and are removed after it.
set pin_band_rows 24
set pin_band_density 45
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band_depth [expr {$pin_band_rows * $row_height}]
set band_blockages {}
foreach tile [sorted_tiles] {
  set box [$tile getBBox]
  if {[$tile getOrient] eq "R0"} {
    set low [$box yMax]
    set high [expr {[$box yMax] + $band_depth}]
  } else {
    set low [expr {[$box yMin] - $band_depth}]
    set high [$box yMin]
  }
  set blockage [odb::dbBlockage_create $block [$box xMin] $low [$box xMax] $high]
  $blockage setMaxDensity $pin_band_density
  lappend band_blockages $blockage
}

# Port corner. Every input takes 0 ps of minimum delay after the registers'
# mean clock arrival, and the register that captures it sits late in the
# tree with 5% OCV on its whole path, so hold repair needs about 60 to
# 80 ps on each of the 291 west inputs. In run "cluster, wired tile views"
# that came to five or six BUFx2 a port, 1,331 hold buffers and 242 input
# buffers within 10 um of the west edge, where the rows between y = 200 and
# 230 um stood full and the router left 1,269 of its 1,842 markers
# (runs/cluster-route.rst, The port corner). The placer keeps the spine's
# first west_room_width um at west_room_density percent, so that the port
# logic settles further in and leaves the rows at the edge to the input
# buffers and the tree stage's hold cells. The region serves the global
# placer only, like the pin bands.
set west_room_width 15
set west_room_density 40
lassign [spine_band] spine_low spine_high
set blockage [odb::dbBlockage_create $block 0 $spine_low [expr {round($west_room_width * $dbu)}] $spine_high]
$blockage setMaxDensity $west_room_density
lappend band_blockages $blockage

global_placement -skip_io -density 0.6 -bin_grid_count 128 {*}$padding
constrain_pins
# Pins at least four tracks apart. At one track, place_pins put the 123 west
# M6 pins within 20 um of the 42 um band beside their registers, and the
# router's markers gathered just north of them; four tracks spread the 170
# M4 and 123 M6 west pins over about 33 um each.
place_pins -hor_layers {M4 M6} -ver_layers {M5} -min_distance 4 -min_distance_in_tracks
# Spine port registers. Every tile pin has its own register in the spine,
# found through buffers and inverters from an input pin, and up to three
# levels of logic from an output pin (the collector's capture mux, which
# synthesis maps in three levels behind tile 0's force pins and in two
# behind the others'). Each is set down against its pin and held there
# through the second global placement, so that the placer puts the logic
# between pin and register with the registers' area in its density. Moved
# after a placement that ignored them, the registers of tile 0's force pins
# (two levels then) stayed 65 um from their pins, and repair_design filled
# the channel east of tile 0 with repeaters on those nets, where the router
# left 12 of its 13 markers (runs/cluster-route.rst, Run "cluster, pin
# delays").
proc single_stage {inst} {
  return [regexp {^(BUF|INV|HB|CKINV)} [[$inst getMaster] getName]]
}

proc is_register {inst} {
  return [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]
}

proc registers_before {net} {
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    if {[is_register $driver]} {
      return [list $driver]
    }
    if {![single_stage $driver]} {
      return {}
    }
    set net NULL
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return {}
}

proc registers_after {net levels} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
      continue
    }
    if {[is_register $inst]} {
      lappend found $inst
      continue
    }
    set next_levels [expr {[single_stage $inst] ? $levels : $levels - 1}]
    if {$next_levels < 0} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found {*}[registers_after [$output getNet] $next_levels]
      }
    }
  }
  return $found
}

set pins_of_register {}
foreach tile [sorted_tiles] {
  foreach iterm [$tile getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] eq "clk"} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set registers [registers_before $net]
    } else {
      set registers [registers_after $net 3]
    }
    foreach register [lsort -unique $registers] {
      dict lappend pins_of_register $register $iterm
    }
  }
}

# Registers that serve pins of more than one tile, such as the reset
# stage, are left where the placer put them. The others of a tile are set
# down in the order of their pins along the edge, each in the band row (from
# the second on) where it lands nearest its pin without coming closer than
# its own width to the register before it in that row, so that the
# registers fill about half of the band's rows.
set port_registers {}
set targets_of_tile {}
dict for {register iterms} $pins_of_register {
  set tiles [lsort -unique [lmap iterm $iterms {$iterm getInst}]]
  if {[llength $tiles] != 1} {
    continue
  }
  set tile [lindex $tiles 0]
  set x 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    set x [expr {$x + $pin_x}]
  }
  set x [expr {round($x / [llength $iterms] - [[$register getMaster] getWidth] / 2)}]
  dict lappend targets_of_tile $tile [list $x [$register getName] $register]
  dict set port_registers $register [lindex $iterms 0]
}
dict for {tile targets} $targets_of_tile {
  set box [$tile getBBox]
  set row_end {}
  for {set row 1} {$row < $pin_band_rows} {incr row} {
    dict set row_end $row [$box xMin]
  }
  foreach target [lsort -integer -index 0 [lsort -index 1 $targets]] {
    lassign $target x name register
    set width [[$register getMaster] getWidth]
    set best_row 0
    set best_x 0
    dict for {row end} $row_end {
      set place_x [expr {max($x, $end)}]
      if {$best_row == 0 || $place_x < $best_x} {
        set best_row $row
        set best_x $place_x
      }
    }
    dict set row_end $best_row [expr {$best_x + 2 * $width}]
    if {[$tile getOrient] eq "R0"} {
      set y [expr {[$box yMax] + $dbu + $best_row * $row_height}]
    } else {
      set y [expr {[$box yMin] - $dbu - ($best_row + 1) * $row_height}]
    }
    $register setLocation $best_x $y
    $register setPlacementStatus FIRM
  }
}

global_placement -timing_driven -routability_driven -density 0.6 -bin_grid_count 128 {*}$padding
foreach blockage $band_blockages {
  odb::dbBlockage_destroy $blockage
}
dict for {register iterm} $port_registers {
  $register setPlacementStatus PLACED
}

# Every digital port meets a buffer first (sign-off electrical, port
# buffers). Repair had left three ports on logic in run "cluster, padded
# placement" (force_out_tready, grid_in_tdest[3], grid_in_tvalid). The clock
# port is left to the tree.
buffer_ports -inputs -outputs

stitch_cluster_chains
build_scan_enable_tree

# slew, capacitance and fanout
estimate_parasitics -placement
repair_design_margins

# With the scan flops in, the default window of 500 sites by 100 rows (27 um
# each way) left two cells without a site (DPL-0036). The window in microns
# covers the die, and the largest move was then 62.6 um.
set legal_window {1000 1000}
detailed_placement -max_displacement $legal_window
check_placement -verbose

# setup repair at the slow corner
estimate_parasitics -placement
repair_timing -setup -repair_tns 20 -max_passes 50
detailed_placement -max_displacement $legal_window
optimize_mirroring
check_placement -verbose
check_tiles
check_pins

# timing at the slow corner with ideal clocks
estimate_parasitics -placement
check_constrained
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $build/place_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $build/place_hold.rpt

# figures
set tiles [sorted_tiles]
set spine_low [[[lindex $tiles 0] getBBox] yMax]
set spine_high [[[lindex $tiles 4] getBBox] yMin]
set cells 0
set cell_area 0.0
set spine_cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr cells
  set cell_area [expr {$cell_area + $area}]
  set box [$inst getBBox]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$middle > $spine_low && $middle < $spine_high} {
    set spine_cell_area [expr {$spine_cell_area + $area}]
  }
}
set row_area 0.0
set spine_row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set area [expr {double([$box dx]) * [$box dy] / $dbu / $dbu}]
  set row_area [expr {$row_area + $area}]
  if {[$box yMin] >= $spine_low && [$box yMax] <= $spine_high} {
    set spine_row_area [expr {$spine_row_area + $area}]
  }
}

set report [open $build/place_report.txt w]
puts $report "top cells $cells, area [format %.1f $cell_area] um2 (taps and tiles left out)"
set distances {}
dict for {register iterm} $port_registers {
  lassign [$iterm getAvgXY] found pin_x pin_y
  set box [$register getBBox]
  lappend distances [expr {(abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)) / double($dbu)}]
}
puts $report "port registers [dict size $port_registers], distance to their tile pin\
  mean [format %.1f [expr {[tcl::mathop::+ {*}$distances] / [llength $distances]}]] um,\
  largest [format %.1f [tcl::mathfunc::max {*}$distances]] um"
puts $report "spine utilization [format %.1f [expr {100.0 * $spine_cell_area / $spine_row_area}]]%,\
  all rows [format %.1f [expr {100.0 * $cell_area / $row_area}]]%"
puts $report "setup worst slack [sta::format_time [sta::worst_slack_cmd max] 1] ps,\
  total negative slack [sta::format_time [sta::total_negative_slack_cmd max] 1] ps at SS, ideal clocks"
puts $report "hold worst slack [sta::format_time [sta::worst_slack_cmd min] 1] ps at SS, ideal clocks"
if {$::env(TILE_LIB) eq ""} {
  puts $report "note: no Liberty view of fge_tile, so paths into and out of the tiles are not timed"
}
close $report
puts [exec cat $build/place_report.txt]

write_db $build/place.odb
