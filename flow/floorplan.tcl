source flow/common.tcl
source flow/tile_grid.tcl

read_verilog $out/synth.v
link_design $design
read_constraints $::env(SDC)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# macros by query
set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
        lappend srams $inst
    }
}
if {[llength $srams] != 8} {
    fail "expected 8 fakeram_256x64 instances, found [llength $srams]"
}
set sram_master [[lindex $srams 0] getMaster]
set sram_width [expr {[$sram_master getWidth] / double($dbu)}]
set sram_height [expr {[$sram_master getHeight] / double($dbu)}]

# Cell area as placed after the scan swap, each DFFHQN counted as its SDFH
# twin of the same drive.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
        set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
        set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    }
    set cell_area [expr {$cell_area + $area}]
}

# Outline. The rows start one row above the die edge, which keeps the lowest
# rail inside the die. The SRAM stacks start on the first multiple of 0.048 um
# above that, so their M4 pins lie on M4 tracks, and the rows hold the stacks
# and the north band. The width gives the target utilization counting
# macros, on a 0.432 um step (site width and M5 pitch). The die ends a little
# above the rows to keep the M6 track rule of tile_grid.tcl.
set row_height 0.27
set core_bottom $row_height
set stack_bottom [expr {0.048 * ceil($core_bottom / 0.048)}]
# Stacked SRAMs stand four M4 tracks apart. Abutted, the lowest pin of the
# upper one (rd_out[0]) lies one track above the lower one's top edge, and
# the router leaves an M4 spacing fault at each joint.
set stack_gap 0.192
set stack_height [expr {4 * $sram_height + 3 * $stack_gap}]
# The outline keeps the specification's aspect, so the band above the stacks
# grows with the logic beyond its 8 um minimum.
set core_area [expr {($cell_area + $macro_area) / $tile_grid(utilization)}]
set band [expr {max($tile_grid(band), sqrt($tile_grid(aspect) * $core_area) - $stack_height)}]
set rows [expr {int(ceil(($stack_height + $stack_bottom - $core_bottom + $band) / $row_height))}]
set core_top [expr {$core_bottom + $rows * $row_height}]
set core_height [expr {$core_top - $core_bottom}]
set core_width [expr {($cell_area + $macro_area) / $tile_grid(utilization) / $core_height}]
set core_width [expr {0.432 * ceil($core_width / 0.432)}]

set step_nm 192
set top_nm [expr {round($core_top * 1000)}]
set die_height_nm [expr {$top_nm + ((32 - $top_nm) % $step_nm + $step_nm) % $step_nm}]
while {$die_height_nm - $top_nm < 36 || (($die_height_nm - 32) / $step_nm) % 2} {
    incr die_height_nm $step_nm
}
set die_height [expr {$die_height_nm / 1000.0}]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $core_width $die_height] \
    -core_area [list 0 $core_bottom $core_width $core_top]
source $platform/openRoad/make_tracks.tcl

puts [format "outline %.3f x %.3f um, core %.3f x %.3f um, %d rows" \
    $core_width $die_height $core_width $core_height $rows]
puts [format "cell area %.1f um2, macro area %.1f um2, utilization %.1f%%" \
    $cell_area $macro_area [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# SRAM stacks. The bank index {z,y,x} is the generate index in the instance
# name. x parity picks the column and {z,y} the height, so the west and east
# SRAM of a bank pair sit side by side. West SRAMs are mirrored so that every
# pin edge faces the centre channel.
set placed {}
foreach inst $srams {
    set name [$inst getName]
    if {![regexp {\[(\d+)\]} $name -> bank] && ![regexp {(\d+)} $name -> bank]} {
        fail "no bank index in SRAM name $name"
    }
    if {$bank > 7 || [dict exists $placed $bank]} {
        fail "SRAM $name gives bank $bank twice or out of range"
    }
    dict set placed $bank $name
    set y [expr {$stack_bottom + ($bank >> 1) * ($sram_height + $stack_gap)}]
    if {$bank & 1} {
        place_macro -macro_name $name -location [list [expr {$core_width - $sram_width}] $y] -orientation R0
    } else {
        place_macro -macro_name $name -location [list 0 $y] -orientation MY
    }
    $inst setPlacementStatus FIRM
    puts "bank $bank: $name at [$inst getOrient] [$inst getBBox]"
}

# taps, with the rows cut around the SRAMs
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $tile_grid(sram_halo) -halo_width_y $tile_grid(sram_halo)

source flow/pins.tcl
source flow/scan_swap.tcl

repair_tie_fanout -separation 2 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]
repair_tie_fanout -separation 2 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]

save_stage 2_floorplan.odb
