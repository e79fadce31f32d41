source flow/cluster_setup.tcl
source flow/cluster_grid.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(TILE_LEF)
read_verilog $build/synth.v
link_design fge_cluster
read_constraints

# tile and grid figures
set db [ord::get_db]
set tech [$db getTech]
set dbu [$tech getDbUnitsPerMicron]
set tile [$db findMaster fge_tile]
if {$tile eq "NULL"} {
  utl::error FLW 10 "no LEF master fge_tile"
}
set tile_width [$tile getWidth]
set tile_height [$tile getHeight]
set site [[$db findLib asap7sc7p5t_28_L_1x_220121a] findSite asap7sc7p5t]
set site_width [$site getWidth]
set row_height [$site getHeight]

# Tiles stand on the site grid and on the M3 and M5 tracks of their pins.
set x_grid [lcm $site_width [lcm [[$tech findLayer M3] getPitch] [[$tech findLayer M5] getPitch]]]
set channel_target [expr {round(10.0 * $dbu)}]
set tile_step [expr {int(ceil(double($tile_width + $channel_target) / $x_grid)) * $x_grid}]
set channel [expr {$tile_step - $tile_width}]
if {$channel > 12 * $dbu} {
  utl::error FLW 11 "channel of [microns $channel] um is over 12 um"
}
set die_width [expr {int(ceil(double(3 * $tile_step + $tile_width) / $site_width)) * $site_width}]

# The lowest via row of a tile needs a whole M8 strap inside the die, which
# sets the margin below the south row and above the mirrored north row.
set lowest_strip $tile_height
foreach mterm [$tile getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] eq "M6"} {
          set lowest_strip [expr {min($lowest_strip, ([$shape yMin] + [$shape yMax]) / 2)}]
        }
      }
    }
  }
}
set lowest_row [expr {$lowest_strip - round([tcl::mathfunc::min {*}$tile_grid(via_row_tracks)] * $tile_grid(m6_pitch) * $dbu)}]
set edge_margin [expr {max(0, round($m8_width / 2 * $dbu) - $lowest_row)}]

# The north row is mirrored. Both rows start on a multiple of the reserved
# M6 pitch, so the cluster's tracks over a tile are the ones that the tile
# reserves in either orientation. The tile centres carry VDD via rows, so
# the two rows stand a whole number of VDD strap pitches apart (12.288 um).
# The spine is the first of at least 40 um: on a 35 um spine the global
# route left 12,549 overflow on its horizontal edges (runs/cluster-route.rst),
# and 40 um gives 44.1 um, the last step under the bound of 50 um.
set spine_least 40
set reserved_pitch [expr {round($tile_grid(m6_pitch) * $tile_grid(reserved_every) * $dbu)}]
set row_step [lcm $reserved_pitch [expr {round(2 * $tile_grid(via_row_pitch) * $dbu)}]]
set south_y [expr {int(ceil(double($edge_margin) / $reserved_pitch)) * $reserved_pitch}]
set north_y [expr {$south_y + int(ceil(double($tile_height + $spine_least * $dbu) / $row_step)) * $row_step}]
set spine [expr {$north_y - $tile_height - $south_y}]
if {$spine < $spine_least * $dbu || $spine > 50 * $dbu} {
  utl::error FLW 12 "spine of [microns $spine] um between the rows is outside $spine_least to 50 um"
}
set die_height [expr {int(ceil(double($north_y + $tile_height + $edge_margin) / $row_height)) * $row_height}]

initialize_floorplan -die_area [list 0 0 [microns $die_width] [microns $die_height]] \
  -core_area [list 0 0 [microns $die_width] [microns $die_height]] -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# tiles 0 to 3 west to east in the south row, 4 to 7 in the north row
set placed {}
foreach inst [tile_instances] {
  set index [tile_index $inst]
  if {[dict exists $placed $index]} {
    utl::error FLW 13 "two tiles numbered $index"
  }
  set column [expr {$index % 4}]
  set x [expr {$column * $tile_step}]
  if {$index < 4} {
    place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $south_y]] -orientation R0 -exact
  } else {
    place_macro -macro_name [$inst getName] -location [list [microns $x] [microns $north_y]] -orientation MX -exact
  }
  $inst setPlacementStatus FIRM
  dict set placed $index $inst
}

# rows only in the spine and the channels
set halo [expr {round(1.0 * $dbu)}]
cut_rows -halo_width_x [microns $halo] -halo_width_y [microns $halo]

# A rail on the die edge loses its vias (PDN-0195), so the channels give up
# their outermost rows.
foreach row [[ord::get_db_block] getRows] {
  set box [$row getBBox]
  if {[$box yMin] == 0 || [$box yMax] == $die_height} {
    odb::dbRow_destroy $row
  }
}
foreach inst [tile_instances] {
  set box [$inst getBBox]
  create_blockage -region [list [microns [expr {max([$box xMin] - $halo, 0)}]] [microns [expr {max([$box yMin] - $halo, 0)}]] \
    [microns [expr {min([$box xMax] + $halo, $die_width)}]] [microns [expr {min([$box yMax] + $halo, $die_height)}]]]
}
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

constrain_pins
place_pins -hor_layers {M4 M6} -ver_layers {M5} -min_distance 1 -min_distance_in_tracks

check_tiles
check_pins

# figures
set cells 0
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
    incr cells
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
}
set report [open $build/floorplan_report.txt w]
puts $report "outline [microns $die_width] x [microns $die_height] um, tile [microns $tile_width] x [microns $tile_height] um"
puts $report "channel [microns $channel] um, spine [microns $spine] um, north row at y [microns $north_y] um"
puts $report "top cells $cells, area [format %.1f $cell_area] um2 from synthesis"
close $report
puts [exec cat $build/floorplan_report.txt]

write_db $build/floorplan.odb
