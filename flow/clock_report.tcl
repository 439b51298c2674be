# Clock arrival report

# Take the arrival of a clock's rising edge at a pin, midway between early and late, at one corner
proc clock_arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Sum up a list of arrivals as count, least, most, mean and spread
proc arrival_summary {arrivals} {
  set count [llength $arrivals]
  if {$count == 0} {
    return {0 0 0 0 0}
  }
  set least [tcl::mathfunc::min {*}$arrivals]
  set most [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
  return [list $count $least $most $mean [expr {$most - $least}]]
}

# List the register clock pins as name and pin, leaving out banks and clock gates as sign-off does
proc register_clock_pins {} {
  set register_pins {}
  foreach pin [all_registers -clock_pins] {
    set inst [[ord::get_db_block] findInst [get_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    lappend register_pins [get_full_name $pin] $pin
  }
  return $register_pins
}

# Take the mean arrival of a clock at its registers at one corner
proc mean_register_arrival {clock corner} {
  set arrivals {}
  foreach {name pin} [register_clock_pins] {
    set arrival [clock_arrival $pin $clock $corner]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  return [lindex [arrival_summary $arrivals] 3]
}

# Find each interface's port registers, taking from inputs and launching outputs, as clock pin names by interface
proc interface_registers {} {
  global interface_ports
  set port_registers [dict create]
  dict for {interface ports} $interface_ports {
    set names {}
    foreach port [get_ports $ports] {
      if {[get_property $port direction] eq "input"} {
        set ends [get_fanout -from $port -endpoints_only -flat]
      } else {
        set ends [get_fanin -to $port -startpoints_only -flat]
      }
      foreach end $ends {
        set cell [get_cells -of_objects $end]
        set clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"]
        if {$clock_pin ne ""} {
          lappend names [get_full_name $clock_pin]
        }
      }
    }
    dict set port_registers $interface [lsort -unique $names]
  }
  return $port_registers
}

# Report insertion delay and skew of each clock at each corner, and the spread of each interface's port registers
proc report_clock_arrivals {file_name stage} {
  set report [open $file_name w]
  puts $report [format "%-8s %-8s %-10s %6s %8s %8s %8s %8s %8s" clock corner group registers least most mean spread worst_off]
  set register_pins [register_clock_pins]

  set port_registers [interface_registers]

  set figures {}
  foreach clock [lmap object [all_clocks] {get_name $object}] {
    foreach corner {slow fast} {
      set arrivals [dict create]
      foreach {name pin} $register_pins {
        set arrival [clock_arrival $pin $clock $corner]
        if {$arrival ne ""} {
          dict set arrivals $name $arrival
        }
      }
      lassign [arrival_summary [dict values $arrivals]] count least most mean spread
      if {$count == 0} {
        continue
      }
      set ranked [lsort -real -stride 2 -index 1 $arrivals]
      puts $report "# $clock $corner earliest [lrange $ranked 0 5]"
      puts $report "# $clock $corner latest [lrange $ranked end-5 end]"
      puts $report [format "%-8s %-8s %-10s %6d %8.1f %8.1f %8.1f %8.1f %8s" $clock $corner all $count $least $most $mean $spread -]
      lappend figures "$clock $corner insertion [format %.0f $mean] ps skew [format %.0f $spread] ps"

      # Show each bank's clock against the mean, since the banks hang on the tree by hand
      foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
          set arrival [clock_arrival [get_pins [$inst getName]/clk] $clock $corner]
          if {$arrival ne ""} {
            puts $report [format "%-8s %-8s %-10s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" $clock $corner [$inst getName] 1 $arrival $arrival $arrival 0 [expr {$arrival - $mean}]]
          }
        }
      }

      # Hold each interface's port registers against the clock's mean
      dict for {interface names} $port_registers {
        set values [lmap name $names {expr {[dict exists $arrivals $name] ? [dict get $arrivals $name] : [continue]}}]
        lassign [arrival_summary $values] count least most port_mean spread
        if {$count == 0} {
          continue
        }
        set worst_off [expr {max(abs($least - $mean), abs($most - $mean))}]
        puts $report [format "%-8s %-8s %-10s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" $clock $corner $interface $count $least $most $port_mean $spread $worst_off]
        lappend figures "$clock $corner $interface spread [format %.0f $spread] ps, [format %.0f $worst_off] ps off the mean"
      }
    }
  }
  # Find the slowest edge at a register clock pin, at the corner that gives it
  set slowest 0.0
  set slowest_pin ""
  foreach {name pin} $register_pins {
    set slew [get_property $pin slew_max]
    if {$slew > $slowest} {
      set slowest $slew
      set slowest_pin $name
    }
  }
  puts $report "# slowest clock pin edge [format %.1f $slowest] ps at $slowest_pin"
  lappend figures "slowest clock pin edge [format %.1f $slowest] ps at $slowest_pin"
  close $report
  foreach line $figures {
    puts "$stage: $line"
  }
}
