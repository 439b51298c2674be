# Final outputs

set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] marker_count.tcl]
set design tomah_me

# Check the routed database as handed off
check_placement
drt::check_drc -output_file $result_dir/final_drc.rpt
set markers [marker_count $result_dir/final_drc.rpt]
set antenna_faults [check_antennas -report_file $result_dir/antenna.rpt]
puts "final: $markers router markers, $antenna_faults antenna violations"

# Write the database, the DEF and the netlists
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

# Report area and wire
report_design_area > $result_dir/area.rpt
set area_report [open $result_dir/area.rpt]
puts "final: [string trim [read $area_report]]"
close $area_report
