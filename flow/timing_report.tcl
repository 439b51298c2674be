# Timing summary

# Report setup, hold and electrical limits at each corner, and keep the figures for the run table
proc report_stage_timing {stage {suffix ""}} {
  global result_dir corners
  set figures [open $result_dir/timing$suffix.txt w]
  foreach corner $corners {
    set setup_worst [sta::worst_slack -max -scene $corner]
    set setup_total [sta::total_negative_slack -max -scene $corner]
    set hold_worst [sta::worst_slack -min -scene $corner]
    set hold_total [sta::total_negative_slack -min -scene $corner]
    puts $figures "${corner}_setup_wns_ps [format %.1f [expr {min($setup_worst, 0)}]]"
    puts $figures "${corner}_setup_tns_ps [format %.1f $setup_total]"
    puts $figures "${corner}_setup_worst_ps [format %.1f $setup_worst]"
    puts $figures "${corner}_hold_wns_ps [format %.1f [expr {min($hold_worst, 0)}]]"
    puts $figures "${corner}_hold_tns_ps [format %.1f $hold_total]"
    puts $figures "${corner}_hold_worst_ps [format %.1f $hold_worst]"
    puts "$stage: $corner setup [format %.1f $setup_worst] ps (TNS [format %.1f $setup_total]), hold [format %.1f $hold_worst] ps (TNS [format %.1f $hold_total])"

    report_checks -path_delay max -scene $corner -group_path_count 50 -format end > $result_dir/setup_${corner}$suffix.rpt
    report_checks -path_delay max -scene $corner -fields {slew cap fanout} -digits 1 >> $result_dir/setup_${corner}$suffix.rpt
    report_checks -path_delay min -scene $corner -group_path_count 50 -format end > $result_dir/hold_${corner}$suffix.rpt
    report_checks -path_delay min -scene $corner -fields {slew cap fanout} -digits 1 >> $result_dir/hold_${corner}$suffix.rpt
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
