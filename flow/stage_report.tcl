set reports $out/reports
file mkdir $reports

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set cells 0
set buffers 0
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set used [expr {$used + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
    incr cells
    if {[string match BUF* [$master getName]]} {
        incr buffers
    }
}

proc scene_slack {scene side} {
    return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $side]]
}
proc scene_tns {scene side} {
    return [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]]
}

set summary [open $reports/${stage_name}_summary.rpt w]
puts $summary [format "cells                 %d" $cells]
puts $summary [format "buffers               %d" $buffers]
puts $summary [format "utilization_pct       %.1f" [expr {100.0 * $used / $core_area}]]
puts $summary [format "setup_wns_ss_ps       %.1f" [scene_slack ss max]]
puts $summary [format "setup_tns_ss_ps       %.1f" [scene_tns ss max]]
puts $summary [format "hold_wns_ff_ps        %.1f" [scene_slack ff min]]
puts $summary [format "hold_tns_ff_ps        %.1f" [scene_tns ff min]]
puts $summary [format "hold_wns_ss_ps        %.1f" [scene_slack ss min]]
puts $summary [format "setup_wns_ff_ps       %.1f" [scene_slack ff max]]
close $summary
puts [read [open $reports/${stage_name}_summary.rpt]]

report_checks -path_delay max -corner ss -group_path_count 5 -format full_clock_expanded \
    -fields {fanout cap slew input_pin} -digits 1 > $reports/${stage_name}_setup_ss.rpt
report_checks -path_delay min -corner ff -group_path_count 5 -format full_clock_expanded \
    -fields {fanout cap slew input_pin} -digits 1 > $reports/${stage_name}_hold_ff.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage_name}_electrical.rpt
