# The trial's global route runs at four threads, as the trial's clock stage
# did, where flow/common.tcl would set six.
rename set_thread_count set_thread_count_as_asked
proc set_thread_count {count} {
    set_thread_count_as_asked 4
}
source flow/global_route.tcl

# tree figures on global route parasitics
source flow/clock_arrival.tcl
set sram_clocks [get_pins -of_objects [get_cells * -filter "ref_name==fakeram_256x64"] -filter "is_clock==1"]
set summary [open $reports/global_route_clock.rpt w]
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
puts [read [open $reports/global_route_clock.rpt]]
