# Final outputs

set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] timing_report.tcl]
source [file join [file dirname [info script]] marker_count.tcl]
set design tomah_me

# Check the routed database as handed off
check_placement
drt::check_drc -output_file $result_dir/final_drc.rpt
set markers [marker_count $result_dir/final_drc.rpt]
set antenna_faults [check_antennas -report_file $result_dir/antenna.rpt]
puts "final: $markers router markers, $antenna_faults antenna violations"

# Write the database, the DEF and the netlists, before extraction drops the router's patches
write_db $result_dir/6_final.odb
write_def $result_dir/6_final.def
set physical_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    foreach pattern $physical_cells {
      if {[string match $pattern [$master getName]]} {
        lappend physical_masters [$master getName]
      }
    }
  }
}
write_verilog -remove_cells $physical_masters $result_dir/$design.v
write_verilog -include_pwr_gnd $result_dir/${design}_power.v

# Extract the wires and write one SPEF for each corner; the kit has one set of RC rules
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
foreach corner $corners {
  write_spef $result_dir/${design}_$corner.spef
}

# Time both modes at both corners with the port budgets from the mean arrival. The parasitics are read again after
# the constraints, because the timer keeps the reduced nets that it made before a later set_load.
source [file join [file dirname [info script]] modes.tcl]
read_parasitics $result_dir/${design}_slow.spef
read_constraints
read_parasitics $result_dir/${design}_slow.spef
report_clock_arrivals $result_dir/clock.rpt final
report_stage_timing final
write_sdc -mode func $result_dir/${design}_func_resolved.sdc
write_sdc -mode shift $result_dir/${design}_shift_resolved.sdc

# Report area and wire
report_design_area > $result_dir/area.rpt
set area_report [open $result_dir/area.rpt]
puts "final: [string trim [read $area_report]]"
close $area_report
