# Paths through the nets of a metal-only ECO

set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] modes.tcl]
set block [ord::get_db_block]

# Time both modes at both corners on the extracted wires, as the final outputs do
read_parasitics $::env(SPEF)
read_constraints
read_parasitics $::env(SPEF)

# Take the pins of every net that the ECO touched. On the base, for the figures before the ECO, the nets that the
# ECO made are left out.
set before [expr {[info exists ::env(BEFORE_ECO)] && $::env(BEFORE_ECO)}]
set channel [open $::env(NETS)]
set pins {}
set clock_nets [dict create]
set new_nets 0
foreach line [split [read $channel] \n] {
  if {[lindex $line 1] ne "touched"} {
    continue
  }
  set net [$block findNet [lindex $line 0]]
  if {$net eq "NULL" && $before} {
    incr new_nets
    continue
  } elseif {$net eq "NULL"} {
    puts "timing: FAIL, no net [lindex $line 0] in the layout"
    exit 1
  }
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [llength [get_property $pin clocks]]} {
      dict set clock_nets [$net getName] $net
    }
  }
}
close $channel
if {$before} {
  puts "timing: $new_nets touched nets are new and left out of the base"
}
if {![llength $pins]} {
  puts "timing: FAIL, $::env(NETS) lists no touched net with pins"
  exit 1
}

# Report the worst setup path at SS and hold path at FF through each pin, in each mode. Pins on a tie net or an open
# output have no timed path.
set report [open $result_dir/touched_paths.rpt w]
set summary [open $result_dir/touched_paths.txt w]
set untimed {}
foreach pin [lsort -unique $pins] {
  set slacks {}
  foreach {check scene} {max slow max shift_slow min fast min shift_fast} {
    with_output_to_variable text {report_checks -through [get_pins $pin] -path_delay $check -scene $scene -digits 1}
    puts $report "# $pin, [expr {$check eq "max" ? "setup" : "hold"}] in scene $scene"
    puts $report $text
    if {[regexp -line {^\s*(-?[0-9.]+)\s+slack} $text -> slack]} {
      lappend slacks $slack
    } else {
      lappend slacks -
    }
  }
  puts $summary "$pin [join $slacks { }]"
  if {$slacks eq {- - - -}} {
    lappend untimed $pin
    continue
  }
  puts "timing: $pin setup [lindex $slacks 0] ps (shift [lindex $slacks 1]) at SS, hold [lindex $slacks 2] ps (shift [lindex $slacks 3]) at FF"
}
close $report
close $summary
puts "timing: [llength $untimed] pins without a timed path, such as [join [lrange $untimed 0 2] {, }]"

# Give each touched clock net's load and the clock's arrival, early and late, at each of its sinks
set leaves [open $result_dir/clock_leaves.txt w]
dict for {name net} $clock_nets {
  set loads {}
  foreach scene {slow fast} {
    with_output_to_variable text {report_net -digits 3 -scene $scene $name}
    if {![regexp -line {Total capacitance: (\S+)} $text -> load]} {
      puts "timing: FAIL, no capacitance of $name in scene $scene"
      exit 1
    }
    lappend loads $load
    puts $leaves "$name $scene total capacitance $load fF"
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set sink "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      with_output_to_variable text {report_arrival -scene $scene -digits 1 [get_pins $sink]}
      if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        puts "timing: FAIL, no rising clk arrival at $sink in scene $scene"
        exit 1
      }
      puts $leaves "$name $scene $sink arrival $early $late ps"
    }
  }
  puts "timing: clock net $name loads [join $loads { and }] fF at SS and FF"
}
close $leaves

