# usage: openroad -no_init -exit scripts/check_level_figures.tcl
# LEVEL (tile or cluster), DATABASE, FIGURES (utilization, slvt, clock or a
# list), bounds UTILIZATION_MIN, UTILIZATION_MAX, SLVT_MAX, SKEW_MAX_PS,
# INSERTION_MAX_PS; SDC, TILE_LIB and SPEF for the clock figures

set platform $::env(FLOW_HOME)/platforms/asap7
set level $::env(LEVEL)
set figures $::env(FIGURES)
set failures {}

proc check_failed {message} {
    puts "CHECK FAILED: $message"
    exit 1
}

if {![info exists ::env(DATABASE)] || ![file exists $::env(DATABASE)]} {
    check_failed "no $level database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : {}}]"
}
set_thread_count 4
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "$level database $::env(DATABASE)"

# cell counts and areas; tiles and SRAMs are macros
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP} || [string match DECAP* [$master getName]]} {
        set cell_area [expr {$cell_area + ([$master getType] eq "CORE_SPACER" ? 0 : $area)}]
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}

if {"utilization" in $figures} {
    if {$level eq "tile"} {
        set core [$block getCoreArea]
        set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
        set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
        puts [format "tile utilization %.1f%% (cells and taps %.0f um2, macros %.0f um2, core %.0f um2)" \
            $utilization $cell_area $macro_area $core_area]
    } else {
        # the top's cells stand only in its rows, in the spine and the channels
        set row_area 0.0
        foreach row [$block getRows] {
            set box [$row getBBox]
            set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
        }
        if {$row_area == 0} {
            check_failed "the cluster has no rows"
        }
        set utilization [expr {100.0 * $cell_area / $row_area}]
        puts [format "cluster row utilization %.1f%% (cells and taps %.0f um2, rows %.0f um2)" \
            $utilization $cell_area $row_area]
    }
    if {$utilization < $::env(UTILIZATION_MIN) || $utilization > $::env(UTILIZATION_MAX)} {
        lappend failures [format "utilization %.1f%% outside %s%% to %s%%" $utilization \
            $::env(UTILIZATION_MIN) $::env(UTILIZATION_MAX)]
    }
}

if {"slvt" in $figures} {
    if {$cells == 0} {
        check_failed "no standard cells in $::env(DATABASE)"
    }
    set share [expr {100.0 * $slvt / $cells}]
    puts [format "$level SLVT share %.1f%% (%d of %d cells)" $share $slvt $cells]
    if {$share > $::env(SLVT_MAX)} {
        lappend failures [format "SLVT share %.1f%% over %s%%" $share $::env(SLVT_MAX)]
    }
}

if {"clock" in $figures} {
    # A clock port that still drives the registers directly has no tree.
    set clock_net [[$block findBTerm clk] getNet]
    set sinks [llength [$clock_net getITerms]]
    if {$sinks > 64} {
        check_failed "clk drives $sinks pins directly, so $::env(DATABASE) has no clock tree yet"
    }

    define_corners ss
    foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_{LVT,SLVT}_SS_nldm_*.lib* \
                     $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib*] {
        if {![string match *FAKE* $lib]} {
            read_liberty $lib
        }
    }
    read_liberty $platform/lib/NLDM/fakeram_256x64.lib
    if {$level eq "cluster"} {
        if {![file exists $::env(TILE_LIB)]} {
            check_failed "no tile timing view $::env(TILE_LIB)"
        }
        read_liberty $::env(TILE_LIB)
    }
    read_sdc $::env(SDC)

    # The clocks are propagated before any estimate, which leaves the wires
    # of ideal clock nets out.
    set_propagated_clock [all_clocks]
    if {[info exists ::env(SPEF)] && [file exists $::env(SPEF)]} {
        read_spef $::env(SPEF)
        puts "parasitics from $::env(SPEF)"
    } else {
        source $platform/setRC.tcl
        estimate_parasitics -placement
        puts "note: parasitics estimated from placement"
    }

    # Rising arrivals at the slow corner. The SRAM clocks are tapped early on
    # purpose and the tiles' clk pins early by the tile's own insertion, so
    # both are reported apart from the flops.
    set flops {}
    set srams {}
    foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock"] {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            check_failed "no clock arrival at [get_full_name $pin]"
        }
        set cell [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match fakeram* $cell]} {
            lappend srams $arrival
        } elseif {[string match SDF* $cell] || [string match DFF* $cell]} {
            lappend flops $arrival
        }
    }
    if {[llength $flops] == 0} {
        check_failed "no flop clock pins found"
    }
    set earliest [tcl::mathfunc::min {*}$flops]
    set latest [tcl::mathfunc::max {*}$flops]
    set mean [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}]
    set skew [expr {$latest - $earliest}]
    puts [format "$level clock insertion %.1f to %.1f ps, mean %.1f ps, over %d flops" $earliest $latest $mean [llength $flops]]
    puts [format "$level clock skew %.1f ps" $skew]
    if {[llength $srams]} {
        set sram_mean [expr {[tcl::mathop::+ {*}$srams] / [llength $srams]}]
        puts [format "SRAM clock pins %.1f ps from the flops' mean (%d pins)" [expr {$sram_mean - $mean}] [llength $srams]]
    }
    if {$level eq "cluster"} {
        foreach tile [get_cells -filter "ref_name == fge_tile" *] {
            set arrival [get_property [get_pins [get_full_name $tile]/clk] arrival_max_rise]
            puts [format "[get_full_name $tile] clk pin %.1f ps from the top flops' mean" [expr {$arrival - $mean}]]
        }
    }
    if {$skew > $::env(SKEW_MAX_PS)} {
        lappend failures [format "clock skew %.1f ps over %s ps" $skew $::env(SKEW_MAX_PS)]
    }
    if {$latest > $::env(INSERTION_MAX_PS)} {
        lappend failures [format "clock insertion %.1f ps over %s ps" $latest $::env(INSERTION_MAX_PS)]
    }
}

if {[llength $failures]} {
    foreach failure $failures {
        puts "CHECK FAILED: $failure"
    }
    exit 1
}
puts "$level figures passed: $figures"
