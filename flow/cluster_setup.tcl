set_thread_count 4

set platform $::env(PLATFORM_DIR)
set build $::env(CLUSTER_BUILD)
set lib_dir $platform/lib/NLDM
source $::env(TILE_GRID)

# LVT cells. The RVT buffers have no LEF and serve only as the port drivers
# that the SDC names. Stages from the clock tree on set cluster_corners to
# both corners before sourcing this file, the others take the slow one.
if {![info exists cluster_corners]} {
  set cluster_corners ss
}
if {[llength $cluster_corners] > 1} {
  define_corners {*}$cluster_corners
}
foreach corner $cluster_corners {
  set tag [string toupper $corner]
  set corner_option [expr {[llength $cluster_corners] > 1 ? [list -corner $corner] : {}}]
  foreach lib [list \
    asap7sc7p5t_AO_LVT_${tag}_nldm_211120.lib.gz \
    asap7sc7p5t_INVBUF_LVT_${tag}_nldm_220122.lib.gz \
    asap7sc7p5t_OA_LVT_${tag}_nldm_211120.lib.gz \
    asap7sc7p5t_SIMPLE_LVT_${tag}_nldm_211120.lib.gz \
    asap7sc7p5t_SEQ_LVT_${tag}_nldm_220123.lib \
    asap7sc7p5t_INVBUF_RVT_${tag}_nldm_220122.lib.gz] {
    read_liberty {*}$corner_option $lib_dir/$lib
  }
  set tile_lib [expr {$corner eq "ss" ? $::env(TILE_LIB) : $::env(TILE_LIB_[string toupper $corner])}]
  if {$tile_lib ne ""} {
    read_liberty {*}$corner_option $tile_lib
  } elseif {$::env(TILE_LIB) ne ""} {
    utl::error FLW 7 "no $tag Liberty view of fge_tile"
  }
}

proc use_cells {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDF* ICG* *_ASAP7_75t_R}
}

# A site of padding on each side of every cell in legalization. The global
# placer pads its cells the same way (cluster_place.tcl), but the legalizer
# did not, and the resizer's upsized and new cells packed the distributor's
# arithmetic and the collector's port logic to 100% of the rows in patches
# of a few microns, over the spine's M5 strap pairs, where the router left
# its last 376 markers on run "cluster, scan enable tree"
# (runs/cluster-route.rst, Packed patches). Every stage that legalizes
# calls this after reading its database.
proc pad_legalizer {} {
  set_placement_padding -global -left 1 -right 1
}

# Hold repair with the hold buffer HB4xp67 allowed. The resizer takes the
# buffer of the most hold delay per area, which is HB4xp67 once it may (a
# trial on run "cluster, wired tile views" put in no BUFx2). The other
# xp cells stay out; the hold buffer goes out of use again afterwards.
proc repair_hold_with_delay_cells {args} {
  unset_dont_use HB4xp67_ASAP7_75t_L
  set failed [catch {repair_timing -hold {*}$args} message]
  set_dont_use HB4xp67_ASAP7_75t_L
  if {$failed} {
    error $message
  }
}

# The SDC must match every object it names, so any STA warning while it is
# read stops the stage.
proc read_constraints {} {
  utl::teeStringBegin
  read_sdc $::env(CLUSTER_SDC)
  set log [utl::teeStringEnd]
  if {[regexp -line {^\[WARNING STA-.*$} $log line]} {
    utl::error FLW 1 "constraints: $line"
  }
}

# Without a Liberty view of the tile, outputs that only a tile drives are
# left untimed and listed. Every other finding of check_setup stops the stage.
proc check_constrained {} {
  utl::teeStringBegin
  check_setup -verbose
  set log [utl::teeStringEnd]
  set section ""
  set findings {}
  set untimed {}
  foreach line [split $log \n] {
    if {[regexp {^Warning: There (is|are) \d+ unconstrained endpoints?} $line]} {
      set section unconstrained
    } elseif {$section eq "unconstrained" && [regexp {^\s+(\S+)\s*$} $line -> endpoint]} {
      if {$::env(TILE_LIB) eq "" && [driven_by_tile $endpoint]} {
        lappend untimed $endpoint
      } else {
        lappend findings "unconstrained endpoint $endpoint"
      }
    } elseif {[string trim $line] ne ""} {
      set section ""
      lappend findings [string trim $line]
    }
  }
  if {[llength $findings]} {
    utl::error FLW 2 "check_setup: [join $findings {; }]"
  }
  if {[llength $untimed]} {
    utl::warn FLW 5 "[llength $untimed] outputs driven by tiles are untimed until the tile has a Liberty view"
  }
}

proc driven_by_tile {port} {
  set bterm [[ord::get_db_block] findBTerm $port]
  if {$bterm eq "NULL"} {
    return 0
  }
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] eq "fge_tile"} {
      return 1
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

proc tile_instances {} {
  set tiles {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "fge_tile"} {
      lappend tiles $inst
    }
  }
  if {[llength $tiles] != 8} {
    utl::error FLW 3 "expected 8 instances of fge_tile, found [llength $tiles]"
  }
  return $tiles
}

proc microns {dbu} {
  return [format %.3f [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]]
}

proc tile_index {inst} {
  if {![regexp {\[(\d+)\\?\]} [$inst getName] -> index] || $index > 7} {
    utl::error FLW 4 "cannot number tile instance [$inst getName]"
  }
  return $index
}

proc gcd {a b} {
  while {$b != 0} {
    lassign [list $b [expr {$a % $b}]] a b
  }
  return $a
}

proc lcm {a b} {
  return [expr {$a / [gcd $a $b] * $b}]
}

# Every tile lies inside the die, apart from the others, in its row's
# orientation, on the site and pin track grid, and with its M6 tracks on
# the cluster's M6 tracks.
proc check_tiles {} {
  global tile_grid
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set site [[lindex [$block getRows] 0] getSite]
  set x_grid [lcm [$site getWidth] [lcm [[$tech findLayer M3] getPitch] [[$tech findLayer M5] getPitch]]]
  set grid [$block findTrackGrid [$tech findLayer M6]]
  lassign [$grid getGridPatternY 0] track_origin track_count track_step
  set tile_offset [expr {round($tile_grid(m6_offset) * $dbu)}]
  set tiles [tile_instances]
  foreach inst $tiles {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      utl::error FLW 20 "$name is outside the die"
    }
    foreach other $tiles {
      set other_box [$other getBBox]
      if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
          && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        utl::error FLW 21 "$name overlaps [$other getName]"
      }
    }
    set orient [expr {[tile_index $inst] < 4 ? "R0" : "MX"}]
    if {[$inst getOrient] ne $orient} {
      utl::error FLW 22 "$name is [$inst getOrient], its row needs $orient"
    }
    if {[$box xMin] % $x_grid != 0} {
      utl::error FLW 23 "$name is off the site and pin track grid"
    }
    # the tile's first reserved track must be a reserved track of the cluster
    if {$orient eq "R0"} {
      set first [expr {[$box yMin] + $tile_offset}]
    } else {
      set first [expr {[$box yMax] - $tile_offset}]
    }
    if {$track_step != round($tile_grid(m6_pitch) * $dbu)
        || ($first - $track_origin) % ($track_step * $tile_grid(reserved_every)) != 0} {
      utl::error FLW 24 "reserved M6 tracks of $name are off the cluster's reserved tracks"
    }
    if {![$inst isFixed]} {
      utl::error FLW 25 "$name is not fixed"
    }
  }
}

proc sorted_tiles {} {
  return [lsort -command {apply {{a b} {expr {[tile_index $a] - [tile_index $b]}}}} [tile_instances]]
}

# pins within the spine, one micron clear of the tiles
proc spine_band {} {
  set tiles [sorted_tiles]
  set margin [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[[[lindex $tiles 0] getBBox] yMax] + $margin}] [expr {[[[lindex $tiles 4] getBBox] yMin] - $margin}]]
}

proc pin_side {name} {
  if {[string match force_out_* $name] || [string match scan_out* $name]} {
    return east
  }
  return west
}

# Streams from the charge-spread engine enter the spine on the west edge,
# and forces leave it on the east edge towards the integrator.
proc constrain_pins {} {
  lassign [spine_band] low high
  set sides {west {} east {}}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      dict lappend sides [pin_side [$bterm getName]] [$bterm getName]
    }
  }
  set_io_pin_constraint -pin_names [dict get $sides west] -region left:[microns $low]-[microns $high]
  set_io_pin_constraint -pin_names [dict get $sides east] -region right:[microns $low]-[microns $high]
}

proc check_pins {} {
  lassign [spine_band] low high
  set die [[ord::get_db_block] getDieArea]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$bterm getBBox]
    set edge [expr {[pin_side [$bterm getName]] eq "west" ? [$box xMin] == [$die xMin] : [$box xMax] == [$die xMax]}]
    set middle [expr {([$box yMin] + [$box yMax]) / 2}]
    if {!$edge || $middle < $low || $middle > $high} {
      utl::error FLW 6 "pin [$bterm getName] is not on the [pin_side [$bterm getName]] edge of the spine"
    }
  }
}

# Hold delay at the inputs. An input port's minimum delay (0 ps from the
# registers' mean clock arrival) meets registers whose clock comes up to
# 90 ps after that mean, and the resizer puts its hold buffer at the
# register's D pin, where it delays the other paths into that pin as well:
# on the tree stage of run r17, allowed to break setup, its 33 buffers took
# hold from -15.0 ps to +5.0 ps and setup from -34.5 ps to -130.5 ps; not
# allowed, it left rst_n to config_decoder at -14.6 ps, and the sign-off
# read -27.0 ps at FF. An input whose paths all keep setup slack to spare
# therefore gets its delay behind its port buffer, where it delays that
# input alone. Hold is read at FF and setup at SS; in up to four rounds,
# each input that starts a path with less than margin ps of hold slack, and
# whose paths keep more than setup_reserve ps of setup slack, gets one more
# hold buffer (HB4xp67). estimate brings the parasitics up to date after
# each round. Returns the number inserted.
proc port_hold_delays {margin setup_reserve estimate} {
  set block [ord::get_db_block]
  set inputs [dict create]
  foreach port [get_ports -quiet [all_inputs -no_clocks]] {
    set name [get_full_name $port]
    # behind the port buffer, or on the port's own net without one
    set net [[$block findBTerm $name] getNet]
    set loads [net_loads $net]
    if {[llength $loads] == 1} {
      set first [[lindex $loads 0] getInst]
      if {[regexp {^BUF} [[$first getMaster] getName]]} {
        foreach iterm [$first getITerms] {
          if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
          }
        }
      }
    }
    dict set inputs $name [list [get_ports $name] $net]
  }
  start_hold_delays $inputs $margin $setup_reserve $estimate port_hold
}

# Hold delay at the tiles' outputs. Every tile output is registered next to
# its pin and reaches one or two of the collector's or distributor's
# registers there, whose clock comes through the top's tree while the
# tile's comes through its own, so most of the 1,216 force data pins miss
# hold at FF with the early derate. The resizer put a buffer at each D pin,
# 436 of them among the 508 registers at tile 1's and tile 5's force pins,
# where the router left most of its markers (run "cluster, peak grid",
# runs/cluster-route.rst). One delay on the pin's net serves all its loads.
proc tile_output_hold_delays {margin setup_reserve estimate} {
  set outputs [dict create]
  foreach tile [sorted_tiles] {
    foreach iterm [$tile getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set name [string map {\\ {}} [$tile getName]/[[$iterm getMTerm] getName]]
      dict set outputs $name [list [get_pins $name] $net]
    }
  }
  start_hold_delays $outputs $margin $setup_reserve $estimate tile_hold
}

proc net_loads {net} {
  lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}
}

# starts: name to {timer object, net whose loads the delay takes}. A
# second round puts its buffer ahead of the first round's, on the same net.
proc start_hold_delays {starts margin setup_reserve estimate prefix} {
  set inserted 0
  unset_dont_use HB4xp67_ASAP7_75t_L
  for {set round 0} {$round < 4} {incr round} {
    # starts of paths under the margin, each path read before the next
    # search, which frees it
    set short {}
    foreach path_end [find_timing_paths -path_delay min -corner ff -slack_max $margin \
        -group_path_count 100000 -endpoint_path_count 1] {
      set start [get_full_name [get_property $path_end startpoint]]
      if {[dict exists $starts $start] && $start ni $short} {
        lappend short $start
      }
    }
    set delayed 0
    foreach name $short {
      lassign [dict get $starts $name] object net
      set setup_path [find_timing_paths -from $object -path_delay max -corner ss]
      if {![llength $setup_path] || [sta::time_sta_ui [[lindex $setup_path 0] slack]] < $setup_reserve} {
        continue
      }
      set loads [net_loads $net]
      set tag [regsub -all {[^A-Za-z0-9_]} $name _]
      lassign [[[lindex $loads 0] getInst] getLocation] x y
      insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L \
        -load_pins [lmap iterm $loads {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}] \
        -location [list [microns $x] [microns $y]] -buffer_name ${prefix}_$tag -net_name ${prefix}_$tag
      incr delayed
    }
    if {$delayed == 0} {
      break
    }
    incr inserted $delayed
    uplevel #0 $estimate
  }
  set_dont_use HB4xp67_ASAP7_75t_L
  return $inserted
}

# The tiles' Liberty views read paths across a tile's edge more kindly than
# flat timing of the same layout: on the final stage of run "cluster, peak
# grid" at SS, hold from the tiles' outputs read up to 10 ps better on the
# views (tiles[2].tile/scan_out[3] to force_collector.tail_data[590]: -1.3
# ps against -11.0 ps flat) and setup into their control inputs 20 to 31 ps
# better (rst_n, atom_valid, grid_valid; force_ready up to 38 ps), measured
# through each pin of tiles 0, 3, 4 and 7. Repairs therefore work
# to margins at the tiles' pins: the views' clock-to-output arcs take an
# early derate of 0.93 where the SDC gives 0.95 (8 ps of a 400 ps arc at
# SS, 5 ps at FF), and the views' setup checks 50 ps of uncertainty where
# the SDC gives 25. Reports time the SDC alone.
proc tile_view_margins {on} {
  set tile_cells [get_lib_cells */fge_tile]
  set clock_pins [get_pins -of_objects [get_cells -filter "ref_name == fge_tile" *] -filter "name == clk"]
  if {[llength $tile_cells] == 0 || [llength $clock_pins] != 8} {
    utl::error FLW 1 "tile view margins: [llength $tile_cells] tile views, [llength $clock_pins] tile clock pins"
  }
  set_timing_derate -early -cell_delay [expr {$on ? 0.93 : 0.95}] $tile_cells
  set_clock_uncertainty -setup [expr {$on ? 50 : 25}] $clock_pins
}

# Slew, capacitance and fanout repair with margins. The sign-off of run
# r17's final stage found 1,507 pins over the 320 ps slew limit at SS, the
# worst 512 ps. Of the 1,572 pins that the project's own slew report read
# on the same netlist and parasitics, 459 lay on ten nets of 70 to 121
# loads, each driven by a buffer of the placement stage's repair (the worst,
# 90 pins, by a BUFx10 over 34 um), which the placement estimate had read
# within the limit; most others lay on register outputs and inverters that
# drive nets 70 to 120 um long. The flow holds fanout to 24 (the sign-off's
# constraints set no fanout limit) and aims 20% under the slew and
# capacitance limits.
proc repair_design_margins {} {
  set_max_fanout 24 [current_design]
  repair_design -slew_margin 20 -cap_margin 20
}
