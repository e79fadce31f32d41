# The tile's power grid, built on the open block. flow/grid.tcl calls it in
# the flow, and flow/ir_trial.tcl on a copy of a placed tile to try a grid
# against the static drop.
proc build_tile_grid {} {
global tile_grid
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name tile -voltage_domains CORE
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width $tile_grid(m5_width) -spacing $tile_grid(m5_spacing) \
    -pitch $tile_grid(m5_pitch) -offset $tile_grid(m5_offset) -nets {VDD VSS}
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}

# the SRAMs' M4 supply pins join the M5 straps that cross them
define_pdn_grid -name sram -macro -cells fakeram_256x64 -voltage_domains CORE \
    -halo [lrepeat 4 $tile_grid(sram_halo)]
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# Via rows and supply pins. pdngen can't build them, because no via rule of
# the kit fits a wide M5 strap under a single-track M6 strip and it drops
# M6 stripes that it can't connect. The rows are centred on reserved tracks,
# every via_row_pitch up and down from the middle row, and each strip is a
# pin of its net. Each crossing with an M5 strap of the same net gets two
# cuts of the kit's VIA56, 0.058 um apart (cut width and cut spacing).
set tech [ord::get_db_tech]
set m6 [$tech findLayer M6]
set via [$tech findVia VIA56]
set core [$block getCoreArea]
set track_pitch $tile_grid(m6_pitch)
set reserved_pitch [expr {$track_pitch * $tile_grid(reserved_every)}]
set middle_track [expr {round(($die_height / 2 - $tile_grid(m6_offset)) / $reserved_pitch)}]
set middle [expr {$tile_grid(m6_offset) + $middle_track * $reserved_pitch}]
if {abs($middle - $die_height / 2) > 0.0005} {
    fail "tile mid-height [expr {$die_height / 2}] is not on a reserved M6 track"
}
# Extra M5 strap pairs over each SRAM, between the pairs of the core grid
# (sram_m5_shifts: distances east of a core pair), each joined to the SRAM's
# M4 supply pins by the same V4 arrays that pdngen puts under the core
# straps. The SRAMs draw most of the tile's current through a few straps.
set extra_straps 0
if {[info exists tile_grid(sram_m5_shifts)] && [llength $tile_grid(sram_m5_shifts)]} {
    set via45 [$block findVia VIA45_1_2_58_58]
    if {$via45 eq "NULL"} {
        fail "pdngen made no VIA45_1_2_58_58 array to copy over the SRAMs"
    }
    set half_strap [expr {round($tile_grid(m5_width) * $dbu / 2)}]
    set pair_step [expr {$tile_grid(m5_width) + $tile_grid(m5_spacing)}]
    set m5 [$tech findLayer M5]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "BLOCK"} continue
        if {[$inst getOrient] ni {R0 MY}} {
            fail "SRAM [$inst getName] is [$inst getOrient]; the extra straps take R0 or MY"
        }
        set box [$inst getBBox]
        foreach net_name {VDD VSS} shift_net [list 0 $pair_step] {
            set net [$block findNet $net_name]
            set swire [lindex [$net getSWires] 0]
            set pins {}
            foreach mpin [[$master findMTerm $net_name] getMPins] {
                foreach geometry [$mpin getGeometry] {
                    if {[[$geometry getTechLayer] getName] eq "M4"} {
                        lappend pins [expr {[$box yMin] + ([$geometry yMin] + [$geometry yMax]) / 2}]
                    }
                }
            }
            foreach shift $tile_grid(sram_m5_shifts) {
                set first [expr {$tile_grid(m5_offset) + $shift + $shift_net}]
                for {set k [expr {int(ceil(([$box xMin] / double($dbu) - $first) / $tile_grid(m5_pitch)))}]} \
                    {1} {incr k} {
                    set x [expr {round(($first + $k * $tile_grid(m5_pitch)) * $dbu)}]
                    if {$x + $half_strap > [$box xMax] - 100} break
                    if {$x - $half_strap < [$box xMin] + 100} continue
                    odb::dbSBox_create $swire $m5 [expr {$x - $half_strap}] [$box yMin] \
                        [expr {$x + $half_strap}] [$box yMax] STRIPE
                    foreach y $pins {
                        odb::dbSBox_create $swire $via45 $x $y STRIPE
                    }
                    incr extra_straps
                }
            }
        }
    }
}
puts "extra M5 straps over the SRAMs: $extra_straps"

# Rail ends at the SRAM halos. The M1 and M2 rails stop at each SRAM's halo,
# so where the first core strap pair lies further than rail_end_gap from that
# end, the stub between is fed from one side through one via stack. In run
# "tile, clock fixes" a clock buffer on such a stub at the west halo read the
# tile's worst drop (3.72 mV on VSS against 2.8 mV). A strap pair at the
# first position of the 1.344 um grid of the extra straps that lies
# rail_end_inset past the rail end feeds each stub from both sides. Its vias
# copy the stack that pdngen built at a core strap (M2 to M5).
# The gap and inset stay out of flow/tile_grid.tcl, which the top reads too,
# since they change nothing that the top sees.
set tile_grid(rail_end_gap) 2.0
set tile_grid(rail_end_inset) 1.0
set rail_end_straps 0
if {[info exists tile_grid(rail_end_gap)]} {
    set sub_pitch [lindex $tile_grid(sram_m5_shifts) 0]
    set pair_step [expr {$tile_grid(m5_width) + $tile_grid(m5_spacing)}]
    set halo [expr {round($tile_grid(sram_halo) * $dbu)}]
    set core_box [$block getCoreArea]
    # the logic region's west and east rail ends and the span of the SRAM
    # columns beside them
    set west_end [$core_box xMin]
    set east_end [$core_box xMax]
    set column_bottom [$core_box yMax]
    set column_top [$core_box yMin]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "BLOCK"} continue
        set box [$inst getBBox]
        if {[$box xMin] <= [$core_box xMin]} {
            set west_end [expr {max($west_end, [$box xMax] + $halo)}]
        } elseif {[$box xMax] >= [$core_box xMax]} {
            set east_end [expr {min($east_end, [$box xMin] - $halo)}]
        } else {
            fail "SRAM [$inst getName] is not on a core edge; the rail-end straps take edge columns"
        }
        set column_bottom [expr {min($column_bottom, [$box yMin] - $halo)}]
        set column_top [expr {max($column_top, [$box yMax] + $halo)}]
    }
    set column_bottom [expr {max($column_bottom, [$core_box yMin])}]
    set column_top [expr {min($column_top, [$core_box yMax])}]
    # core strap centres of each net (full-height M5 straps only)
    set m5 [$tech findLayer M5]
    foreach net_name {VDD VSS} {
        set core_straps($net_name) {}
        foreach strap_wire [[$block findNet $net_name] getSWires] {
            foreach box [$strap_wire getWires] {
                if {![$box isVia] && [$box getTechLayer] eq $m5 && [$box yMax] - [$box yMin] > [$core_box dy] / 2} {
                    lappend core_straps($net_name) [expr {([$box xMin] + [$box xMax]) / 2}]
                }
            }
        }
        set core_straps($net_name) [lsort -integer $core_straps($net_name)]
    }
    set gap [expr {round($tile_grid(rail_end_gap) * $dbu)}]
    set inset [expr {$tile_grid(rail_end_inset) * $dbu}]
    set sub [expr {$sub_pitch * $dbu}]
    set origin [expr {$tile_grid(m5_offset) * $dbu}]
    set places {}
    # west end: the first core strap of either net east of it
    set west_first {}
    foreach x [lsort -integer [concat $core_straps(VDD) $core_straps(VSS)]] {
        if {$x > $west_end} { set west_first $x; break }
    }
    if {$west_first ne {} && $west_first - $west_end > $gap} {
        lappend places [expr {round($origin + ceil(($west_end + $inset - $origin) / $sub) * $sub)}]
    }
    set east_last {}
    foreach x [lsort -integer -decreasing [concat $core_straps(VDD) $core_straps(VSS)]] {
        if {$x < $east_end} { set east_last $x; break }
    }
    if {$east_last ne {} && $east_end - $east_last > $gap} {
        # the VSS strap of the pair must end rail_end_inset short of the end
        lappend places [expr {round($origin + floor(($east_end - $inset - $pair_step * $dbu - $origin) / $sub) * $sub)}]
    }
    set half_strap [expr {round($tile_grid(m5_width) * $dbu / 2)}]
    foreach x_vdd $places {
        foreach net_name {VDD VSS} shift [list 0 [expr {round($pair_step * $dbu)}]] {
            set x [expr {$x_vdd + $shift}]
            set net [$block findNet $net_name]
            set swire [lindex [$net getSWires] 0]
            # the via stack at one crossing of a core strap of this net and
            # its M2 rail: every box centred on that crossing
            set model_x [lindex $core_straps($net_name) [expr {[llength $core_straps($net_name)] / 2}]]
            set rails {}
            set stack {}
            foreach strap_wire [$net getSWires] {
                foreach box [$strap_wire getWires] {
                    if {[$box isVia]} continue
                    if {[[$box getTechLayer] getName] ne "M2"} continue
                    if {[$box xMin] > $x - $half_strap || [$box xMax] < $x + $half_strap} continue
                    set y [expr {([$box yMin] + [$box yMax]) / 2}]
                    if {$y < $column_bottom || $y > $column_top} continue
                    lappend rails $y
                }
            }
            if {![llength $rails]} {
                fail "no $net_name rail crosses the rail-end strap at [expr {$x / double($dbu)}] um"
            }
            set model_y [lindex $rails 0]
            set model_rail_found 0
            foreach strap_wire [$net getSWires] {
                foreach box [$strap_wire getWires] {
                    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
                    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
                    if {abs($cx - $model_x) > 2 || abs($cy - $model_y) > 2} continue
                    if {[$box isVia]} {
                        set stack_via [$box getBlockVia]
                        if {$stack_via eq "NULL"} { set stack_via [$box getTechVia] }
                        if {[string match via1* [$stack_via getName]]} continue
                        lassign [$box getViaXY] vx vy
                        lappend stack [list via $stack_via [expr {$vx - $model_x}] [expr {$vy - $model_y}]]
                    } else {
                        set layer [$box getTechLayer]
                        if {[$layer getName] ni {M3 M4}} continue
                        lappend stack [list wire $layer [expr {[$box xMin] - $model_x}] [expr {[$box yMin] - $model_y}] \
                            [expr {[$box xMax] - $model_x}] [expr {[$box yMax] - $model_y}]]
                    }
                }
            }
            set via_names [lmap item $stack {expr {[lindex $item 0] eq "via" ? [[lindex $item 1] getName] : "wire"}}]
            foreach needed {VIA23 VIA34 VIA45} {
                if {[lsearch -glob $via_names ${needed}*] < 0} {
                    fail "no $needed in the $net_name stack at the core strap [expr {$model_x / double($dbu)}] um"
                }
            }
            odb::dbSBox_create $swire $m5 [expr {$x - $half_strap}] $column_bottom \
                [expr {$x + $half_strap}] $column_top STRIPE
            foreach y $rails {
                foreach item $stack {
                    if {[lindex $item 0] eq "via"} {
                        lassign $item - stack_via dx dy
                        odb::dbSBox_create $swire $stack_via [expr {$x + $dx}] [expr {$y + $dy}] STRIPE
                    } else {
                        lassign $item - layer x1 y1 x2 y2
                        odb::dbSBox_create $swire $layer [expr {$x + $x1}] [expr {$y + $y1}] \
                            [expr {$x + $x2}] [expr {$y + $y2}] STRIPE
                    }
                }
            }
            incr rail_end_straps
            puts "rail-end $net_name strap at [expr {$x / double($dbu)}] um, [llength $rails] rails"
        }
    }
}

set row_pitch $tile_grid(via_row_pitch)
set half_width [expr {[$m6 getWidth] / 2}]
set rows 0
set cuts 0
for {set step [expr {-int(floor(($middle - 0.3) / $row_pitch))}]} \
    {$middle + $step * $row_pitch < [$core yMax] / double($dbu) - 0.3} {incr step} {
    set centre [expr {$middle + $step * $row_pitch}]
    if {$step % 2 == 0} {
        set net_name $tile_grid(middle_row_net)
    } else {
        set net_name [expr {$tile_grid(middle_row_net) eq "VDD" ? "VSS" : "VDD"}]
    }
    set net [$block findNet $net_name]
    set swire [lindex [$net getSWires] 0]
    set bterm [$block findBTerm $net_name]
    set straps {}
    foreach strap_wire [$net getSWires] {
        foreach box [$strap_wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
                lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
            }
        }
    }
    foreach track $tile_grid(via_row_tracks) {
        set y [expr {round(($centre + $track * $track_pitch) * $dbu)}]
        set y1 [expr {$y - $half_width}]
        set y2 [expr {$y + $half_width}]
        odb::dbSBox_create $swire $m6 [$core xMin] $y1 [$core xMax] $y2 STRIPE
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $m6 [$core xMin] $y1 [$core xMax] $y2
        $pin setPlacementStatus FIRM
        foreach strap $straps {
            lassign $strap x strap_bottom strap_top
            if {$y1 < $strap_bottom || $y2 > $strap_top} continue
            foreach offset {-29 29} {
                odb::dbSBox_create $swire $via [expr {$x + $offset}] $y STRIPE
                incr cuts
            }
        }
    }
    incr rows
}
puts "via rows: $rows, V5 cuts: $cuts"

# Block the cluster's M6 tracks over the whole tile. This comes after pdngen,
# which keeps its strips clear of any obstruction by more than the spacing
# that a wire on the next track needs.
set m6 [[ord::get_db_tech] findLayer M6]
set half_width [expr {[$m6 getWidth] / 2}]
set pitch_dbu [expr {round($tile_grid(m6_pitch) * $tile_grid(reserved_every) * $dbu)}]
set die [$block getDieArea]
set blocked 0
for {set y [expr {round($tile_grid(m6_offset) * $dbu)}]} {$y < [$die yMax]} {incr y $pitch_dbu} {
    odb::dbObstruction_create $block $m6 [$die xMin] [expr {$y - $half_width}] [$die xMax] [expr {$y + $half_width}]
    incr blocked
}
puts "blocked $blocked cluster M6 tracks"


}
