# Final timing

set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] timing_report.tcl]
source [file join [file dirname [info script]] modes.tcl]
set design tomah_me

# Time both modes at both corners on the extracted wires, with the port budgets from each corner's reference
# register. The parasitics are read again after the constraints, because the timer keeps the reduced nets that it
# made before a later set_load.
read_parasitics $result_dir/${design}_slow.spef
read_constraints
read_parasitics $result_dir/${design}_slow.spef
report_clock_arrivals $result_dir/clock.rpt final
report_stage_timing final

# Write each mode's constraints as resolved on the layout
foreach mode [dict keys $mode_scenes] {
  write_sdc -mode $mode $result_dir/${design}_${mode}_resolved.sdc
}
