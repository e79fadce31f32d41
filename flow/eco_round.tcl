# One ECO round on a routed database, shared by the tile (flow/eco.tcl) and
# the top (flow/cluster_eco.tcl). The caller has read the database, the
# constraints and the final stage's parasitics for each corner, and set the
# routing layers. eco_round runs the repairs that it is given with the
# placed cells locked but the resized ones, so that only new and resized
# cells move, then takes the wires off every net whose pins changed or
# moved and routes those again, globally and in detail.

# Pins and places of a net, to find the nets whose wires must go.
proc eco_net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        lappend pins [$inst getName]/[[$iterm getMTerm] getName]:[[$inst getMaster] getName]:[$inst getLocation]
    }
    return [lsort $pins]
}

# repairs: a Tcl script run between the lock and detailed placement
# Returns the number of nets whose wires were taken off.
# drc_report: the detailed router's marker file
# reroute: nets whose wires go and are routed again even when the repairs
# leave their pins alone (names as the database holds them)
#
# The changed nets take their guides from an incremental global route, and
# then, when the caller sets ::eco_global_route to "unrouted", from a global
# route of the nets without wires once the wires are off. The incremental
# route counts the guides of every kept net and, on the top's crowded spine,
# led run r18's new nets in steps of one gcell over M2 and M3 (net15369:
# 214.5 um of wire for 75.5 um between its pins); the global router leaves
# nets with wires out, and routes the unrouted ones on their own, which the
# detailed router then fits among the kept wires (runs/cluster-route.rst,
# Third ECO round of r18). A net that the repairs leave alone keeps its
# guides in the incremental route even when its wires go, so reroute needs
# the second way. The incremental route stays in either case: the
# resizer's buffer moves read the global router's grid, and without it
# repair_timing stopped with signal 11 in getPinGridPositions.
# The net on a pin that a router message names; the message escapes the
# brackets of bus bits, and the database may not.
proc eco_pin_net {pin} {
    set block [ord::get_db_block]
    set slash [string last / $pin]
    set inst NULL
    foreach candidate [list [string range $pin 0 [expr {$slash - 1}]] \
            [string map {\\ {}} [string range $pin 0 [expr {$slash - 1}]]]] {
        if {[set inst [$block findInst $candidate]] ne "NULL"} break
    }
    if {$inst eq "NULL"} {
        utl::error FLW 91 "eco_round: no instance for the DRT-1231 pin $pin"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} {
        utl::error FLW 92 "eco_round: no net on the DRT-1231 pin $pin"
    }
    return $net
}

proc eco_round {repairs drc_report {reroute {}}} {
    set block [ord::get_db_block]
    set before {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        dict set before [$net getName] [eco_net_pins $net]
    }

    remove_fillers
    set unrouted [expr {[info exists ::eco_global_route] && $::eco_global_route eq "unrouted"}]
    if {[llength $reroute] && !$unrouted} {
        utl::error FLW 60 "eco_round: nets to route again need ::eco_global_route unrouted"
    }
    global_route -start_incremental

    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked [list $inst [[$inst getMaster] getName]]
        }
    }
    uplevel #0 $repairs
    # A resized cell may have grown into its neighbours, so it moves with
    # the new ones (left locked, 57 resized cells overlapped on the top and
    # stopped its fill after the routing).
    set resized 0
    foreach entry $locked {
        lassign $entry inst master
        if {[[$inst getMaster] getName] ne $master} {
            $inst setPlacementStatus PLACED
            incr resized
        }
    }
    puts "eco: $resized resized cells free to move in legalization"
    detailed_placement
    foreach entry $locked {
        [lindex $entry 0] setPlacementStatus PLACED
    }

    set changed 0
    set kept {}
    set again [dict create]
    foreach name $reroute {
        dict set again $name 1
    }
    # Nets that the caller wants on the upper layers (::eco_upper_layers, a
    # script run here on the repaired netlist that returns net names) go
    # again as well, and take the clock nets' layer range in the global
    # route below.
    set upper {}
    if {[info exists ::eco_upper_layers]} {
        if {!$unrouted} {
            utl::error FLW 90 "eco_round: nets on the upper layers need ::eco_global_route unrouted"
        }
        foreach name [uplevel #0 $::eco_upper_layers] {
            set net [$block findNet $name]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            lappend upper $net
            dict set again $name 1
        }
        puts "eco: [llength $upper] nets to route on the clock layers"
    }
    set rerouted 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {[dict exists $again $name]} {
            incr rerouted
        } elseif {[dict exists $before $name] && [dict get $before $name] eq [eco_net_pins $net]} {
            lappend kept $net
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr changed
    }
    puts "eco: $changed nets to route again, $rerouted of them listed to route again"

    global_route -end_incremental
    if {$unrouted} {
        # The global router gives a net of the clock signal type the clock
        # layer range (set_routing_layers -clock) and every other net the
        # signal range, and has no range of its own for a signal net. The
        # listed nets are typed as clocks for this route alone and go back to
        # signals before the detailed route, which follows their guides. On
        # r18's fifth round the router had laid rst_n's repeater chain to the
        # east end on M2 (net1105 85 of 96 um, net5249 107 of 111 um, 75 ps a
        # stage; M2 has 2.3 times M4's resistance per um in the platform's
        # RC); typed as clocks, a trial on eco5.odb guided both on M4
        # (runs/cluster-route.rst, Sixth ECO round of r18).
        foreach net $upper {
            $net setSigType CLOCK
        }
        global_route -allow_congestion -verbose
        foreach net $upper {
            $net setSigType SIGNAL
        }
    }
    # A caller may route every signal net again (::eco_reroute_all): with
    # the route stage's wires kept, the router's first pass can meet a kept
    # wire that ends on a pin shape inside one worker while the pin's access
    # points lie in the next, and stops with DRT-1231 (run r17 of the top).
    # The kept nets' wires go after the incremental global route, so that it
    # works on the changed nets only; the kept nets keep the guides that
    # the database holds.
    if {[info exists ::eco_reroute_all] && $::eco_reroute_all} {
        foreach net $kept {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
        puts "eco: the wires of [llength $kept] kept nets taken off as well"
    }
    # A caller that routes a layout with markers left may bound the
    # router's passes (::eco_route_last_pass, the index of the last pass);
    # otherwise the router runs to its own limit.
    set passes {}
    if {[info exists ::eco_route_last_pass]} {
        set passes [list -droute_end_iter $::eco_route_last_pass]
    }
    # markers after every pass but the first (<drc_report>-<pass>.rpt), so
    # that where they stand can be read while the router runs; the third
    # ECO run of r17 wrote none and was stopped at 4,216 markers unread
    #
    # The router's first pass can stop with DRT-1231 on a pin of a net that
    # the round left alone (the ECO of run "cluster, peak grid", twice, on
    # force_collector.east_data[282] SI and head_data[812] SE). A router
    # run after a stopped one in the same session starts from the stopped
    # run's markers (5,584 at the first stop, 12,913 at 10% of the third
    # start), so the pins' nets go to ::eco_pin_access_file and the round
    # stops; the stage starts again in a new session, which takes those
    # nets' wires off before its first route (flow/eco_attempts.sh). A
    # trial so on that layout did not stop, and read 8,057 markers after
    # its first pass and 1,126 after its second.
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -drc_report_iter_step 1 -verbose 1 {*}$passes} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $log]
        if {[llength $pins] && [info exists ::eco_pin_access_file]} {
            set handle [open $::eco_pin_access_file a]
            foreach {- pin} $pins {
                set net [eco_pin_net $pin]
                puts $handle [$net getName]
                puts "eco: DRT-1231 on [$net getName], its wires to go in the next start"
            }
            close $handle
        }
        error $message
    }
    return $changed
}
