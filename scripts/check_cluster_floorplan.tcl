# usage: openroad -no_init -exit scripts/check_cluster_floorplan.tcl
# with CLUSTER_DB set to a cluster database from the floorplan on

source flow/tile_grid.tcl

if {![info exists ::env(CLUSTER_DB)] || ![file exists $::env(CLUSTER_DB)]} {
    puts "CHECK FAILED: no cluster database [expr {[info exists ::env(CLUSTER_DB)] ? $::env(CLUSTER_DB) : {}}]"
    exit 1
}
read_db $::env(CLUSTER_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failures {}
set channel_max 12.0

proc um {value} {
    global dbu
    return [format %.3f [expr {double($value) / $dbu}]]
}

set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fge_tile"} {
        lappend tiles $inst
    }
}
if {[llength $tiles] != 8} {
    puts "CHECK FAILED: [llength $tiles] instances of fge_tile, expected 8"
    exit 1
}

# two rows of four
set rows {}
foreach inst $tiles {
    dict lappend rows [[$inst getBBox] yMin] $inst
}
set row_bottoms [lsort -integer [dict keys $rows]]
if {[llength $row_bottoms] != 2} {
    puts "CHECK FAILED: tiles stand in [llength $row_bottoms] rows, expected 2"
    exit 1
}
lassign $row_bottoms south_y north_y
foreach {row y orientation} [list south $south_y R0 north $north_y MX] {
    set members [dict get $rows $y]
    if {[llength $members] != 4} {
        lappend failures "the $row row holds [llength $members] tiles"
    }
    foreach inst $members {
        if {[$inst getOrient] ne $orientation} {
            lappend failures "[$inst getName] in the $row row is [$inst getOrient], expected $orientation"
        }
    }
}
set south_top [[[lindex [dict get $rows $south_y] 0] getBBox] yMax]
set spine [expr {$north_y - $south_top}]
puts "rows at y [um $south_y] and [um $north_y] um, spine [um $spine] um"
if {$spine <= 0} {
    lappend failures "the rows overlap"
}

# every tile pin on the edge that faces the spine
foreach inst $tiles {
    set box [$inst getBBox]
    set facing [expr {[$box yMin] == $south_y ? [$box yMax] : [$box yMin]}]
    set pins 0
    set away 0
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        incr pins
        set pin_box [$iterm getBBox]
        if {[$pin_box yMin] > $facing || [$pin_box yMax] < $facing} {
            incr away
        }
    }
    if {$pins == 0} {
        lappend failures "[$inst getName] has no signal pins"
    }
    if {$away} {
        lappend failures "$away of $pins pins of [$inst getName] are off the edge that faces the spine"
    }
}

# channels within each row
set channels {}
foreach y $row_bottoms {
    set ordered [lsort -integer -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [dict get $rows $y]]
    for {set index 1} {$index < [llength $ordered]} {incr index} {
        set west [[lindex $ordered [expr {$index - 1}]] getBBox]
        set east [[lindex $ordered $index] getBBox]
        set channel [expr {[$east xMin] - [$west xMax]}]
        lappend channels [um $channel]
        if {$channel <= 0 || $channel > $channel_max * $dbu} {
            lappend failures "channel of [um $channel] um between [[lindex $ordered [expr {$index - 1}]] getName] and [[lindex $ordered $index] getName]"
        }
    }
}
puts "channels: [join $channels {, }] um (at most $channel_max)"

# The tile's first reserved track is track 0 of the tile in R0 and the
# mirrored one from the top edge in MX, and both must be reserved tracks of
# the cluster. The tile height keeps the rest on the grid.
set pitch [expr {round($tile_grid(m6_pitch) * $dbu)}]
set offset [expr {round($tile_grid(m6_offset) * $dbu)}]
set reserved_pitch [expr {$pitch * $tile_grid(reserved_every)}]
set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M6]]
if {$grid ne "NULL"} {
    lassign [$grid getGridPatternY 0] track_origin track_count track_step
    if {$track_step != $pitch || ($track_origin - [$die yMin] - $offset) % $pitch != 0} {
        lappend failures "the cluster's M6 tracks start at [um $track_origin] um with pitch [um $track_step] um"
    }
}
foreach inst $tiles {
    set box [$inst getBBox]
    set height [expr {[$box yMax] - [$box yMin]}]
    if {($height - 2 * $offset) % (2 * $reserved_pitch) != 0} {
        lappend failures "[$inst getName] is [um $height] um tall, so mirroring moves its reserved tracks"
    }
    set first [expr {[$inst getOrient] eq "MX" ? [$box yMax] - $offset : [$box yMin] + $offset}]
    if {($first - [$die yMin] - $offset) % $reserved_pitch != 0} {
        lappend failures "reserved M6 tracks of [$inst getName] ([$inst getOrient]) are off the cluster's"
    }
}
puts "tiles checked on the reserved M6 grid: [llength $tiles]"

if {[llength $failures]} {
    foreach failure $failures {
        puts "CHECK FAILED: $failure"
    }
    exit 1
}
puts "cluster floorplan check passed"
