# Shared by the project's own drop trials of the tile grid (flow/ir_trial.tcl)
# and of the cluster grid (flow/cluster_ir_trial.tcl).

# the sign-off IR run's sheet (ohm a square) and cut (ohm a cut) resistances
proc ir_set_resistances {tech} {
    foreach {layer ohms} {M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487
                          V4 11.8 M5 0.463 V5 11.8 M6 0.38 V6 8.2 M7 0.401 V7 8.2
                          M8 0.401 V8 6.3 M9 0.401} {
        [$tech findLayer $layer] setResistance $ohms
    }
}

# instance name to watts, from the instances.tsv of a sign-off power run
proc ir_read_power {path} {
    set watts [dict create]
    set table [open $path]
    gets $table header
    while {[gets $table line] >= 0} {
        set fields [split $line "\t"]
        dict set watts [string map {\\ {}} [lindex $fields 0]] [lindex $fields end]
    }
    close $table
    return $watts
}

# Gives every instance of a master in by_master that master's power, and every
# other instance in watts its own; returns the total in watts, the count of
# instances found in watts, and the count of each master's instances. With
# master_mean, an instance missing from watts takes the mean power of the
# instances of its master that are in it (a table of another layout, whose
# buffers have other names).
proc ir_set_power {block watts by_master {master_mean 0}} {
    set mean [dict create]
    if {$master_mean} {
        set sum [dict create]
        set count [dict create]
        foreach inst [$block getInsts] {
            set name [string map {\\ {}} [$inst getName]]
            set master [[$inst getMaster] getName]
            if {[dict exists $watts $name]} {
                dict set sum $master [expr {([dict exists $sum $master] ? [dict get $sum $master] : 0.0) \
                    + [dict get $watts $name]}]
                dict incr count $master
            }
        }
        dict for {master watts_sum} $sum {
            dict set mean $master [expr {$watts_sum / [dict get $count $master]}]
        }
    }
    set total 0.0
    set found 0
    set of_master [dict create]
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        set master [[$inst getMaster] getName]
        if {[dict exists $by_master $master]} {
            set power [dict get $by_master $master]
            dict incr of_master $master
        } elseif {[dict exists $watts $name]} {
            set power [dict get $watts $name]
            incr found
        } elseif {[dict exists $mean $master]} {
            set power [dict get $mean $master]
            dict incr of_master "$master (mean)"
        } else {
            continue
        }
        psm::set_inst_power $inst [sta::cmd_scene] $power
        set total [expr {$total + $power}]
    }
    return [list $total $found $of_master]
}
