# Buffers on the long nets of the worst paths, for the ECO stage of the top
# (flow/cluster_eco.tcl), timed on the parasitics that the caller has read.
#
# The third ECO round of run r18 left setup -64.1 ps (sign-off) on three
# paths from rst_n, all wire-bound: three OA211x2 in a row driving 67 to
# 83 um each (115 to 150 ps slew, up to 151 ps a stage) to grid_in_tready,
# and rst_n's repeater chain to the east end with stages of 71 to 100 ps
# over 94 to 110 um (runs/cluster-route.rst, Third ECO round of r18). On
# the extracted parasitics the resizer builds its buffer trees from the
# global router's routes and stopped with RSZ-0074 there, so the ECO's
# setup repair only sizes cells and swaps pins; the buffers are put here
# by insert_buffer.
#
# For the worst path of each endpoint under slack_max (ps, at corner ss), a
# driver that is not a buffer, with a load over far um away, gets a buffer
# (cell) beside it that drives all its loads; a buffer whose net is in
# detoured (names of nets that the router ran well over their half
# perimeter) and has a load over far um away gets a repeater at the middle
# towards its farthest load, which takes the loads beyond half that
# distance. Each net is buffered once. Repeaters on buffers' direct long
# nets were tried on eco3 and left out: on rst_n's chain they read 3.8 ps
# worse to 0.2 ps better one by one, and one on a 146 um net of BUFx16f
# wire12417 that the extraction read fast cost its path 19.4 ps (new nets
# on the placement estimate), while the one on net5274, routed 143.5 um
# for a half perimeter of 98.1 um, gained 25.2 ps. Returns the number of
# buffers put in.
proc worst_slack_to {pin_name} {
  set ends [find_timing_paths -path_delay max -to [get_pins $pin_name] -corner ss]
  if {[llength $ends] == 0} {
    return 1e30
  }
  return [[lindex $ends 0] slack]
}

proc worst_slack_from {pin_name} {
  set ends [find_timing_paths -path_delay max -from [get_pins $pin_name] -corner ss]
  if {[llength $ends] == 0} {
    return 1e30
  }
  return [[lindex $ends 0] slack]
}

# a pin's name as get_pins takes it as it stands
proc exact_pin_name {iterm} {
  string map {[ \[ ] \]} [format %s/%s [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
}

proc buffer_far_drivers {slack_max far cell {detoured {}}} {
  set block [ord::get_db_block]
  # the candidates first, as the paths go stale once the netlist changes
  set candidates {}
  set done [dict create]
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $slack_max -corner ss] {
    set endpoint [exact_pin_name [sta::sta_to_db_pin [$path_end pin]]]
    # the data path only: the path lists its pins from the endpoint back,
    # and past the startpoint a register's launch clock follows
    set pins [[$path_end path] pins]
    set start [lsearch -exact $pins [sta::get_property $path_end startpoint]]
    if {$start < 0} {
      utl::error FLW 61 "buffer_far_drivers: no startpoint on the path to $endpoint"
    }
    foreach pin [lrange $pins 0 $start] {
      if {[sta::pin_direction $pin] ne "output" || [$pin is_top_level_port]} continue
      set iterm [sta::sta_to_db_pin $pin]
      set net [$iterm getNet]
      if {$net eq "NULL" || [dict exists $done [$net getName]] || [$net getSigType] eq "CLOCK"} continue
      dict set done [$net getName] 1
      set is_buffer [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]
      if {$is_buffer && [lsearch -exact $detoured [$net getName]] < 0} continue
      lappend candidates [list $endpoint $iterm $is_buffer]
    }
  }

  set added 0
  foreach candidate $candidates {
    lassign $candidate endpoint driver is_buffer
    set net [$driver getNet]
    if {[llength [$net getBTerms]] > 0} continue
    set inst [$driver getInst]
    lassign [$inst getLocation] x0 y0
    set loads {}
    set far_dbu 0
    set far_place [list $x0 $y0]
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} continue
      lassign [[$load getInst] getLocation] x y
      set distance [expr {abs($x - $x0) + abs($y - $y0)}]
      lappend loads [list $load $distance]
      if {$distance > $far_dbu} {
        set far_dbu $distance
        set far_place [list $x $y]
      }
    }
    set far_um [expr {$far_dbu / 1000.0}]
    if {[llength $loads] == 0 || $far_um <= $far} continue
    if {$is_buffer} {
      lassign $far_place xf yf
      set place [list [microns [expr {($x0 + $xf) / 2}]] [microns [expr {($y0 + $yf) / 2}]]]
      set beyond {}
      foreach entry $loads {
        if {[lindex $entry 1] > $far_dbu / 2} {
          lappend beyond [lindex $entry 0]
        }
      }
      set loads $beyond
    } else {
      set place [list [microns $x0] [microns $y0]]
      set loads [lmap entry $loads {lindex $entry 0}]
    }
    set before [worst_slack_to $endpoint]
    set net_name [$net getName]
    insert_buffer -buffer_cell $cell -net $net_name -load_pins [get_pins [lmap load $loads {exact_pin_name $load}]] \
      -location $place -buffer_name eco_far_buffer -net_name eco_far_net
    set buffer [[[[lindex $loads 0] getNet] getFirstOutput] getInst]
    puts "eco: [$buffer getName] ($cell) on $net_name from [[$inst getMaster] getName] [$inst getName],\
      load [format %.1f $far_um] um away, $endpoint [sta::format_time $before 1] ->\
      [sta::format_time [worst_slack_to $endpoint] 1] ps"
    incr added
  }
  return $added
}

# Useful skew for registers that miss setup and have slack after them:
# buffers of cell between a register's clock pin and its clock net, one at
# a time (at most max_stages) while the register's own setup is under
# slack_max (ps) and the paths that it launches have slack_max and step_ps
# (a stage's delay at SS, or more) to spare. The hold repair that follows
# takes the hold that the later clock costs. On eco3 of run r18,
# rst_n reached force_out_tvalid and force_collector.skid_valid at the
# east end 42.9 to 45.7 ps late while their clock arrived 58 ps before
# the registers' mean (663.0 ps at SS), and the paths that they launch had
# 170.6 and 57.1 ps (runs/cluster-route.rst, Fourth ECO round of r18).
# Returns the number of buffers put in.
proc skew_late_registers {slack_max cell step_ps max_stages} {
  set block [ord::get_db_block]
  set limit [expr {$slack_max * 1e-12}]
  set registers {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 \
      -slack_max 0 -corner ss] {
    set iterm [sta::sta_to_db_pin [$path_end pin]]
    set inst [$iterm getInst]
    if {![[$inst getMaster] isSequential]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} continue
    lappend registers [list [exact_pin_name $iterm] [exact_pin_name $clock] $clock]
  }
  set added 0
  foreach register $registers {
    lassign $register data_pin clock_pin clock_iterm
    for {set stage 0} {$stage < $max_stages} {incr stage} {
      set incoming [worst_slack_to $data_pin]
      set outgoing [worst_slack_from $clock_pin]
      if {$incoming >= $limit || $outgoing < $limit + $step_ps * 1e-12} break
      lassign [[$clock_iterm getInst] getLocation] x y
      insert_buffer -buffer_cell $cell -net [[$clock_iterm getNet] getName] -load_pins [get_pins $clock_pin] \
        -location [list [microns $x] [microns $y]] -buffer_name eco_skew_buffer -net_name eco_skew_net
      [$clock_iterm getNet] setSigType CLOCK
      incr added
      puts "eco: clock buffer on $clock_pin: setup into it [sta::format_time $incoming 1] ps,\
        out of it [sta::format_time $outgoing 1] ps before"
    }
    puts "eco: $clock_pin: setup into it [sta::format_time [worst_slack_to $data_pin] 1] ps,\
      out of it [sta::format_time [worst_slack_from $clock_pin] 1] ps"
  }
  return $added
}
