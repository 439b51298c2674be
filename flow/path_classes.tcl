# Worst paths by class

# Load one corner alone, as sign-off does
set corner $::env(CORNER)
set corners [list $corner]
set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
read_spef -corner $corner $::env(SPEF)
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
read_spef -corner $corner $::env(SPEF)

# Name the class of a path from its ends
proc path_class {start_pin end_pin} {
  set start [get_full_name $start_pin]
  set end [get_full_name $end_pin]
  set bank {^u_(win[0-9]|src[0-9]|vec|best)\.}
  if {[regexp {/SI$} $end] || [regexp {^scan_} $start]} {
    return scan
  }
  if {[$start_pin is_top_level_port] || [$end_pin is_top_level_port]} {
    return port
  }
  if {[regexp $bank $end]} {
    return bank_input
  }
  if {[regexp $bank $start]} {
    return bank_read
  }
  if {[regexp {^u_(aligner|bcast_west|bcast_east)\.} $start]} {
    return aligner_broadcast
  }
  if {[regexp {^g_lane\[} $end]} {
    return lane
  }
  if {[regexp {^u_cost_select\.} $end]} {
    return cost_select
  }
  if {[regexp {^u_cu_merge\.} $end]} {
    return merge
  }
  if {[regexp {^u_cluster\.} $end]} {
    return cluster
  }
  return control
}

# Report the ten worst endpoints, the worst of each class and the worst path in full
proc report_classes {check path_delay file_name} {
  global corner
  set ends [find_timing_paths -path_delay $path_delay -group_path_count 20000 -endpoint_path_count 1 -sort_by_slack]
  set report [open $file_name w]
  puts $report "$check at $corner, func mode, [llength $ends] endpoints"
  puts $report [format "%-6s %10s  %-18s %-60s %s" rank "slack ps" class startpoint endpoint]
  set worst [dict create]
  set count [dict create]
  set rank 0
  foreach path_end $ends {
    set start_pin [get_property $path_end startpoint]
    set end_pin [get_property $path_end endpoint]
    set slack [expr {[get_property $path_end slack] * 1.0}]
    set class [path_class $start_pin $end_pin]
    dict incr count $class
    if {![dict exists $worst $class]} {
      dict set worst $class [list $slack [get_full_name $start_pin] [get_full_name $end_pin]]
    }
    incr rank
    if {$rank <= 10} {
      puts $report [format "%-6d %10.1f  %-18s %-60s %s" $rank $slack $class [get_full_name $start_pin] [get_full_name $end_pin]]
    }
  }
  puts $report ""
  puts $report [format "%-18s %10s %10s  %-60s %s" class "worst ps" endpoints startpoint endpoint]
  dict for {class entry} $worst {
    lassign $entry slack start end
    puts $report [format "%-18s %10.1f %10d  %-60s %s" $class $slack [dict get $count $class] $start $end]
  }
  close $report
  set first [lindex $ends 0]
  report_checks -path_delay $path_delay -to [get_property $first endpoint] -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > [file rootname $file_name]_worst.rpt
  puts "paths: $check at $corner, [llength $ends] endpoints, [dict size $worst] classes"
}

# Report the check that the corner serves
if {$::env(CHECK) eq "setup"} {
  report_classes setup max $result_dir/setup_classes_$corner.rpt
} else {
  report_classes hold min $result_dir/hold_classes_$corner.rpt
}
