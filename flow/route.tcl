# Routing

set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] timing_report.tcl]
source [file join [file dirname [info script]] marker_count.tcl]

# Time the tree as built in both modes, with the port budgets from its mean arrival
source [file join [file dirname [info script]] modes.tcl]
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
read_constraints

# Route globally; an overflow stops the stage with the crowded places in the congestion report
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
if {[catch {global_route -congestion_report_file $result_dir/congestion.rpt} message]} {
  puts "route: global routing overflows, see $result_dir/congestion.rpt"
  error $message
}
puts "route: global routing ends without overflow"

# Repair slew and setup on the global routes, then route the changed nets again. Slew keeps a margin, because the
# routed wires of bank read registers to the aligner came out longer than their global routes and past the limit. Hold is left to the repair on the
# extracted wires, because the global routes put the gated clocks of the input skid buffers up to 88 ps late at FF,
# and a hold repair here padded 530 ends, where the routed wires miss one, by 1.5 ps.
estimate_parasitics -global_routing
report_stage_timing route _global
global_route -start_incremental
repair_design -slew_margin $route_slew_margin
repair_timing -setup -setup_margin $route_setup_margin
detailed_placement
check_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_stage_timing route _repaired

# Stop before detailed routing if setup is still far from met, because the routed repair closes only near misses
set worst [worst_slack_all max]
if {$worst < $setup_target} {
  error "route: worst setup slack [format %.1f $worst] ps on the global routes misses the target of $setup_target ps"
}

# Repair antennas by the technology rules
set antenna_faults [check_antennas -report_file $result_dir/antenna_global.rpt]
if {$antenna_faults > 0} {
  repair_antennas -jumper_only
}

# Route in detail on the signal layers
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1] \
  -output_drc $result_dir/route_drc.rpt
puts "route: [marker_count $result_dir/route_drc.rpt] router markers after detailed routing"

# Fill every gap in the rows
filler_placement $filler_cells
check_placement
global_connect

set antenna_faults [check_antennas -report_file $result_dir/antenna.rpt]
puts "route: $antenna_faults antenna violations"

# Write the routed database before extraction, which drops the router's patches
write_db $result_dir/5_route.odb
write_def $result_dir/5_route.def

# Time the routed wires
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $result_dir/routed.spef
read_parasitics $result_dir/routed.spef
report_stage_timing route
