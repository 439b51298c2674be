# Workload power report

set workload $::env(WORKLOAD)
set spef $::env(SPEF)

# Read the slow corner and the database; constraints wait for the parasitics once the clock tree is built
if {$spef ne ""} {
  set ::clock_tree_built 1
}
source [file join [file dirname [info script]] .. flow open.tcl]

# Read the extracted wires, or estimate them from placement
if {$spef ne ""} {
  read_spef $spef
  read_sdc $::env(FUNC_SDC)
  set_propagated_clock [all_clocks]

  # Read the parasitics again, because the timer keeps the reduced nets that it made before a later set_load
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# Read the workload's activity
read_saif -scope $::env(SAIF_SCOPE) $::env(SAIF)
report_activity_annotation > $result_dir/${workload}_annotation.rpt

# Report by group
report_power -digits 4 > $result_dir/${workload}_power.rpt
report_power -digits 4 -format json > $result_dir/${workload}_power.json
report_power -highest_power_instances 20 -digits 4 > $result_dir/${workload}_instances.rpt

# Dump every instance, for the power by group
report_power -instances [get_cells *] -digits 6 > $result_dir/${workload}_instances_all.rpt

# Report the spare cells and their tie cells apart
set spare_cells [get_cells -quiet $spare_pattern]
puts "power: [llength $spare_cells] cells match $spare_pattern"
if {[llength $spare_cells] > 0} {
  report_power -instances $spare_cells -digits 9 > $result_dir/${workload}_spares.rpt
}
