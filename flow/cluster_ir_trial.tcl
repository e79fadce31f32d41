# The project's own static-drop trial of the cluster grid, run while the grid
# is chosen (architecture plan, Power grid: strap widths and cut counts come
# from the project's own IR runs). It takes a cluster database with its grid
# (the pdn stage's, or a later one), gives each tile TILE_MW and every other
# instance the power of a sign-off power table if one is named, feeds each
# net at the points of the sign-off's supply sources, with the sheet and cut
# resistances that the sign-off IR run applies, and solves both rails. The
# verdict on the real layout stays with the sign-off run.
#   TRIAL_ODB     cluster database (default build/fge_cluster/pdn.odb)
#   TRIAL_POWER   instances.tsv of a sign-off power run (optional)
#   TILE_MW       each tile's power in mW (default 42.914, the tile's
#                 sign-off power at the workload)
#   TRIAL_MASTER_MEAN  1: instances missing from TRIAL_POWER take the mean
#                 power of their master's instances in it
#   TRIAL_OUT     folder for the voltage tables
#   TRIAL_CLUSTER_GRID, TRIAL_SOURCES  grid settings and supply points of a
#                 trial grid (make cluster-grid-trial)
source [expr {[info exists ::env(TRIAL_CLUSTER_GRID)] && $::env(TRIAL_CLUSTER_GRID) ne "" ? \
    $::env(TRIAL_CLUSTER_GRID) : "flow/cluster_grid.tcl"}]
source flow/ir_common.tcl
set_thread_count 4

proc fail {message} {
    puts "TRIAL FAILED: $message"
    exit 1
}
set odb [expr {[info exists ::env(TRIAL_ODB)] ? $::env(TRIAL_ODB) : "build/fge_cluster/pdn.odb"}]
read_db $odb
set tile_w [expr {([info exists ::env(TILE_MW)] ? $::env(TILE_MW) : 42.914) * 1e-3}]
set out $::env(TRIAL_OUT)
file mkdir $out
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

ir_set_resistances $tech
# Cells that the stages after the supply stage put in (the tree's buffers,
# the repairs' buffers) are tied to the supply nets only by the final
# stage's global_connect, and fill comes only there. On placement databases
# of r16 and r17, untied and unfilled and with r14's power table, the trial
# read 0.36 to 1.29 points
# under the sign-off; tied and filled, r17's global route database reads
# 2.14% and 2.34%, what the sign-off read on r17's final stage
# (runs/cluster-ir.rst, Trials on earlier stages). A database without fill
# is therefore filled as the final stage fills it, and every cell tied.
set filled 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        set filled 1
        break
    }
}
if {!$filled} {
    filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set watts [dict create]
if {[info exists ::env(TRIAL_POWER)] && $::env(TRIAL_POWER) ne ""} {
    set watts [ir_read_power $::env(TRIAL_POWER)]
}
set master_mean [expr {[info exists ::env(TRIAL_MASTER_MEAN)] && $::env(TRIAL_MASTER_MEAN) eq "1"}]
lassign [ir_set_power $block $watts [dict create fge_tile $tile_w] $master_mean] total found of_master
if {$master_mean} {
    set guessed 0
    dict for {master count} $of_master {
        if {[string match "* (mean)" $master]} {
            incr guessed $count
        }
    }
    puts "TRIAL $guessed instances at their master's mean power"
}
set tiles [expr {[dict exists $of_master fge_tile] ? [dict get $of_master fge_tile] : 0}]
if {$tiles != 8} {
    fail "$tiles tiles in $odb, not 8"
}
puts [format "TRIAL power %.2f mW on 8 tiles and %d other instances" [expr {$total * 1e3}] $found]

# sources: a box of the M9 strap width on each point of the generated table
set sources [dict create VDD {} VSS {}]
set net_name ""
# TRIAL_SOURCES, the supply points generated for a trial grid, else the
# project's own
set sources_file [expr {[info exists ::env(TRIAL_SOURCES)] && $::env(TRIAL_SOURCES) ne "" ? \
    $::env(TRIAL_SOURCES) : "flow/cluster_power_sources.toml"}]
foreach line [split [exec cat $sources_file] "\n"] {
    if {[regexp {^sources\.(\w+)} $line -> net_name]} {
        continue
    }
    if {[regexp {\["(M\d)",\s*([-\d.]+),\s*([-\d.]+)\]} $line -> layer x y]} {
        dict lappend sources $net_name [list $layer $x $y]
    }
}
set half [expr {round($m9_width / 2 * $dbu)}]
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
foreach name {VDD VSS} {
    if {![llength [dict get $sources $name]]} {
        fail "no sources of $name in $sources_file"
    }
    set net [$block findNet $name]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $name]
    }
    foreach pin [$bterm getBPins] { odb::dbBPin_destroy $pin }
    set pin [odb::dbBPin_create $bterm]
    foreach point [dict get $sources $name] {
        lassign $point layer x y
        set cx [expr {round($x * $dbu)}]
        set cy [expr {round($y * $dbu)}]
        odb::dbBox_create $pin [$tech findLayer $layer] [expr {$cx - $half}] [expr {$cy - $half}] \
            [expr {$cx + $half}] [expr {$cy + $half}]
    }
    $pin setPlacementStatus FIRM
    puts "TRIAL $name fed at [llength [dict get $sources $name]] points"
}
foreach name {VDD VSS} {
    analyze_power_grid -net $name -voltage_file $out/$name.voltage.csv
}
