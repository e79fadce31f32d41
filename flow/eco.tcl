source flow/common.tcl
set ::clock_tree_built 1
load_stage 9_final.odb

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
set_max_fanout 24 [current_design]

# Parasitics of the final stage. Extracting here would drop the router's
# patches from the routed database, and the first try, which did, saw its
# detailed route of 275 nets report 442,692 markers.
foreach corner {ss ff} {
    read_spef -corner $corner $out/9_final.spef
}
set stage_name eco_before
source flow/stage_report.tcl

# Pins and places of every net before the repair, to find the nets whose
# wires must go.
proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [$inst getName]/[[$iterm getMTerm] getName]:[[$inst getMaster] getName]:[$inst getLocation]
    }
    return [lsort $pins]
}
set before {}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set before [$net getName] [net_pins $net]
}

remove_fillers
set_routing_layers -signal M2-M6 -clock M4-M6
global_route -start_incremental

# Cells in place stay locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
repair_design
repair_timing -setup -max_passes 5
repair_timing -hold -hold_margin 10 -allow_setup_violations
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

set changed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr changed
}
puts "eco: $changed nets to route again"

global_route -end_incremental
detailed_route -output_drc $out/reports/eco_drc.rpt -verbose 1

source flow/finish.tcl
finish_layout

save_stage 10_eco.odb
write_def $out/10_eco.def
write_verilog $out/10_eco.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set stage_name eco
source flow/stage_report.tcl
