# Hand-off views

# Load one corner alone, because with both loaded the fast view takes the slow clock-to-output delays
set corner $::env(CORNER)
set corners [list $corner]
set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
set design tomah_me
read_spef -corner $corner $::env(SPEF)

# Drop the driving cells from a copy of the constraints, because the view would count the port driver into every arc
set source [open $::env(FUNC_SDC)]
set lines [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*set_driving_cell}]
close $source
set copy [open $result_dir/${design}_views_$corner.sdc w]
puts $copy [join $lines \n]
close $copy
read_sdc $result_dir/${design}_views_$corner.sdc
set_propagated_clock [all_clocks]
read_spef -corner $corner $::env(SPEF)

# Write the timing view of this corner, and the abstract with the slow one
write_timing_model -scene $corner -library_name ${design}_$corner $result_dir/${design}_$corner.lib
puts "views: wrote the $corner timing view"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $result_dir/$design.lef
  puts "views: wrote the abstract"
}
