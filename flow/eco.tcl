# Routed repair

set corners {slow fast}
set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] timing_report.tcl]
source [file join [file dirname [info script]] hold_repair.tcl]
source [file join [file dirname [info script]] marker_count.tcl]
set block [ord::get_db_block]

# Time the routed wires as extracted in both modes, with the port budgets from each corner's reference register. The
# parasitics are read again after the constraints, because the timer keeps the reduced nets that it made before a
# later set_load.
source [file join [file dirname [info script]] modes.tcl]
read_parasitics $::env(SPEF)
read_constraints
read_parasitics $::env(SPEF)
report_stage_timing eco _routed

# Count what misses, and leave the database as it is when nothing does or when the rounds are spent
set misses [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] + \
  ([worst_slack_all max] < $eco_setup_margin - 0.05) + ([worst_slack_all min] < $hold_margin - 0.05)}]
set count [open $result_dir/misses.txt w]
puts $count $misses
close $count
puts "eco: $misses misses (slew and capacitance pins, setup, hold)"
if {$misses == 0 || !$::env(ECO_REPAIR)} {
  exit
}

# Take each net's pins, their cells and places, to find later the nets whose wires no longer fit
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set members {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend members [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    dict set pins [$net getName] [lsort $members]
  }
  return $pins
}

# Repair what misses on the routed wires: slew and capacitance, then setup, then hold. A repair with nothing to mend
# is left out, because it would still resize cells for area and send their nets back to the router. Setup is mended
# up to its margin, which keeps the block's own 25 ps at SS with room for sign-off's reading, and hold up to its
# margin, because routing moves some scan paths below it and the chip's flat timing takes a few more ps.
# The router may detour nets that it was not asked to touch around the new cells (one grew from 8 to 22 fF and broke
# the slew limit), so the build runs this stage again on its own result while the extracted wires still miss.
remove_fillers
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set pins_before [net_pins]
global_route -start_incremental
if {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] > 0} {
  repair_design
}
if {[worst_slack_all max] < $eco_setup_margin} {
  repair_timing -setup -setup_margin $eco_setup_margin
}
if {[worst_slack_all min] < $hold_margin} {
  repair_hold
}

# Legalize the new and resized cells alone, with every other cell locked where it stands
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement

# Take the wires off every net whose pins changed or moved, and route those nets again
set pins_after [net_pins]
set rerouted 0
dict for {name members} $pins_after {
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $members} {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
}
set changed [llength [lmap inst [$block getInsts] {expr {[dict exists $masters [$inst getName]] && [dict get $masters [$inst getName]] eq [[$inst getMaster] getName] ? [continue] : 1}}]]
puts "eco: $changed cells new or resized, $rerouted nets to route again"
global_route -end_incremental
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1] \
  -output_drc $result_dir/eco_drc.rpt
puts "eco: [marker_count $result_dir/eco_drc.rpt] router markers after detailed routing"

# Fill the rows again
filler_placement $filler_cells
check_placement
global_connect

# Write the repaired database for the next round, which extracts it and times it again
write_db $result_dir/5_eco.odb
write_def $result_dir/5_eco.def
