# Hold paths of sampled endpoints

# Stop on a fault with a line that names it
proc fail {message} {
  puts "hold_paths: FAIL, $message"
  exit 1
}

# Read the samples, a class and an instance pin on each line
if {![info exists ::env(HOLD_SAMPLES)] || ![file readable $::env(HOLD_SAMPLES)]} {
  fail "no sample file [expr {[info exists ::env(HOLD_SAMPLES)] ? $::env(HOLD_SAMPLES) : {in HOLD_SAMPLES}}]"
}
set sample_file [open $::env(HOLD_SAMPLES)]
set samples {}
set line_number 0
foreach line [split [read $sample_file] \n] {
  incr line_number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {![regexp {^(\w+)\s+(\S+/\S+)$} $line -> class pin_name]} {
    fail "line $line_number of $::env(HOLD_SAMPLES) is not a class and an instance pin: $line"
  }
  lappend samples [dict create class $class name $pin_name]
}
close $sample_file
if {[llength $samples] == 0} {
  fail "no samples in $::env(HOLD_SAMPLES)"
}
puts "hold_paths: [llength $samples] samples from $::env(HOLD_SAMPLES)"

# Load one corner alone, with a scene in each mode on the same libraries
set corner $::env(CORNER)
set corners [list $corner]
set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] modes.tcl]

# Read the parasitics again after the constraints, because the timer keeps the reduced nets that it made before
if {![file readable $::env(SPEF)]} {
  fail "no parasitics $::env(SPEF)"
}
read_parasitics $::env(SPEF)
read_constraints
read_parasitics $::env(SPEF)

# Find each sampled pin
set samples [lmap sample $samples {
  set pins [get_pins -quiet [dict get $sample name]]
  if {[llength $pins] != 1} {
    fail "no pin [dict get $sample name]"
  }
  dict set sample pin [lindex $pins 0]
  set sample
}]

# Buffers that the hold repair inserted are known by their names alone
set hold_buffer_pattern {^hold[0-9]+$}

set gate_masters [dict create]
proc is_gate {master_name} {
  global gate_masters
  if {![dict exists $gate_masters $master_name]} {
    set cell [lindex [get_lib_cells -quiet */$master_name] 0]
    dict set gate_masters $master_name [expr {$cell ne "" && [get_property $cell is_clock_gate]}]
  }
  return [dict get $gate_masters $master_name]
}

proc instance_of {pin_name} {
  return [string range $pin_name 0 [expr {[string last / $pin_name] - 1}]]
}

# Take the early and late arrival at a pin of one edge of a clock, for a rise or fall at the pin
proc arrival_range {pin_name clock clock_edge pin_edge scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 [get_pins $pin_name]}
  set transition [expr {$pin_edge eq "^" ? "r" : "f"}]
  set pattern "\\($clock [expr {$clock_edge eq "rise" ? "\\^" : "v"}]\\)\[^\n\]* $transition (\[-0-9.\]+):(\[-0-9.\]+)"
  if {![regexp $pattern $text -> early late]} {
    fail "no arrival of the $clock_edge edge of $clock at $pin_name in $scene"
  }
  return [list $early $late]
}

# Read one path of a full clock-expanded report: the launch clock pins, the data pins, the capture clock pins and the
# terms of the check. A port starts its data at the port, after the clock path of the pin that its delay refers to.
proc read_path {text} {
  set path [dict create launch {} capture {} data {} uncertainty 0.0 pessimism 0.0 hold_time "" slack "" arrival ""]
  regexp -line {^Startpoint: (\S+)} $text -> start
  set section launch
  foreach line [split $text \n] {
    if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+([\^v])\s+(\S+)\s+\((\S+)\)\s*$} $line -> delay time edge pin cell]} {
      set point [list $pin $cell $delay $time $edge]
      if {$section eq "launch" && $pin eq $start} {
        set section data
      }
      dict lappend path $section $point
      if {$section eq "launch" && [string first $start/ $pin] == 0} {
        set section data
      }
    } elseif {[regexp {clock (\S+) \((rise|fall) edge\)} $line -> clock clock_edge]} {
      set side [expr {$section eq "capture" ? "capture" : "launch"}]
      dict set path ${side}_clock $clock
      dict set path ${side}_edge $clock_edge
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line -> time] && [dict get $path arrival] eq ""} {
      dict set path arrival $time
      set section capture
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+input external delay} $line -> delay time]} {
      dict set path clock_edge_time [expr {$time - $delay}]
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock uncertainty} $line -> delay]} {
      dict set path uncertainty $delay
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock reconvergence pessimism} $line -> delay]} {
      dict set path pessimism $delay
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+library hold time} $line -> delay]} {
      dict set path hold_time $delay
    } elseif {[regexp {^\s*(-?[0-9.]+)\s+slack} $line -> slack]} {
      dict set path slack $slack
    }
  }
  return $path
}

# Name the last clock gate, the leaf driver and the clock pin of a branch
proc branch {points} {
  set gate -
  set leaf -
  foreach point $points {
    lassign $point pin cell
    if {[is_gate $cell]} {
      set gate [instance_of $pin]
    }
  }
  if {[llength $points] >= 2} {
    set leaf [instance_of [lindex $points end-1 0]]
  }
  return [list $gate $leaf [lindex $points end 0]]
}

# Time the worst hold path to each sample in each mode
set rows {}
set index 0
foreach sample $samples {
  incr index
  set found 0
  dict for {mode scene} $mode_scenes {
    with_output_to_variable text {report_checks -path_delay min -to [dict get $sample pin] -scenes $scene \
      -format full_clock_expanded -fields {input_pins} -digits 3 -group_path_count 1 -endpoint_path_count 1}
    set blocks [lrange [split [string map [list "Startpoint:" \x01Startpoint:] $text] \x01] 1 end]
    if {[llength $blocks] == 0} {
      lappend rows [dict create index $index class [dict get $sample class] mode $mode end [dict get $sample name] \
        found 0]
      continue
    }
    set worst ""
    foreach block $blocks {
      set path [read_path $block]
      if {[dict get $path slack] eq "" || [dict get $path hold_time] eq "" || [llength [dict get $path capture]] == 0 ||
          [llength [dict get $path data]] == 0} {
        fail "cannot read the hold path to [dict get $sample name] in $mode"
      }
      if {$worst eq "" || [dict get $path slack] < [dict get $worst slack]} {
        set worst $path
      }
    }
    set path $worst
    incr found

    # Find the point where the two clock paths part
    set launch [dict get $path launch]
    set capture [dict get $path capture]
    set common -
    for {set point 0} {$point < [llength $launch] && $point < [llength $capture]} {incr point} {
      if {[lindex $launch $point 0] ne [lindex $capture $point 0]} {
        break
      }
      set common [lindex $launch $point 0]
    }

    # Split the check into skew, derate on the branches after the common point, uncertainty, hold time and data
    set capture_clock [dict get $path capture_clock]
    set capture_edge [dict get $path capture_edge]
    lassign [lindex $capture end] capture_pin - - capture_time capture_transition
    set capture_range [arrival_range $capture_pin $capture_clock $capture_edge $capture_transition $scene]
    set capture_spread [expr {[lindex $capture_range 1] - [lindex $capture_range 0]}]
    set capture_middle [expr {([lindex $capture_range 0] + [lindex $capture_range 1]) / 2.0}]
    if {[llength $launch] > 0} {
      lassign [lindex $launch end] launch_pin - - launch_time launch_transition
      set launch_range [arrival_range $launch_pin [dict get $path launch_clock] [dict get $path launch_edge] \
        $launch_transition $scene]
      set launch_spread [expr {[lindex $launch_range 1] - [lindex $launch_range 0]}]
      set launch_middle [expr {([lindex $launch_range 0] + [lindex $launch_range 1]) / 2.0}]
    } else {
      if {![dict exists $path clock_edge_time]} {
        fail "cannot find the launch clock of the hold path to [dict get $sample name] in $mode"
      }
      set launch_time [dict get $path clock_edge_time]
      set launch_spread 0.0
      set launch_middle $launch_time
    }
    # The timer removes no pessimism on a launch that a port delay refers to, so both branches then count whole
    set common_spread 0.0
    if {$common ne "-" && [dict get $path pessimism] == 0.0} {
      set common "$common, not removed"
    } elseif {$common ne "-"} {
      set common_point [lsearch -inline -exact -index 0 $capture $common]
      set common_range [arrival_range $common $capture_clock $capture_edge [lindex $common_point 4] $scene]
      set common_spread [expr {[lindex $common_range 1] - [lindex $common_range 0]}]
    }
    set skew [expr {$capture_middle - $launch_middle}]
    set timed_skew [expr {$capture_time - $launch_time + [dict get $path pessimism]}]
    set data [expr {[dict get $path arrival] - $launch_time}]
    set hold_cells 0
    set hold_delay 0.0
    foreach point [dict get $path data] {
      lassign $point pin cell delay
      if {[regexp $hold_buffer_pattern [instance_of $pin]] && [get_property [get_pins $pin] direction] eq "output"} {
        incr hold_cells
        set hold_delay [expr {$hold_delay + $delay}]
      }
    }
    lappend rows [dict create index $index class [dict get $sample class] mode $mode found 1 \
      end [dict get $sample name] start [lindex [dict get $path data] 0 0] \
      launch_branch [branch $launch] capture_branch [branch $capture] common $common \
      launch $launch_time capture $capture_time skew $skew ocv [expr {$timed_skew - $skew}] \
      launch_spread [expr {$launch_spread - $common_spread}] \
      capture_spread [expr {$capture_spread - $common_spread}] pessimism [dict get $path pessimism] \
      uncertainty [dict get $path uncertainty] hold_time [dict get $path hold_time] data $data \
      hold_cells $hold_cells hold_delay $hold_delay slack [dict get $path slack]]
  }
  if {$found == 0} {
    fail "no hold path ends at [dict get $sample name] in any mode"
  }
}
puts "hold_paths: timed [llength $samples] samples in [join [dict keys $mode_scenes] { and }] at $corner"

# Write the clock branches and the terms of each row, then each class's means
set report_name $result_dir/hold_paths_$corner.rpt
set report [open $report_name w]
puts $report "Hold paths at $corner to the samples of [file tail $::env(HOLD_SAMPLES)],\
  worst path to each endpoint in each mode"
puts $report ""
puts $report "Clock branches: last clock gate and leaf driver of each side, and the last pin that both clock paths share"
puts $report [format "%4s %-12s %-10s %-60s %-60s %-48s %-48s %-48s %-48s %s" row class mode endpoint startpoint \
  "launch gate" "launch leaf" "capture gate" "capture leaf" "common point"]
foreach row $rows {
  if {![dict get $row found]} {
    puts $report [format "%4d %-12s %-10s %-60s %s" [dict get $row index] [dict get $row class] [dict get $row mode] \
      [dict get $row end] "no hold path"]
    continue
  }
  lassign [dict get $row launch_branch] launch_gate launch_leaf
  lassign [dict get $row capture_branch] capture_gate capture_leaf
  puts $report [format "%4d %-12s %-10s %-60s %-60s %-48s %-48s %-48s %-48s %s" [dict get $row index] \
    [dict get $row class] [dict get $row mode] [dict get $row end] [dict get $row start] $launch_gate $launch_leaf \
    $capture_gate $capture_leaf [dict get $row common]]
}

puts $report ""
puts $report "Terms in ps. Launch and capture are the timed clock arrivals (early and late). Skew is capture less launch,"
puts $report "each midway between early and late. OCV is what the derates add to the skew after the pessimism removal,"
puts $report "and the two spreads are late less early on each branch after the common point. Slack is data less skew,"
puts $report "OCV, uncertainty and hold time. Hold buffers are counted and summed by their cell delays."
set heading "%4s %-10s %8s %8s %7s %7s %7s %7s %8s %7s %7s %8s %5s %7s %8s %7s"
puts $report [format $heading row mode launch capture skew ocv launch capture pessimism uncert hold data cells buffers \
  "no buf" slack]
puts $report [format $heading "" "" "" "" "" "" spread spread removal "" time "" hold delay data ""]
foreach row $rows {
  if {![dict get $row found]} {
    continue
  }
  dict with row {
    puts $report [format "%4d %-10s %8.1f %8.1f %7.1f %7.1f %7.1f %7.1f %8.1f %7.1f %7.1f %8.1f %5d %7.1f %8.1f %7.1f" \
      $index $mode $launch $capture $skew $ocv $launch_spread $capture_spread $pessimism $uncertainty $hold_time $data \
      $hold_cells $hold_delay [expr {$data - $hold_delay}] $slack]
  }
}

# Sum up each class in each mode
puts $report ""
puts $report "Means by class in ps"
set heading "%-12s %-10s %7s %7s %7s %7s %7s %8s %7s %7s"
puts $report [format $heading class mode rows skew ocv hold buffers "no buf" slack least]
puts $report [format $heading "" "" "" "" "" cells delay data "" slack]
set classes [lsort -unique [lmap row $rows {dict get $row class}]]
set uncertainties [dict create]
set under_margin 0
foreach class $classes {
  foreach mode [dict keys $mode_scenes] {
    set group [lmap row $rows {
      expr {[dict get $row class] eq $class && [dict get $row mode] eq $mode && [dict get $row found] ? $row : [continue]}}]
    if {[llength $group] == 0} {
      continue
    }
    set count [llength $group]
    set means [lmap term {skew ocv hold_cells hold_delay data slack} {
      expr {[tcl::mathop::+ {*}[lmap row $group {dict get $row $term}]] / double($count)}}]
    set least [tcl::mathfunc::min {*}[lmap row $group {dict get $row slack}]]
    set bare [expr {[lindex $means 4] - [lindex $means 3]}]
    puts $report [format "%-12s %-10s %7d %7.1f %7.1f %7.1f %7.1f %8.1f %7.1f %7.1f" $class $mode $count \
      {*}[lrange $means 0 3] $bare [lindex $means 5] $least]
    puts "hold_paths: $class in $mode, $count rows, skew [format %.1f [lindex $means 0]] ps,\
      OCV [format %.1f [lindex $means 1]] ps, hold buffers [format %.1f [lindex $means 3]] ps,\
      least slack [format %.1f $least] ps"
    foreach row $group {
      dict set uncertainties $mode [dict get $row uncertainty] 1
      if {[dict get $row slack] < $hold_margin} {
        incr under_margin
      }
    }
  }
}
puts $report ""
dict for {mode values} $uncertainties {
  puts $report "Hold uncertainty of the $mode constraints: [join [lmap value [dict keys $values] {format %.1f $value}] {, }] ps"
}
puts $report "Hold margin of the repair (hold_margin in the layout settings): $hold_margin ps, which $under_margin rows miss"
close $report
puts "hold_paths: wrote $report_name"
