# Writes spoiled copies of the latest databases, for the tests that the
# project's checks reject them. SPOIL picks the fault.
set spoil $::env(SPOIL)
read_db $::env(DATABASE)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

if {$spoil eq "tile_rows"} {
    # a north tile turned upright, and a south tile 3 um further east
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "fge_tile"} continue
        regexp {\[(\d+)\\?\]} [$inst getName] -> index
        if {$index == 5} {
            set box [$inst getBBox]
            set low [list [$box xMin] [$box yMin]]
            $inst setPlacementStatus PLACED
            $inst setOrient R0
            $inst setLocation {*}$low
        }
        if {$index == 2} {
            $inst setPlacementStatus PLACED
            lassign [$inst getLocation] x y
            $inst setLocation [expr {$x + 3 * $dbu}] $y
        }
    }
} elseif {$spoil eq "m6_wire"} {
    # one signal net routed along reserved track 3
    source flow/tile_grid.tcl
    set die [$block getDieArea]
    set y [expr {[$die yMin] + round(($tile_grid(m6_offset) + 3 * $tile_grid(m6_pitch)) * $dbu)}]
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] > 1} break
    }
    # on a routed database the net's own wire goes first
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set wire [odb::dbWire_create $net]
    set encoder [odb::new_dbWireEncoder]
    $encoder begin $wire
    $encoder newPath [[$db getTech] findLayer M6] ROUTED
    $encoder addPoint [expr {[$die xMin] + 10 * $dbu}] $y
    $encoder addPoint [expr {[$die xMin] + 20 * $dbu}] $y
    $encoder end
    puts "wire of [$net getName] on M6 at y [expr {double($y) / $dbu}]"
} elseif {$spoil eq "slvt"} {
    # every third cell swapped for its SLVT twin
    read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    set count 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![string match *_ASAP7_75t_L $name] || [[$inst getMaster] getType] ne "CORE"} continue
        if {[incr count] % 3} continue
        set twin [$db findMaster [string range $name 0 end-1]SL]
        if {$twin ne "NULL"} {
            $inst swapMaster $twin
        }
    }
} else {
    puts "CHECK FAILED: unknown spoil $spoil"
    exit 1
}
write_db $::env(SPOILED_DB)
