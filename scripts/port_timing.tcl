# Port timing

# Read the libraries and the design
foreach library $libraries {
  read_liberty $library
}
read_verilog $netlist
link_design $top

# Set the first output load before the parasitics are read, because the timer keeps the reduced model of each
# output net that it built with the load of that time and gives later loads the figures of the first
set outputs [all_outputs]
if {[llength $loads]} {
  set_load [lindex $loads 0] $outputs
}
if {$spef ne ""} {
  read_spef $spef
}

# Read the clocks, case analysis, uncertainty and derates, but no exception yet, because the timer drops every
# pulse width check once paths between the clocks carry one
read_sdc $clock_constraints
set_propagated_clock [all_clocks]
set clock_names [lmap clock [all_clocks] {get_name $clock}]
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[lmap port [get_property $clock sources] {get_full_name $port}]
}
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $clock_ports} {
    lappend data_inputs $port
  }
}

# List the ports of the design, and those of the timing view with their arcs
set figures [open $out w]
foreach port [get_ports *] {
  puts $figures "port [get_full_name $port] [get_property $port direction]"
}
if {[info exists view_cell]} {
  set cell [get_lib_cells $view_cell]
  set arcs [dict create]
  foreach arc_set [$cell timing_arc_sets] {
    set from [expr {[$arc_set from] eq "NULL" ? "-" : [[$arc_set from] name]}]
    dict lappend arcs [[$arc_set to] name] "$from:[string map {" " _} [$arc_set role]]"
  }
  foreach pin [get_lib_pins $view_cell/*] {
    set name [get_name $pin]
    set pin_arcs [expr {[dict exists $arcs $name] ? [lsort -unique [dict get $arcs $name]] : {}}]
    puts $figures "view $name [get_property $pin direction] $pin_arcs"
  }
}

# Take the capacitance that each input presents, pins and wire together
foreach port [all_inputs] {
  set name [get_full_name $port]
  with_output_to_variable text [list report_net -digits 4 $name]
  if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
    error "no total capacitance in the report of net $name"
  }
  puts $figures "capacitance $name $low [expr {$high eq "" ? $low : $high}]"
}

# Write a figure, or none where no path or check is timed
proc format_value {value} {
  if {[string is double -strict $value] && abs($value) < 1e20} {
    return [format %.3f $value]
  }
  return none
}

proc figure {slack offset sign} {
  if {[string is double -strict $slack] && abs($slack) < 1e20} {
    return [format %.3f [expr {$offset + $sign * $slack}]]
  }
  return none
}

# Find the clock of each pin that the timer reports a check on
proc pin_clock {pin} {
  global pin_clocks
  if {![dict exists $pin_clocks $pin]} {
    set object [get_pins -quiet $pin]
    set names [expr {[llength $object] ? [lmap clock [get_property $object clocks] {get_name $clock}] : {}}]
    dict set pin_clocks $pin $names
  }
  dict get $pin_clocks $pin
}
set pin_clocks [dict create]

# List the clock pins of the cells that the check names as having a minimum pulse width
set width_pins {}
if {$measure_clocks && [info exists width_cells]} {
  foreach instance [get_cells -hierarchical *] {
    set reference [get_property $instance ref_name]
    if {[dict exists $width_cells $reference]} {
      foreach name [dict get $width_cells $reference] {
        lappend width_pins [get_pins [get_full_name $instance]/$name] "$reference $name"
      }
    }
  }
  puts "timing: [expr {[llength $width_pins] / 2}] clock pins of cells with a minimum pulse width"
}

# Measure the clocks at each input transition: the minimum period is the larger of the period less the worst
# setup slack between the clock's own registers and the worst minimum period check of a cell; the timer's own
# minimum pulse width is the clock's high or low time less the worst pulse width slack at the pins of that clock
foreach transition [expr {$measure_clocks ? $transitions : {}}] {
  set_input_transition $transition [all_inputs]
  set worst [dict create]
  with_output_to_variable text [list report_check_types -min_pulse_width -max_count 1000000 -no_line_splits]
  foreach {-> pin level slack} [regexp -all -inline -line {^(\S+) \((high|low)\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $text] {
    foreach name [pin_clock $pin] {
      if {![dict exists $worst $name $level] || $slack < [dict get $worst $name $level]} {
        dict set worst $name $level $slack
      }
    }
  }
  with_output_to_variable text [list report_check_types -min_period -max_count 1000000 -no_line_splits]
  foreach {-> pin minimum} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-?[0-9.]+} $text] {
    foreach name [pin_clock $pin] {
      if {![dict exists $worst $name period] || $minimum > [dict get $worst $name period]} {
        dict set worst $name period $minimum
      }
    }
  }
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set period [get_property $clock period]
    set waveform [lmap edge [$clock waveform] {sta::time_sta_ui $edge}]
    set high_time [expr {[lindex $waveform 1] - [lindex $waveform 0]}]
    set minimum [sta::time_sta_ui [sta::find_clk_min_period $clock 0]]
    if {[dict exists $worst $name period]} {
      set minimum [expr {max($minimum, [dict get $worst $name period])}]
    }
    set high [expr {[dict exists $worst $name high] ? $high_time - [dict get $worst $name high] : "none"}]
    set low [expr {[dict exists $worst $name low] ? $period - $high_time - [dict get $worst $name low] : "none"}]
    set values [lmap value [list $period $minimum $high $low] {format_value $value}]
    puts $figures "clock $transition $name $values"
  }

  # Write the latencies from the clock port and the late slews at each of those pins, from which the check takes
  # its own pulse widths. A pin that two clocks reach has latencies that can't be told apart.
  foreach {pin cell} $width_pins {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] > 1} {
      error "[get_full_name $pin] is reached by clocks [lmap clock $clocks {get_name $clock}]"
    }
    if {![llength $clocks]} {
      continue
    }
    set clock [lindex $clocks 0]
    lassign [lmap edge [$clock waveform] {sta::time_sta_ui $edge}] rise_time fall_time
    set values {}
    foreach {property offset} [list arrival_max_rise $rise_time arrival_min_rise $rise_time arrival_max_fall $fall_time \
                                 arrival_min_fall $fall_time slew_max_rise 0 slew_max_fall 0] {
      set value [get_property $pin $property]
      lappend values [format_value [expr {[string is double -strict $value] ? $value - $offset : $value}]]
    }
    puts $figures "width $transition [get_full_name $pin] $cell [get_name $clock] $values"
  }
  puts "timing: clocks measured at $transition ps"
}

# Cut the paths between the clocks, because each arc of the view runs against one clock, and time the ports
# without uncertainty, which the chip adds at its own checks
read_sdc $path_constraints
foreach launch $clock_names {
  foreach capture $clock_names {
    if {$launch ne $capture} {
      set_false_path -from [get_clocks $launch] -to [get_clocks $capture]
    }
  }
}
set_clock_uncertainty 0 [all_clocks]

# Search once before the first point, because the timer gives a slack of 0 rather than none at inputs without a
# timed path until their transition has changed after a search
if {[llength $loads]} {
  set_input_transition [lindex $transitions 0] [all_inputs]
  get_property [lindex $data_inputs 0] slack_max
}

# Time every port against one clock at a time, from and to its ideal edge at the clock port, at each output load
# and input transition: setup and hold of an input, latest and earliest arrival at an output, and the output
# transitions. The parasitics are read again after a change of load, for the reason above.
foreach load $loads {
  if {$load ne [lindex $loads 0]} {
    set_load $load $outputs
    if {$spef ne ""} {
      read_spef $spef
    }
  }
  foreach transition $transitions {
    set_input_transition $transition [all_inputs]
    foreach name $clock_names {
      set clock [get_clocks $name]
      set period [get_property $clock period]
      set_input_delay 0 -clock $clock $data_inputs
      set_output_delay 0 -clock $clock $outputs
      foreach port $data_inputs {
        set setup [figure [get_property $port slack_max] $period -1]
        set hold [figure [get_property $port slack_min] 0 -1]
        puts $figures "input $transition $load [get_full_name $port] $name $setup $hold"
      }
      foreach port $outputs {
        set late [figure [get_property $port slack_max] $period -1]
        set early [figure [get_property $port slack_min] 0 1]
        puts $figures "output $transition $load [get_full_name $port] $name $late $early"
        if {$name eq [lindex $clock_names 0]} {
          set slews [lmap property {slew_max_rise slew_max_fall slew_min_rise slew_min_fall} {
            format_value [get_property $port $property]
          }]
          puts $figures "transition $transition $load [get_full_name $port] $slews"
        }
      }
      unset_input_delay -clock $clock $data_inputs
      unset_output_delay -clock $clock $outputs
    }
    puts "timing: [llength $data_inputs] inputs and [llength $outputs] outputs timed at $transition ps, $load fF"
  }
}
puts $figures end
close $figures
