# Timing modes

# Time the scan shift mode beside the functional one at each corner, each scene in a mode of its own. Shift-mode hold
# at the register port's crossings and the scan inputs is seen in that mode alone, and sign-off counts the port budgets
# at each corner from the register nearest that corner's mean arrival, which one set of port delays can't name twice.
foreach corner $corners {
  set_mode shift_$corner
  define_scene shift_$corner -mode shift_$corner -liberty [concat [dict get $corner_libraries $corner] $::env(MACRO_LIBS)]
}
set mode_scenes {}
foreach mode {func shift} {
  foreach corner $corners {
    dict set mode_scenes ${mode}_$corner [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
  }
}
set timing_scenes [dict values $mode_scenes]
set_mode func_[lindex $corners 0]

# Find the register nearest a clock's mean arrival at one scene, as sign-off picks a budget's reference with that corner
# alone loaded: flops and latches count with their active edge, banks and clock gates are left out, and the rising
# edge at each register is ranked, ties by name
proc corner_reference {clock_name scene} {
  set clock [get_clocks $clock_name]
  foreach other [all_clocks] {
    if {![get_property $other is_propagated]} {
      set_propagated_clock $other
    }
  }
  set fall_time [sta::time_sta_ui [lindex [[lindex $clock 0] waveform] 1]]
  set active {}
  set rising {}
  foreach {edge pins} [list rise [all_registers -rise_clock $clock -clock_pins] fall [all_registers -fall_clock $clock -clock_pins]] {
    foreach pin $pins {
      set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
      if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
        continue
      }
      set name [get_full_name $pin]
      with_output_to_variable text {report_arrival -scene $scene -digits 6 $pin}
      if {[regexp "\\($clock_name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        dict set rising $name [expr {($early + $late) / 2.0}]
      }
      if {$edge eq "rise"} {
        if {[dict exists $rising $name]} {
          dict set active $name [dict get $rising $name]
        }
      } elseif {[regexp "\\($clock_name v\\) r \\S+ f (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        dict set active $name [expr {($early + $late) / 2.0 - $fall_time}]
      } else {
        error "corner_reference: no falling edge of $clock_name at $name in scene $scene"
      }
    }
  }
  if {![dict size $active] || ![dict size $rising]} {
    error "corner_reference: no register arrival of $clock_name in scene $scene"
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $active]] / [dict size $active]}]
  set ranked [lmap {name time} $rising {list [expr {abs($time - $mean)}] $name}]
  set nearest [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
  set ::corner_references($clock_name,$scene) [list $nearest [format %.1f $mean]]
  return [list -clock $clock_name -reference_pin [get_pins $nearest]]
}

# Read each mode's constraints at each corner, with its port budgets counted from that corner's reference register.
# The clocks read before the tree go first, and their port delays from the ideal edge with them.
proc read_constraints {} {
  global mode_scenes result_dir
  dict for {mode scene} $mode_scenes {
    set source [open [expr {[string match func_* $mode] ? $::env(FUNC_SDC) : $::env(SHIFT_SDC)}]]
    set text [read $source]
    close $source
    regsub -all {\[at_mean_arrival (\w+)\]} $text "\[corner_reference \\1 $scene\]" text
    set copy [open $result_dir/constraints_$mode.sdc w]
    puts -nonewline $copy $text
    close $copy
    set_mode $mode
    foreach clock [all_clocks] {
      delete_clock $clock
    }
    read_sdc -mode $mode $result_dir/constraints_$mode.sdc
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode [lindex [dict keys $mode_scenes] 0]
  foreach key [lsort [array names ::corner_references]] {
    lassign [split $key ,] clock scene
    lassign $::corner_references($key) pin mean
    puts "timing: $clock in $scene counts its port budgets from $pin, mean arrival $mean ps"
  }
}

# Read one SPEF file into every scene
proc read_parasitics {file_name} {
  global timing_scenes
  foreach scene $timing_scenes {
    read_spef -corner $scene $file_name
  }
}
