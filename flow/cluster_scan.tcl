# The tile's swap serves the top as well, and reports through fail.
proc fail {message} {
  utl::error FLW 60 $message
}

proc swap_scan_flops {} {
  set block [ord::get_db_block]
  source flow/scan_swap.tcl
}

# Vertical stripes 2 um wide, alternately north and south, walked towards
# x_target from the side that holds more of the flops, so that the segment
# ends next to its tile pin.
proc stripe_order {flops x_target} {
  set stripe [expr {2 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set west 0
  set east 0
  foreach flop $flops {
    set x [lindex [$flop getLocation] 0]
    if {$x < $x_target} {
      incr west
    } else {
      incr east
    }
  }
  set eastward [expr {$west >= $east}]

  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set index [expr {$x / $stripe}]
    set key [expr {$eastward ? $index : -$index}]
    set along [expr {$index % 2 ? -$y : $y}]
    lappend keyed [list $key $along $flop]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

# whether net comes from port, directly or through buffers
proc buffered_from {net port} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc sort_by_location {flops axis} {
  set keyed [lmap flop $flops {list [lindex [$flop getLocation] $axis] $flop}]
  return [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
}

# The tile pin that drives scan_out[c] moves to the flop's SI, and a buffer
# from the flop's QN drives the port. The buffers that placement put on the
# old net across the die go first. The port itself is left alone, since
# reconnecting it under the timer crashed repair_design.
proc scan_out_driver {port} {
  set net [$port getNet]
  set buffers {}
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      utl::error FLW 66 "[$port getName] has no driver"
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      return [list $driver $buffers]
    }
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      utl::error FLW 67 "[$port getName] is driven by [$inst getName] ([[$inst getMaster] getName])"
    }
    lappend buffers [$inst getName]
    set net [[$inst findITerm A] getNet]
  }
  utl::error FLW 68 "[$port getName] is not driven by a tile pin"
}

proc register_scan_end {chain flop} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_out\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    utl::error FLW 65 "no net on port scan_out\[$chain\]"
  }
  lassign [scan_out_driver $port] driver buffers
  # an empty or unmatched list would strip every buffer of the design
  if {[llength $buffers]} {
    remove_buffers {*}$buffers
    lassign [scan_out_driver $port] driver buffers
    if {[llength $buffers]} {
      utl::error FLW 69 "buffers left on scan_out\[$chain\]: $buffers"
    }
  }
  set net [$port getNet]
  if {[llength [$net getITerms]] != 1} {
    utl::error FLW 70 "scan_out\[$chain\] has loads besides the port"
  }

  set scan_net [odb::dbNet_create $block scan_end_in_$chain]
  $driver disconnect
  $driver connect $scan_net
  set si [$flop findITerm SI]
  $si disconnect
  $si connect $scan_net

  set qn [$flop findITerm QN]
  if {[$qn getNet] eq "NULL"} {
    $qn connect [odb::dbNet_create $block scan_end_$chain]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] scan_end_buffer_$chain]
  lassign [$flop getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [$qn getNet]
  [$buffer findITerm Y] connect $net
  return $driver
}

# Sixteen chains. Chain c runs from scan_in[c] through its top segment into
# tile c/2 at scan_in[0] (c even) or scan_in[2] (c odd), and on through two
# chains of that tile to scan_out[c]. The tiles are alike, so top segments
# of equal length balance the chains. Every segment sits in the spine next
# to its tile, in the quarter of the spine's flops under the tile's column
# and the half of them on its side.
proc stitch_cluster_chains {} {
  set block [ord::get_db_block]
  set tiles [sorted_tiles]

  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  set total [llength $flops]
  if {$total < 32} {
    utl::error FLW 61 "only $total scan flops in the top"
  }

  # Each chain ends on the free flop nearest its scan_out port. Straight
  # from the tile's scan_out pin, and from a flop beside it, the path across
  # the die missed setup by 55.5 and 52.3 ps at placement (run "cluster,
  # 44 um spine").
  set end_flops {}
  for {set chain 0} {$chain < 16} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    if {$port eq "NULL"} {
      utl::error FLW 62 "no port scan_out\[$chain\]"
    }
    set port_box [$port getBBox]
    set nearest ""
    set distance 0
    foreach flop $flops {
      lassign [$flop getLocation] x y
      set d [expr {abs($x - [$port_box xMin]) + abs($y - [$port_box yMin])}]
      if {$nearest eq "" || $d < $distance} {
        set nearest $flop
        set distance $d
      }
    }
    dict set end_flops $chain $nearest
    set flops [lsearch -all -inline -not -exact $flops $nearest]
  }
  set total [llength $flops]
  set flops [sort_by_location $flops 0]

  for {set column 0} {$column < 4} {incr column} {
    set group [sort_by_location [lrange $flops [expr {$column * $total / 4}] [expr {($column + 1) * $total / 4 - 1}]] 1]
    set half [expr {[llength $group] / 2}]
    set sides [list [lrange $group 0 [expr {$half - 1}]] [lrange $group $half end]]

    foreach row {0 1} {
      set tile_index [expr {$column + 4 * $row}]
      set tile [lindex $tiles $tile_index]
      set side [sort_by_location [lindex $sides $row] 0]
      set split [expr {[llength $side] / 2}]
      set parts [list [lrange $side 0 [expr {$split - 1}]] [lrange $side $split end]]

      # the chain whose tile pin lies further west takes the west part
      set pins {}
      foreach pin_index {0 2} {
        set pin [$tile findITerm "scan_in\[$pin_index\]"]
        if {$pin eq "NULL"} {
          utl::error FLW 62 "[$tile getName] has no pin scan_in\[$pin_index\]"
        }
        lappend pins $pin
      }
      set pin_x [lmap pin $pins {lindex [$pin getAvgXY] 1}]
      set west_first [expr {[lindex $pin_x 0] <= [lindex $pin_x 1]}]

      foreach offset {0 1} {
        set chain [expr {2 * $tile_index + $offset}]
        set pin [lindex $pins $offset]
        set part [lindex $parts [expr {$west_first ? $offset : 1 - $offset}]]
        set order [stripe_order $part [lindex $pin_x $offset]]
        set end_flop [dict get $end_flops $chain]

        # The net from scan_in[c], buffered by placement where it is long,
        # now feeds the segment in place of the tile.
        set feed [$pin getNet]
        if {$feed eq "NULL" || ![buffered_from $feed "scan_in\[$chain\]"]} {
          utl::error FLW 63 "[$tile getName] [[$pin getMTerm] getName] is not fed from scan_in\[$chain\]"
        }
        $pin disconnect
        [[lindex $order 0] findITerm SI] connect $feed

        for {set index 1} {$index < [llength $order]} {incr index} {
          set previous [[lindex $order [expr {$index - 1}]] findITerm QN]
          if {[$previous getNet] eq "NULL"} {
            $previous connect [odb::dbNet_create $block scan_link_${chain}_$index]
          }
          [[lindex $order $index] findITerm SI] connect [$previous getNet]
        }

        set tail [[lindex $order end] findITerm QN]
        if {[$tail getNet] eq "NULL"} {
          $tail connect [odb::dbNet_create $block scan_tail_$chain]
        }
        $pin connect [$tail getNet]
        set out_pin [register_scan_end $chain $end_flop]
        puts "scan chain $chain: [llength $order] flops in the top, then [$tile getName] [[$pin getMTerm] getName],\
          [$tile getName] [[$out_pin getMTerm] getName] and [$end_flop getName] to scan_out\[$chain\]"
      }
    }
  }

  foreach flop $flops {
    if {[[$flop findITerm SI] getNet] eq "NULL"} {
      utl::error FLW 64 "[$flop getName] is in no chain"
    }
  }
}

# Scan enable tree. scan_en reaches the SE pin of every top flop and the
# tiles' scan_en pins, about 8,000 loads along the 500 um spine. Left to
# repair_design, the net became one chain of 103 buffers along its Steiner
# trunk in run "cluster, port corner" (7.66 ns at SS on global route
# parasitics against the 6.22 ns of its multicycle budget), where the run
# before got a tree of 12 stages from the same command. The tree is built
# here instead: the loads in columns of leaf_fanout by x, a BUFx4 for each
# column at its loads' centre, those in groups of branch_fanout under a
# BUFx8, and so on up to the input buffer. repair_design then sizes the
# stages and puts repeaters on the long upper nets.
proc build_scan_enable_tree {{leaf_fanout 48} {branch_fanout 8}} {
  set block [ord::get_db_block]
  set port [$block findBTerm scan_en]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    utl::error FLW 71 "no net on port scan_en"
  }
  # the net after the port's input buffer
  set net [$port getNet]
  set drivers [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
  if {[llength $drivers] != 1 || ![string match BUF* [[[lindex $drivers 0] getMaster] getName]]} {
    utl::error FLW 72 "scan_en does not meet one input buffer first"
  }
  set input_buffer [lindex $drivers 0]
  # The timing-driven global placer keeps the buffers of its own repair, so
  # the net arrives already buffered (23 loads on the root in the first
  # try); those buffers go first, and the tree is built on the SE pins.
  set buffers {}
  set nets [list [[$input_buffer findITerm Y] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers [$inst getName]
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  if {[llength $buffers]} {
    remove_buffers {*}$buffers
  }
  set root [[$input_buffer findITerm Y] getNet]

  set nodes [lmap iterm [$root getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set masters [list BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L]
  set level 0
  set fanout $leaf_fanout
  set counts {}
  while {[llength $nodes] > $fanout} {
    set master [[ord::get_db] findMaster [lindex $masters [expr {min($level, [llength $masters] - 1)}]]]
    set placed {}
    foreach iterm $nodes {
      lassign [$iterm getAvgXY] found x y
      lappend placed [list $x $y $iterm]
    }
    set placed [lsort -integer -index 0 $placed]
    set groups [expr {int(ceil(double([llength $placed]) / $fanout))}]
    set size [expr {int(ceil(double([llength $placed]) / $groups))}]
    set next {}
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $placed [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
      set sum_x 0
      set sum_y 0
      foreach member $members {
        lassign $member x y
        incr sum_x $x
        incr sum_y $y
      }
      set name scan_enable_${level}_$group
      set buffer [odb::dbInst_create $block $master $name]
      set branch [odb::dbNet_create $block ${name}_net]
      $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
      $buffer setPlacementStatus PLACED
      foreach member $members {
        set iterm [lindex $member 2]
        $iterm disconnect
        $iterm connect $branch
      }
      [$buffer findITerm Y] connect $branch
      [$buffer findITerm A] connect $root
      lappend next [$buffer findITerm A]
    }
    lappend counts $groups
    set nodes $next
    set fanout $branch_fanout
    incr level
  }
  puts "scan enable tree: [llength $buffers] buffers of the placer taken out, [llength [lmap iterm [$root getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]] loads on the root, buffers by level from the loads: $counts"
}
