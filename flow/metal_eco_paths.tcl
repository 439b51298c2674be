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

# Take the pins of every net that the ECO touched
set channel [open $::env(NETS)]
set pins {}
foreach line [split [read $channel] \n] {
  if {[lindex $line 1] ne "touched"} {
    continue
  }
  set net [$block findNet [lindex $line 0]]
  if {$net eq "NULL"} {
    puts "timing: FAIL, no net [lindex $line 0] in the layout"
    exit 1
  }
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
}
close $channel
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
