# M7 jumpers from the spine's M6 supply straps up to the M8 strap of the
# same net 3.072 um away, drawn on a routed top as a supply ECO
# (flow/cluster_supply_eco.tcl). The spine's M6 straps reach M8 only
# through the spine's M5 straps, whose stacks to M8 stand 12.288 um apart
# for each net, and the cells on the spine's top row drew their VSS current
# up to 7 um along 0.12 um M5 straps: the worst VSS node of r17 and of
# r18's estimate (runs/cluster-ir.rst). M7 carries almost no signal wire in
# the spine (the global route of r18 put 193 of its 1.29 million units of
# demand there). Each jumper is an M7 pad with V6 cuts on the M6 strap and
# V7 cuts on the M8 strap, drawn as the landing stacks draw theirs
# (flow/landing_stacks.tcl), in a special wire of its own; a place where
# the pad would come within spacing of another M7 shape is left out.
# Needs cluster_grid.tcl, landing_stacks.tcl and the tile grid.

# M6 and M8 straps of a net inside the spine, {low high} each
proc spine_straps {net layer low high} {
  set straps {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
        continue
      }
      if {[$box xMax] - [$box xMin] < [$box yMax] - [$box yMin]} {
        continue
      }
      set middle [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$middle > $low && $middle < $high} {
        lappend straps [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
      }
    }
  }
  return [lsort -unique $straps]
}

# pitch: um between jumpers along a strap; m7_file: the M7 shapes of the
# signal wires. Returns the number of jumpers drawn and of places left out.
proc draw_spine_jumpers {pitch m7_file} {
  global tile_grid stack_cut_pitch stack_columns
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set tiles [sorted_tiles]
  # the spine and the M8 straps that reach over its edges
  set low [[[lindex $tiles 0] getBBox] yMax]
  set high [[[lindex $tiles 4] getBBox] yMin]
  set reach [expr {round($tile_grid(via_row_pitch) * $dbu)}]
  set via6 [$tech findVia VIA67]
  set via7 [$tech findVia VIA78]
  set m7 [$tech findLayer M7]
  set cut_pitch [expr {round($stack_cut_pitch * $dbu)}]
  lassign [via_layer_half $via6 M7] m7_half_x m7_half_y
  lassign [via_layer_half $via7 M7] half_x half_y
  set m7_half_x [expr {max($m7_half_x, $half_x)}]
  set m7_half_y [expr {max($m7_half_y, $half_y)}]
  set column_offsets {}
  for {set column 0} {$column < $stack_columns} {incr column} {
    lappend column_offsets [expr {round(($column - ($stack_columns - 1) / 2.0) * $cut_pitch)}]
  }
  set pad_half [expr {[lindex $column_offsets end] + $m7_half_x}]
  # room kept to every other M7 shape, over six times M7's spacing
  set keep [expr {round(0.2 * $dbu)}]

  # every M7 shape already drawn: the signal wires' and vias' (m7_file,
  # written by flow/def_layer_shapes.py from the database's DEF) and the
  # supply pads and vias
  set blocked {}
  set handle [open $m7_file]
  foreach line [split [read $handle] \n] {
    if {[llength $line] == 4} {
      lappend blocked $line
    }
  }
  close $handle
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          # a via's box spans all its layers; one with an M7 layer counts whole
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          if {[[$via getBottomLayer] getName] in {M6 M7}} {
            lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
        } elseif {[[$box getTechLayer] getName] eq "M7"} {
          lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }

  set drawn 0
  set skipped 0
  foreach net {VDD VSS} {
    set jumper_wire [odb::dbSWire_create [$block findNet $net] ROUTED]
    set m8 [spine_straps $net M8 [expr {$low - $reach}] [expr {$high + $reach}]]
    foreach m6 [spine_straps $net M6 $low $high] {
      lassign $m6 m6_low m6_high x_start x_end
      set m6_middle [expr {($m6_low + $m6_high) / 2}]
      # the nearest M8 strap of the net
      set best ""
      foreach strap $m8 {
        lassign $strap s_low s_high
        set distance [expr {abs(($s_low + $s_high) / 2 - $m6_middle)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $s_low $s_high]
        }
      }
      lassign $best distance s_low s_high
      # V7 0.2 um inside the M8 strap's edge towards the M6 strap, V6 on
      # the M6 strap's middle, the pad over both vias' M7 shapes
      set v6_y $m6_middle
      set inside [expr {round(0.2 * $dbu)}]
      if {$s_high < $m6_low} {
        set v7_y [expr {$s_high - $inside}]
        set pad_low [expr {$v7_y - $m7_half_y}]
        set pad_high [expr {$v6_y + $m7_half_y}]
      } else {
        set v7_y [expr {$s_low + $inside}]
        set pad_low [expr {$v6_y - $m7_half_y}]
        set pad_high [expr {$v7_y + $m7_half_y}]
      }
      set step [expr {round($pitch * $dbu)}]
      for {set x [expr {$x_start + $step / 2}]} {$x < $x_end - $pad_half} {incr x $step} {
        set box [list [expr {$x - $pad_half - $keep}] [expr {$pad_low - $keep}] [expr {$x + $pad_half + $keep}] [expr {$pad_high + $keep}]]
        set clear 1
        foreach other $blocked {
          lassign $other ox1 oy1 ox2 oy2
          if {$ox1 < [lindex $box 2] && $ox2 > [lindex $box 0] && $oy1 < [lindex $box 3] && $oy2 > [lindex $box 1]} {
            set clear 0
            break
          }
        }
        if {!$clear} {
          incr skipped
          continue
        }
        odb::dbSBox_create $jumper_wire $m7 [expr {$x - $pad_half}] $pad_low [expr {$x + $pad_half}] $pad_high STRIPE
        foreach offset $column_offsets {
          odb::dbSBox_create $jumper_wire $via6 [expr {$x + $offset}] $v6_y STRIPE
          odb::dbSBox_create $jumper_wire $via7 [expr {$x + $offset}] $v7_y STRIPE
        }
        lappend blocked [list [expr {$x - $pad_half}] $pad_low [expr {$x + $pad_half}] $pad_high]
        incr drawn
      }
    }
  }
  return [list $drawn $skipped]
}
