source flow/common.tcl
set_thread_count 4
load_stage 5_place.odb
source flow/clock_arrival.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set reports $out/reports
file mkdir $reports

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
set_max_fanout 24 [current_design]

set trials {sibling_split ungated_delay branch_delay}
set trial [expr {[info exists ::env(CLOCK_TRIAL)] ? $::env(CLOCK_TRIAL) : ""}]
if {$trial ne "" && $trial ni $trials} {
    fail "unknown CLOCK_TRIAL $trial, expected one of $trials"
}
puts "clock trial [expr {$trial eq "" ? "none (flow/cts.tcl)" : $trial}], output in $out"

# The platform estimates clock wires at 51 ohm/um. The tree is routed on
# M5 and M6, so its estimate takes M5.
set_wire_rc -clock -layer M5

# SRAM clock pins off the tree
set sram_pins {}
set sram_root ""
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isClocked]} continue
        set net_name [[$iterm getNet] getName]
        if {$sram_root ne "" && $net_name ne $sram_root} {
            fail "SRAM clocks on $sram_root and $net_name"
        }
        set sram_root $net_name
        lappend sram_pins $iterm
        $iterm disconnect
    }
}
puts "[llength $sram_pins] SRAM clock pins taken off $sram_root"

# tree through the tile and column clock gates
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable -repair_clock_nets
report_cts -out_file $reports/cts_tree.rpt

# The builder clusters the gated branches by buffer load only, with no bound
# on their diameter: one leaf of column 7's gate spanned 66 um and had
# 68.7 ps of slew at TT in the routed tile (run "tile, routed"), over the
# clock slew limit of 60 ps. repair_clock_nets with a wire bound of 35 um
# buffered the trunks too and spread the flop insertion from 86 to 225 ps at
# SS. So a leaf of the tree whose register loads span more than 40 um is
# split in two halves along its longer side, each behind a buffer of its own
# at its centre. Its registers then come one buffer later than the others.
proc split_long_leaves {limit_um {sibling 0}} {
    set block [ord::get_db_block]
    set limit [expr {round($limit_um * [$block getDbUnitsPerMicron])}]
    set master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
    set split 0
    foreach net [$block getNets] {
        if {![string match clknet_* [$net getName]]} continue
        set driver ""
        set loads {}
        set leaf 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
                continue
            }
            if {![$iterm isClocked] || [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                set leaf 0
            }
            set box [[$iterm getInst] getBBox]
            lappend loads [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        if {$driver eq "" || !$leaf || [llength $loads] < 4} continue
        set xs [lmap load $loads {lindex $load 1}]
        set ys [lmap load $loads {lindex $load 2}]
        set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        if {max($dx, $dy) <= $limit} continue
        set axis [expr {$dx > $dy ? 1 : 2}]
        set sorted [lsort -integer -index $axis $loads]
        set half [expr {[llength $sorted] / 2}]
        set leaf_buffer [$driver getInst]
        if {$sibling && [string match BUF* [[$leaf_buffer getMaster] getName]]} {
            # Each half keeps the level of the leaf: the first stays on the
            # leaf buffer, moved to its centre, and the second gets a copy of
            # that buffer on the same parent net.
            set first [lrange $sorted 0 [expr {$half - 1}]]
            set second [lrange $sorted $half end]
            lassign [group_centre $first] x y
            $leaf_buffer setLocation $x $y
            set name clock_split_$split
            set leaf_net [odb::dbNet_create $block ${name}_net]
            $leaf_net setSigType CLOCK
            set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
            lassign [group_centre $second] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
            [$buffer findITerm Y] connect $leaf_net
            foreach load $second {
                set iterm [lindex $load 0]
                $iterm disconnect
                $iterm connect $leaf_net
            }
            incr split
            puts [format "split clock leaf %s beside its own buffer: %d registers over %.1f um" [$net getName] \
                [llength $loads] [expr {max($dx, $dy) / double([$block getDbUnitsPerMicron])}]]
            continue
        }
        foreach group [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
            set name clock_split_$split
            set leaf_net [odb::dbNet_create $block ${name}_net]
            $leaf_net setSigType CLOCK
            set buffer [odb::dbInst_create $block $master $name]
            set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
            set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $leaf_net
            foreach load $group {
                set iterm [lindex $load 0]
                $iterm disconnect
                $iterm connect $leaf_net
            }
            incr split
        }
        puts [format "split clock leaf %s: %d registers over %.1f um" [$net getName] [llength $loads] \
            [expr {max($dx, $dy) / double([$block getDbUnitsPerMicron])}]]
    }
    puts "$split leaf buffers added"
}
proc group_centre {group} {
    set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
    return [list $x $y]
}
split_long_leaves 40 [expr {$trial ne ""}]

# Branch delays. The builder balances the ungated branch against the gated
# ones on its own delay estimate, and at SS the ungated registers came 23 ps
# ahead of the tile gate's at sign-off (run "tile, peak grid"). A branch is
# the subtree below the first buffer under a clock gate or under the root.
# The branch that holds the earliest register gets one more buffer ahead of
# that first buffer, as long as the latest register does not move.
proc register_clocks {} {
    set pins {}
    foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "is_clock==1"] {
        if {[string match fakeram* [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]]} continue
        lappend pins $pin
    }
    return $pins
}

proc branch_head {pin} {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set head ""
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return [list ungated $head]
        }
        if {[string match ICG* [[$driver getMaster] getName]]} {
            return [list [$driver getName] $head]
        }
        set head $driver
        set net [[$driver findITerm A] getNet]
    }
}

proc delay_branch {head master} {
    set block [ord::get_db_block]
    set name branch_delay_[incr ::branch_buffers]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set location [$head getLocation]
    $buffer setLocation [lindex $location 0] [lindex $location 1]
    $buffer setPlacementStatus PLACED
    set input [$head findITerm A]
    set old [$input getNet]
    $input disconnect
    $input connect $net
    [$buffer findITerm A] connect $old
    [$buffer findITerm Y] connect $net
    return [list $head $buffer $net $old]
}

proc undo_delay {record} {
    lassign $record head buffer net old
    [$buffer findITerm A] disconnect
    [$buffer findITerm Y] disconnect
    [$head findITerm A] disconnect
    [$head findITerm A] connect $old
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
}

proc clock_times {pins} {
    estimate_parasitics -placement
    return [lmap pin $pins {pin_arrival $pin ss}]
}

proc branch_range {times members} {
    set branch_times [lmap index $members {lindex $times $index}]
    return [list [tcl::mathfunc::min {*}$branch_times] [tcl::mathfunc::max {*}$branch_times]]
}

proc balance_branches {label only_ungated} {
    set kept_buffers 0
    set pins [register_clocks]
    set branches {}
    set index 0
    foreach pin $pins {
        lassign [branch_head $pin] gate head
        set pin_branch($index) ""
        if {$head ne ""} {
            dict lappend branches [$head getName] $index
            set pin_branch($index) [list $gate $head]
        }
        incr index
    }
    set times [clock_times $pins]
    set latest [tcl::mathfunc::max {*}$times]
    puts [format "$label: register clocks at SS before branch delays: %.1f to %.1f ps, spread %.1f ps, %d branches" \
        [tcl::mathfunc::min {*}$times] $latest [expr {$latest - [tcl::mathfunc::min {*}$times]}] [dict size $branches]]
    for {set step 0} {$step < 24} {incr step} {
        set earliest [tcl::mathfunc::min {*}$times]
        set first [lsearch -exact -real $times $earliest]
        lassign $pin_branch($first) gate head
        if {$head eq "" || ($only_ungated && $gate ne "ungated")} {
            puts "the earliest register [get_full_name [lindex $pins $first]] ([expr {$head eq "" ? "no buffer below its gate" : $gate}]) has no branch to delay"
            break
        }
        set name [$head getName]
        set members [dict get $branches $name]
        lassign [branch_range $times $members] branch_min branch_max
        set kept 0
        foreach master {BUFx12_ASAP7_75t_L BUFx4_ASAP7_75t_L} {
            set record [delay_branch $head $master]
            set new_times [clock_times $pins]
            lassign [branch_range $new_times $members] new_min new_max
            if {[tcl::mathfunc::max {*}$new_times] <= $latest + 0.5 && $new_min > $branch_min + 1.0} {
                set times $new_times
                set kept 1
                incr kept_buffers
                puts [format "%s ahead of %s (%s): branch %.1f to %.1f ps, all %.1f to %.1f ps" $master $name $gate \
                    $new_min $new_max [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
                break
            }
            undo_delay $record
        }
        if {!$kept} {
            puts [format "branch of %s (%s, %.1f to %.1f ps) takes no further buffer" $name $gate $branch_min $branch_max]
            break
        }
    }
    set times [clock_times $pins]
    puts [format "$label: %d branch delay buffers, register clocks at SS %.1f to %.1f ps, spread %.1f ps" $kept_buffers \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
        [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
}

if {$trial in {ungated_delay branch_delay}} {
    set ::branch_buffers 0
    set_propagated_clock [all_clocks]
    balance_branches "after the tree" [expr {$trial eq "ungated_delay"}]
}

# The SRAM clock runs from a tap ahead of the flop leaves through a buffer
# at the centre, one on each SRAM column and one beside each SRAM clock
# pin. A single buffer for the four pins of a column gave them 150 to
# 215 ps of slew at SS. The tree is built with its input on the root
# first, to measure its own delay.
proc add_clock_buffer {name master input output x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $inst
}
proc add_clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

# Each buffer beside an SRAM clock pin stands on the first M5 strap pair
# past the halo. Two um from the pin it sat at the end of a rail segment
# four um from the nearest strap, and sign-off read 3.5 mV of drop there
# (run "tile, new grid"), over the tile's share.
source flow/tile_grid.tcl
proc beside_strap {x direction} {
    global tile_grid dbu
    set past [expr {$x / double($dbu) + $direction * ($tile_grid(sram_halo) + 0.5)}]
    set step [expr {($past - $tile_grid(m5_offset)) / $tile_grid(m5_pitch)}]
    set strap [expr {$tile_grid(m5_offset) + $tile_grid(m5_pitch) * ($direction > 0 ? ceil($step) : floor($step))}]
    return [expr {round(($strap - 0.5) * $dbu)}]
}

set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set sides {west {} east {}}
foreach iterm $sram_pins {
    set box [$iterm getBBox]
    set side [expr {[$box xMin] < $centre_x ? "west" : "east"}]
    dict lappend sides $side $iterm
}

set sram_clock [add_clock_net sram_clock]
set offset [expr {2 * $dbu}]
set heights {}
dict for {side iterms} $sides {
    if {![llength $iterms]} continue
    set column [add_clock_net sram_clock_$side]
    set direction [expr {$side eq "west" ? 1 : -1}]
    set xs {}
    set ys {}
    set index 0
    foreach iterm $iterms {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set net [add_clock_net sram_clock_$side$index]
        $iterm connect $net
        add_clock_buffer sram_clock_$side$index BUFx8_ASAP7_75t_L $column $net [beside_strap $x $direction] $y
        lappend xs $x
        lappend ys $y
        incr index
    }
    add_clock_buffer sram_clock_$side BUFx12_ASAP7_75t_L $sram_clock $column \
        [expr {[mean $xs] + 3 * $direction * $offset}] [mean $ys]
    lappend heights {*}$ys
}
set centre [add_clock_buffer sram_clock_centre BUFx12_ASAP7_75t_L [$block findNet $sram_root] $sram_clock \
    $centre_x [mean $heights]]

estimate_parasitics -placement
set_propagated_clock [all_clocks]

# The SRAM inputs need 50 ps of hold against about 28 ps of flop clock to
# output at FF, so the SRAM clock pins run that much ahead of the mean flop
# leaf there. The tap is the net of the ungated tree nearest that time.
set scene ff
set early 50.0
set sram_clocks [get_pins -of_objects [get_cells * -filter "ref_name==fakeram_256x64"] -filter "is_clock==1"]
set leaf_mean [mean [leaf_arrivals $scene]]
set own_delay [expr {[mean [lmap pin $sram_clocks {pin_arrival $pin $scene}]] - [pin_arrival [get_pins sram_clock_centre/A] $scene]}]
set target [expr {$leaf_mean - $early - $own_delay}]

set candidates {}
set queue [list [$block findNet $sram_root]]
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction==output"]
    set time [expr {$driver eq "" ? 0.0 : [pin_arrival $driver $scene]}]
    lappend candidates [list [expr {abs($time - $target)}] [$net getName] $time]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && ![string match sram_clock* [$output getName]]} {
            lappend queue $output
        }
    }
}
lassign [lindex [lsort -real -index 0 $candidates] 0] miss tap tap_time
[$centre findITerm A] disconnect
[$centre findITerm A] connect [$block findNet $tap]
puts [format "SRAM clock tap %s at %.1f ps (%s), target %.1f ps, own delay %.1f ps, flop leaf mean %.1f ps" \
    $tap $tap_time $scene $target $own_delay $leaf_mean]

detailed_placement
estimate_parasitics -placement

# Port budgets follow the tree from here, so the SDC is read again with
# the tree marked as built.
set ::clock_tree_built 1
read_constraints $::env(SDC)

# Repair at both corners. With no margins, sign-off of run "tile, new grid"
# read 323 ps of slew on 23 pins against 320 ps, and -19.8 ps of setup on
# six reset paths that the flow's own extraction put above 100 ps.
repair_design -slew_margin 20
repair_timing -setup -setup_margin 20 -max_passes 5

# The SRAM clock tap and repair load the trunks again, so the branches are
# balanced a second time before hold repair.
if {$trial eq "branch_delay"} {
    balance_branches "after repair" 0
    detailed_placement
}
# Port registers whose clock comes more than 30 ps before the mean leaf at
# SS get a buffer in front of their clock pin, ahead of hold repair. In run
# "tile, new grid" grid_pin_data[45] stood 48.5 ps early at sign-off,
# against 44.4 ps. A port register is one that a port reaches, or that
# reaches a port, through buffers and inverters only.
proc port_registers {} {
    set registers {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} continue
        set queue [list [$bterm getNet]]
        while {[llength $queue]} {
            set net [lindex $queue 0]
            set queue [lrange $queue 1 end]
            if {$net eq "NULL"} continue
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set buffer [regexp {^(BUF|INV|HB)} $master]
                if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]} {
                    if {$buffer} {
                        lappend queue [[$inst findITerm Y] getNet]
                    } elseif {[regexp {^(SDF|DFF)} $master] && [[$iterm getMTerm] getName] eq "D"} {
                        dict set registers [$inst getName] 1
                    }
                } elseif {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
                    if {$buffer} {
                        lappend queue [[$inst findITerm A] getNet]
                    } elseif {[regexp {^(SDF|DFF)} $master]} {
                        dict set registers [$inst getName] 1
                    }
                }
            }
        }
    }
    return [dict keys $registers]
}
estimate_parasitics -placement
set port_names [port_registers]
set leaf_mean [mean [leaf_arrivals ss]]
set delayed 0
foreach name $port_names {
    set clock_pin [get_pins -of_objects [get_cells $name] -filter "is_clock==1"]
    if {[llength $clock_pin] != 1} continue
    if {[pin_arrival $clock_pin ss] < $leaf_mean - 30.0} {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $clock_pin \
            -buffer_name port_skew_$delayed -net_name port_skew_net_$delayed
        incr delayed
    }
}
puts [format "%d of %d port registers delayed by a clock buffer (mean leaf %.1f ps at SS)" \
    $delayed [llength $port_names] $leaf_mean]
estimate_parasitics -placement

# Flat timing of the cluster reads hold inside a block a few ps worse than
# the block alone, and the routed tile lost up to 3.2 ps of the margin of
# 10 ps at FF, so the margin is 15 ps.
repair_timing -hold -hold_margin 15 -allow_setup_violations

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

save_stage 6_cts.odb

# tree figures
estimate_parasitics -placement
set summary [open $reports/cts_clock.rpt w]
foreach scene {ss ff} {
    set leaves [leaf_arrivals $scene]
    set srams [lmap pin $sram_clocks {pin_arrival $pin $scene}]
    puts $summary [format "%s flop leaves  %d  insertion min %.1f mean %.1f max %.1f ps, spread %.1f ps" $scene \
        [llength $leaves] [tcl::mathfunc::min {*}$leaves] [mean $leaves] [tcl::mathfunc::max {*}$leaves] \
        [expr {[tcl::mathfunc::max {*}$leaves] - [tcl::mathfunc::min {*}$leaves]}]]
    puts $summary [format "%s SRAM clocks  %d  min %.1f mean %.1f max %.1f ps, %.1f ps ahead of the flop mean" $scene \
        [llength $srams] [tcl::mathfunc::min {*}$srams] [mean $srams] [tcl::mathfunc::max {*}$srams] \
        [expr {[mean $leaves] - [mean $srams]}]]
}
close $summary
puts [read [open $reports/cts_clock.rpt]]
report_clock_skew -setup -scenes ss > $reports/cts_skew.rpt
report_clock_skew -hold -scenes ff >> $reports/cts_skew.rpt
report_clock_latency -scenes ss > $reports/cts_latency.rpt
report_clock_latency -scenes ff >> $reports/cts_latency.rpt

set stage_name cts
source flow/stage_report.tcl
