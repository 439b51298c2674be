# Placement

source [file join [file dirname [info script]] open.tcl]

# Place once to find the scan order
global_placement -density $place_density

# Stitch the chains by location
source [file join [file dirname [info script]] scan_stitch.tcl]

# Place again for timing, with scan_en kept whole, because its tree is built on the flops' final places
set_dont_touch [get_nets scan_en]
global_placement -timing_driven -density $place_density
unset_dont_touch [get_nets scan_en]

# Move each clock gate to the centre of its registers. Placement leaves a gate beside the logic of its enable, up to
# 200 um from its registers, and the gated tree would start with that wire. The scan_en tree then takes the gate
# where it stands.
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if {$gated eq "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$gated getITerms] {
    if {![$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $xs] > 0} {
    $inst setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  }
}

# Buffer scan_en by location; the tree is kept from later repairs
source [file join [file dirname [info script]] scan_enable_tree.tcl]

# Drop the lane guides, because the legalizer would treat them as fences against repair and scan buffers
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# Buffer the ports; scan_en and scan_mode need their own, because case analysis holds them
buffer_ports
foreach port {scan_en scan_mode} {
  insert_buffer -net [get_nets $port] -buffer_cell $scan_buffer_cell -buffer_name ${port}_port -net_name ${port}_port
}

# Repair and legalize
estimate_parasitics -placement
repair_design
repair_timing -setup

# Stand each revision bit's tie cells side by side at the read logic that takes the bit, fixed, so that a metal
# revision can move the bit's net between them
source [file join [file dirname [info script]] spares.tcl]
set revision_pairs [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp $revision_pattern [$inst getName] -> bit kind]} {
    dict set revision_pairs $bit $kind $inst
  }
}
if {[dict size $revision_pairs] != 8} {
  error "place: [dict size $revision_pairs] revision bits found, 8 expected"
}
set micron [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
dict for {bit pair} $revision_pairs {
  set low [dict get $pair low]
  set high [dict get $pair high]
  set net [[$low findITerm L] getNet]
  if {$net eq "NULL"} {
    set net [[$high findITerm H] getNet]
  }
  if {$net eq "NULL"} {
    error "place: revision bit $bit drives nothing from either tie cell"
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
    }
  }
  set insts [list $low $high]
  set offset [place_side_by_side $insts [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  foreach inst $insts {
    $inst setDoNotTouch 1
  }
  puts "place: revision bit $bit [format %.2f $offset] um from its read logic"
}

detailed_placement
check_placement

# Stop on unconstrained endpoints and open supplies
check_setup -verbose -unconstrained_endpoints > $result_dir/unconstrained.rpt
set unconstrained [open $result_dir/unconstrained.rpt]
set lines [read $unconstrained]
close $unconstrained
if {[string match *unconstrained* $lines]} {
  error "place: unconstrained endpoints, see $result_dir/unconstrained.rpt"
}
check_power_grid -net VDD
check_power_grid -net VSS

# Report setup at the slow corner from estimated wires
estimate_parasitics -placement
report_worst_slack -max -digits 1 > $result_dir/place_slack.rpt
report_tns -digits 1 >> $result_dir/place_slack.rpt
report_checks -path_delay max -group_path_count 20 -format end > $result_dir/place_endpoints.rpt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $result_dir/place_path.rpt
set worst [sta::worst_slack -max]
set verdict [expr {$worst >= $setup_target ? "meets" : "misses"}]
puts "place: worst setup slack [format %.1f $worst] ps $verdict the target of $setup_target ps"

write_db $result_dir/3_place.odb
write_def $result_dir/3_place.def
write_verilog $result_dir/3_place.v
