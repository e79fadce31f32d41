# Timing of a routed top on parasitics extracted from its wires, both
# corners: the final and ECO stages write $build/NAME.spef, the setup, hold
# and skew reports and NAME_report.txt, whose last lines are extra_lines.
proc extracted_report {name extra_lines} {
  global build platform
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  source $platform/setRC.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/$name.spef
  read_spef -corner ss $build/$name.spef
  read_spef -corner ff $build/$name.spef
  read_constraints
  check_constrained
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 -corner ss > $build/${name}_setup.rpt
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 -corner ff > $build/${name}_hold.rpt
  report_clock_skew -digits 1 > $build/${name}_skew.rpt

  set cells 0
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} {
      continue
    }
    incr cells
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }

  set report [open $build/${name}_report.txt w]
  puts $report "top cells $cells, area [format %.1f $cell_area] um2 (taps, fill and tiles left out)"
  puts $report "setup worst slack [sta::format_time [sta::worst_slack_cmd max] 1] ps,\
    total negative slack [sta::format_time [sta::total_negative_slack_cmd max] 1] ps, extracted"
  puts $report "hold worst slack [sta::format_time [sta::worst_slack_cmd min] 1] ps, extracted"
  foreach line $extra_lines {
    puts $report $line
  }
  close $report
  puts [exec cat $build/${name}_report.txt]
}
