# Timing summary

# Report setup, hold and electrical limits in each scene, and keep the figures for the run table
proc report_stage_timing {stage {suffix ""}} {
  global result_dir corners timing_scenes
  set scenes [expr {[info exists timing_scenes] ? $timing_scenes : $corners}]
  set figures [open $result_dir/timing$suffix.txt w]
  foreach scene $scenes {
    set setup_worst [sta::worst_slack -max -scene $scene]
    set setup_total [sta::total_negative_slack -max -scene $scene]
    set hold_worst [sta::worst_slack -min -scene $scene]
    set hold_total [sta::total_negative_slack -min -scene $scene]
    puts $figures "${scene}_setup_wns_ps [format %.1f [expr {min($setup_worst, 0)}]]"
    puts $figures "${scene}_setup_tns_ps [format %.1f $setup_total]"
    puts $figures "${scene}_setup_worst_ps [format %.1f $setup_worst]"
    puts $figures "${scene}_hold_wns_ps [format %.1f [expr {min($hold_worst, 0)}]]"
    puts $figures "${scene}_hold_tns_ps [format %.1f $hold_total]"
    puts $figures "${scene}_hold_worst_ps [format %.1f $hold_worst]"
    puts "$stage: $scene setup [format %.1f $setup_worst] ps (TNS [format %.1f $setup_total]), hold [format %.1f $hold_worst] ps (TNS [format %.1f $hold_total])"

    report_checks -path_delay max -scene $scene -group_path_count 50 -format end > $result_dir/setup_${scene}$suffix.rpt
    report_checks -path_delay max -scene $scene -fields {slew cap fanout} -digits 1 >> $result_dir/setup_${scene}$suffix.rpt
    report_checks -path_delay min -scene $scene -group_path_count 50 -format end > $result_dir/hold_${scene}$suffix.rpt
    report_checks -path_delay min -scene $scene -fields {slew cap fanout} -digits 1 >> $result_dir/hold_${scene}$suffix.rpt
  }

  # Count slew, capacitance and fanout violations over all corners
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  set fanout [sta::max_fanout_violation_count]
  puts $figures "slew_violations $slew"
  puts $figures "capacitance_violations $capacitance"
  puts $figures "fanout_violations $fanout"
  close $figures
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $result_dir/limits$suffix.rpt
  puts "$stage: $slew slew, $capacitance capacitance and $fanout fanout violations"
}

# Take the worst slack over every scene, because a command that names no scene times its mode's first scene alone
proc worst_slack_all {side} {
  global timing_scenes
  tcl::mathfunc::min {*}[lmap scene $timing_scenes {sta::worst_slack -$side -scene $scene}]
}
