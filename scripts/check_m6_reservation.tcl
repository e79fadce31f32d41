# usage: openroad -no_init -exit scripts/check_m6_reservation.tcl
# LEVEL tile: TILE_DB (routed tile) and TILE_LEF (its abstract)
# LEVEL cluster: CLUSTER_DB (routed cluster) and TILE_LEF

source flow/tile_grid.tcl
set failures {}
set level $::env(LEVEL)

proc check_failed {message} {
    puts "CHECK FAILED: $message"
    exit 1
}

proc require_file {name} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        check_failed "no file for $name ([expr {[info exists ::env($name)] ? $::env($name) : {unset}}])"
    }
    return $::env($name)
}

# Every shape of a wire, via boxes split by layer, as {layer xmin ymin xmax ymax}.
proc wire_shapes {wire} {
    set shapes {}
    set paths [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
                lassign [$shape getViaXY] x y
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                foreach box [$via getBoxes] {
                    lappend shapes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                }
            } else {
                lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    odb::delete_dbWirePathItr $paths
    return $shapes
}

# A shape blocks a track when a minimum-width wire on it would be closer
# than the minimum spacing.
proc blocked_track {ymin ymax origin} {
    global tile_grid m6_keepout dbu
    set pitch [expr {round($tile_grid(m6_pitch) * $dbu)}]
    set offset [expr {$origin + round($tile_grid(m6_offset) * $dbu)}]
    set first [expr {int(ceil(double($ymin - $m6_keepout - $offset) / $pitch))}]
    for {set track $first} {$offset + $track * $pitch < $ymax + $m6_keepout} {incr track} {
        set y [expr {$offset + $track * $pitch}]
        if {$y > $ymin - $m6_keepout && $y < $ymax + $m6_keepout && $track % $tile_grid(reserved_every) == 0} {
            return $track
        }
    }
    return ""
}

proc setup_layers {} {
    global dbu m6_keepout
    set tech [[ord::get_db] getTech]
    set dbu [$tech getDbUnitsPerMicron]
    set m6 [$tech findLayer M6]
    set m6_keepout [expr {[$m6 getWidth] / 2 + [$m6 getSpacing]}]
}

if {$level eq "tile"} {
    set database [require_file TILE_DB]
    set abstract [require_file TILE_LEF]
    read_db $database
    setup_layers
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set origin [$die yMin]

    # routed signal wires
    set routed 0
    set signal_hits 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        incr routed
        foreach shape [wire_shapes $wire] {
            lassign $shape layer xmin ymin xmax ymax
            if {$layer ne "M6"} continue
            set track [blocked_track $ymin $ymax $origin]
            if {$track ne ""} {
                incr signal_hits
                if {$signal_hits <= 10} {
                    lappend failures "net [$net getName] has an M6 shape at y [expr {double($ymin) / $dbu}] on reserved track $track"
                }
            }
        }
    }

    # supply pads
    set supply_shapes 0
    set supply_hits 0
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} continue
                incr supply_shapes
                if {[blocked_track [$box yMin] [$box yMax] $origin] ne ""} {
                    incr supply_hits
                }
            }
        }
    }
    puts "tile routed nets: $routed"
    puts "tile signal shapes on reserved M6 tracks: $signal_hits"
    puts "tile supply shapes on M6: $supply_shapes, on reserved tracks: $supply_hits"
    if {$routed == 0} {
        lappend failures "no routed signal wires in $database, so the tile is not routed yet"
    }
    if {$signal_hits > 10} {
        lappend failures "[expr {$signal_hits - 10}] more signal shapes on reserved tracks"
    }
    if {$supply_hits} {
        lappend failures "$supply_hits supply shapes on reserved M6 tracks"
    }

    # the abstract as a library master, with the tile at the origin
    set stream [open $abstract]
    set text [read $stream]
    close $stream
    if {![regexp {MACRO\s+fge_tile\M} $text]} {
        check_failed "$abstract has no MACRO fge_tile"
    }
    read_lef -library $abstract
    set master [[ord::get_db] findMaster fge_tile]
    if {$master eq "NULL"} {
        check_failed "fge_tile not read from $abstract"
    }
    set abstract_hits 0
    set abstract_m6 0
    foreach box [$master getObstructions] {
        if {[[$box getTechLayer] getName] ne "M6"} continue
        incr abstract_m6
        if {[blocked_track [$box yMin] [$box yMax] 0] ne ""} {
            incr abstract_hits
        }
    }
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne "M6"} continue
                incr abstract_m6
                if {[blocked_track [$box yMin] [$box yMax] 0] ne ""} {
                    incr abstract_hits
                    lappend failures "pin [$mterm getName] of the abstract covers a reserved M6 track"
                }
            }
        }
    }
    puts "abstract M6 shapes: $abstract_m6, on reserved tracks: $abstract_hits"
    if {$abstract_m6 == 0} {
        lappend failures "the abstract has no M6 shapes, so it blocks none of the tile's own tracks"
    }
    if {$abstract_hits} {
        lappend failures "$abstract_hits abstract shapes cover reserved M6 tracks"
    }
} elseif {$level eq "cluster"} {
    set database [require_file CLUSTER_DB]
    read_db $database
    setup_layers
    set block [ord::get_db_block]
    set tiles {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "fge_tile"} {
            lappend tiles [$inst getBBox]
        }
    }
    if {[llength $tiles] != 8} {
        check_failed "[llength $tiles] tiles in $database, expected 8"
    }

    # Over a tile, a top wire is on a reserved track or on one of the tile's.
    set routed 0
    set reserved 0
    set other 0
    set origin [[$block getDieArea] yMin]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        incr routed
        foreach shape [wire_shapes $wire] {
            lassign $shape layer xmin ymin xmax ymax
            if {$layer ne "M6"} continue
            foreach box $tiles {
                if {$xmax > [$box xMin] && $xmin < [$box xMax] && $ymax > [$box yMin] && $ymin < [$box yMax]} {
                    if {[blocked_track $ymin $ymax $origin] ne ""} {
                        incr reserved
                    } else {
                        incr other
                    }
                    break
                }
            }
        }
    }
    puts "cluster routed nets: $routed"
    puts "top M6 shapes over the tiles on reserved tracks: $reserved"
    puts "top M6 shapes over the tiles off reserved tracks: $other"
    if {$routed == 0} {
        lappend failures "no routed signal wires in $database, so the cluster is not routed yet"
    }
} else {
    check_failed "LEVEL must be tile or cluster"
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "CHECK FAILED: $failure"
    }
    exit 1
}
puts "M6 reservation check passed ($level)"
