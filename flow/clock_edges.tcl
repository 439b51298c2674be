# Clock edges of the port budgets

set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] modes.tcl]

# Time both modes at both corners on the extracted wires. The parasitics are read again after the constraints, as in
# the final stage, so that the reference registers see the same arrivals.
read_parasitics $::env(SPEF)
read_constraints
read_parasitics $::env(SPEF)

# Record the register that each mode's port budgets count from at each corner, and the tree's mean arrival there
set record [open $result_dir/clock_edges.txt w]
dict for {mode scene} $mode_scenes {
  set corner [lindex [split $mode _] end]
  foreach key [lsort [array names ::corner_references *,$scene]] {
    set clock [lindex [split $key ,] 0]
    lassign $::corner_references($key) pin mean
    set line "$mode $clock $pin $corner $mean"
    puts $record $line
    puts "views: $line"
  }
}
close $record
