# Clock edges of the port budgets

set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] modes.tcl]

# Time both modes at both corners on the extracted wires. The parasitics are read again after the constraints, as in
# the final stage, so that at_mean_arrival sees the same arrivals.
read_parasitics $::env(SPEF)
read_constraints
read_parasitics $::env(SPEF)

# Record the register that each mode's port budgets count from, and the tree's mean arrival at each corner
set record [open $result_dir/clock_edges.txt w]
foreach mode {func shift} {
  set_mode $mode
  foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set words [at_mean_arrival $clock]
    set reference [lindex $words [expr {[lsearch $words -reference_pin] + 1}]]
    set line "$mode $clock [get_full_name $reference]"
    foreach corner $corners {
      set scene [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
      append line " $corner [format %.1f [mean_clock_arrival $clock $scene]]"
    }
    puts $record $line
    puts "views: $line"
  }
}
close $record
