# The tiles' clock branch against the top's register tree, shared by the
# clock tree stage (flow/cluster_cts.tcl) and the ECO stage
# (flow/cluster_eco.tcl). Times in ps. Needs flow/cluster_setup.tcl and the
# clock arrival procedures of the SDC.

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
  set insertion [expr {($rise + $fall) / 2}]
  if {$insertion > 888.9} {
    utl::error FLW 41 "fge_tile's $corner view has [format %.0f $insertion] ps of clock insertion,\
      over one period, so it comes from a tile without its clock tree"
  }
  return $insertion
}

# Clock arrival at a tile's clk pin
proc tile_clock_arrival {inst corner} {
  set vertex [lindex [[get_pins [$inst getName]/clk] vertices] 0]
  set times [dict get [::clock_arrival::at_vertex $vertex rise] clk]
  # with one corner loaded, its only scene
  if {[dict size $times] == 1} {
    return [sta::time_sta_ui [lindex [dict values $times] 0]]
  }
  return [sta::time_sta_ui [dict get $times $corner]]
}

# Mean of the tile registers (clk pin plus the tile's insertion) against the
# mean clock arrival of the top's registers
proc tile_offset {corner} {
  set mean [mean_clock_arrival clk $corner]
  set total 0.0
  set tiles [sorted_tiles]
  foreach inst $tiles {
    set total [expr {$total + [tile_clock_arrival $inst $corner]}]
  }
  return [expr {$total / [llength $tiles] + [tile_insertion $corner] - $mean}]
}

# Root buffer of the tiles' clock branch (tile_clock_root*), found by
# walking up from tile 0's clk pin
proc tile_branch_root {} {
  set iterm [[lindex [sorted_tiles] 0] findITerm clk]
  for {set depth 0} {$depth < 10} {incr depth} {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} break
    if {[string match tile_clock_root* [$driver getName]]} {
      return $driver
    }
    set iterm [$driver findITerm A]
  }
  utl::error FLW 43 "no tile_clock_root buffer drives the tiles' clk pins"
}

# Input pin on the clock port's net that leads to the branch root, through
# the trunk's repeaters
proc tile_trunk_tap {} {
  set port_net [[[ord::get_db_block] findBTerm clk] getNet]
  set iterm [[tile_branch_root] findITerm A]
  while {[$iterm getNet] ne $port_net} {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      utl::error FLW 44 "the tiles' clock branch does not lead to the clock port"
    }
    set iterm [$driver findITerm A]
  }
  return $iterm
}

# Repeaters on the net from the clock port to the branch root, so that no
# stretch of it is longer than max_length um. Unbuffered, the 268 um from
# the west edge to the middle of the spine took 190 ps at FF and broke the
# slew limit (run "cluster, pin bands"). Returns the number inserted.
proc buffer_tile_trunk {max_length cell} {
  set block [ord::get_db_block]
  set root [tile_branch_root]
  set port [$block findBTerm clk]
  set port_box [$port getBBox]
  set px [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set py [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
  lassign [$root getLocation] rx ry
  set length [expr {double(abs($rx - $px) + abs($ry - $py)) / [$block getDbUnitsPerMicron]}]
  set count [expr {int(ceil($length / $max_length)) - 1}]
  set load [$root findITerm A]
  for {set index $count} {$index >= 1} {incr index -1} {
    set x [expr {($px + ($rx - $px) * $index / ($count + 1.0)) / [$block getDbUnitsPerMicron]}]
    set y [expr {($py + ($ry - $py) * $index / ($count + 1.0)) / [$block getDbUnitsPerMicron]}]
    insert_buffer -buffer_cell $cell -load_pins [get_pins [[$load getInst] getName]/A] -location [list $x $y] \
      -buffer_name tile_clock_feed$index -net_name tile_clock_feed$index
    # the buffer takes a number after the name given, so it is found as the
    # new driver of the load
    set repeater ""
    foreach iterm [[$load getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set repeater [$iterm getInst]
      }
    }
    if {$repeater eq "" || ![string match tile_clock_feed$index* [$repeater getName]]} {
      utl::error FLW 45 "repeater $index of the tiles' clock trunk was not inserted"
    }
    set load [$repeater findITerm A]
  }
  return $count
}

# Balance at one corner: whichever side is early gets stages at its root
# until the offset is within half a stage of target. measure is a command
# that gives the offset (tile registers after the top's) at that corner,
# with parasitics brought up to date. Returns {initial final stages}.
# The stages were BUFx12 side by side beside the load; the nine of run r17
# drew 70 uW at one spot of the spine (x = 71 to 74 um), where the sign-off
# read the worst drop on VDD, 15.0 mV (runs/cluster-ir.rst). They are now
# BUFx4, about a third of the BUFx12's internal power for a stage that
# drives only the next one, and once counted they are laid out in a row
# stage_pitch um apart, westward of the load towards the clock port, the
# last stage nearest the load.
proc balance_tile_clock {measure {target 0.0}} {
  set root_input [[tile_branch_root] findITerm A]
  set tap [tile_trunk_tap]
  set loads {}
  foreach iterm [[$tap getNet] getITerms] {
    if {[$iterm isInputSignal] && $iterm ne $tap} {
      lappend loads $iterm
    }
  }
  set offset [expr {[uplevel #0 $measure] - $target}]
  set initial [expr {$offset + $target}]
  if {$offset < 0} {
    set loads [list $root_input]
  }
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  set location [list [microns $x] [microns $y]]
  set load_pins [lmap iterm $loads {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  set stage_delay 20.0
  set stages 0
  set block [ord::get_db_block]
  set first 0
  while {[$block findInst clock_balance$first] ne "NULL"} {
    incr first
  }
  set stage_cell BUFx4_ASAP7_75t_L
  set stage_pitch 3.0
  set stage_insts {}
  while {abs($offset) > $stage_delay / 2 && $stages < 24} {
    set name clock_balance[expr {$first + $stages}]
    insert_buffer -buffer_cell $stage_cell -load_pins $load_pins -location $location \
      -buffer_name $name -net_name $name
    # insert_buffer puts a number after the name given, so the stage is
    # found as the new driver of the loads
    set stage ""
    foreach iterm [[[lindex $loads 0] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set stage [$iterm getInst]
      }
    }
    if {$stage eq "" || ![string match $name* [$stage getName]]} {
      utl::error FLW 46 "balance stage $name was not inserted"
    }
    lappend stage_insts $stage
    set next [expr {[uplevel #0 $measure] - $target}]
    set stage_delay [expr {abs($offset - $next)}]
    set offset $next
    incr stages
  }
  # the chain in a row: the first stage inserted is the furthest upstream
  set index 0
  foreach stage $stage_insts {
    set stage_x [expr {$x - round(($stages - $index) * $stage_pitch * [$block getDbUnitsPerMicron])}]
    $stage setLocation [expr {max($stage_x, 0)}] $y
    incr index
  }
  if {$stages > 0} {
    set offset [expr {[uplevel #0 $measure] - $target}]
  }
  return [list $initial [expr {$offset + $target}] $stages]
}

# One line of the registers' mean arrival and each tile's offset against it
proc tile_offsets_line {corner} {
  set insertion [tile_insertion $corner]
  set mean [mean_clock_arrival clk $corner]
  set offsets {}
  foreach inst [sorted_tiles] {
    lappend offsets [format %+.1f [expr {[tile_clock_arrival $inst $corner] + $insertion - $mean}]]
  }
  return "$corner: registers' mean clock arrival [format %.1f $mean] ps, tile insertion [format %.1f $insertion] ps,\
    tile registers against the mean (tiles 0 to 7) $offsets ps"
}
