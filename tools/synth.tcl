# Synthesis script

set out_dir $::env(RESULT_DIR)
file mkdir $out_dir
set_thread_count $::env(THREADS)

# Read the slow corner, RVT first, then the macros
foreach library [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $library
}
read_lef $::env(TECH_LEF)
foreach abstract [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $abstract
}

# Bar cells without a scan twin, so that every flop can be swapped for SDFH
set_dont_use {*/DFFHQx4_* */DFFLQ* */DFFASRHQN* */SDF* */DHL* */DLL* */ICGx*_ASAP7_75t_L */ICGx*_ASAP7_75t_SL}

# Keep flops and clock gates on RVT
set_dont_use {*/DFFHQN*_ASAP7_75t_L */DFFHQN*_ASAP7_75t_SL}

# Bar the cells that the kit's router reaches badly
set_dont_use {*/*x1p*_ASAP7* */*xp*_ASAP7*}

set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Keep every register of the source, so that the netlist pairs with the RTL bit for bit
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Keep module paths in the flat cell names, so that the floorplan can find each lane's cells
set_keep_hierarchy -all -across

# Read the design
set parameters {}
foreach assignment $::env(PARAMETERS) {
  lappend parameters -parameter $assignment
}
read_rtl -top $::env(TOP) {*}$parameters $::env(RTL_FILES)
read_sdc -read_dir $::env(SIGNOFF_DIR) $::env(FUNC_SDC)

synthesize -stages $out_dir/stages

# Write the netlist and reports
write_netlist -flat -paths -noattr $out_dir/tomah_me.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_estimate > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/paths.rpt

# Count cells by threshold flavour
set counts [dict create R 0 L 0 SL 0 macro 0]
set area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
    dict incr counts $flavour
    set area [expr {$area + [get_property $cell area]}]
  } else {
    dict incr counts macro
    set macro_area [expr {$macro_area + [get_property $cell area]}]
  }
}
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set summary [open $out_dir/summary.txt w]
puts $summary "cells $total"
puts $summary "cell_area_um2 [format %.2f $area]"
puts $summary "macros [dict get $counts macro]"
puts $summary "macro_area_um2 [format %.2f $macro_area]"
foreach flavour {R L SL} {
  puts $summary "cells_$flavour [dict get $counts $flavour]"
}
puts $summary "slvt_share [format %.4f [expr {double([dict get $counts SL]) / $total}]]"
close $summary
puts "synthesis: $total cells, [format %.0f $area] um2 beside [dict get $counts macro] macros, [format %.1f [expr {100.0 * [dict get $counts SL] / $total}]]% SLVT"
