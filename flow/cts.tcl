# Clock tree

set corners {slow fast}
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
source [file join [file dirname [info script]] timing_report.tcl]
source [file join [file dirname [info script]] hold_repair.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# Price clock wires on the layer that carries them
set_wire_rc -clock -layer $clock_wire_layer

# Take the bank clock pins off the clock, because the tree builder would give the banks a tree of their own
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks $inst
    [$inst findITerm clk] disconnect
  }
}

# Find the free x nearest to a point on a row, outside every bank and its halo
proc free_x {x y} {
  global banks micron macro_halo
  foreach bank $banks {
    set box [$bank getBBox]
    set left [expr {[$box xMin] / $micron - $macro_halo - 1.0}]
    set right [expr {[$box xMax] / $micron + $macro_halo + 1.0}]
    if {$x > $left && $x < $right && $y > [$box yMin] / $micron && $y < [$box yMax] / $micron} {
      return [expr {$x - $left < $right - $x ? $left : $right}]
    }
  }
  return $x
}

# Lay the clk trunk from the west pin to the middle of the core, one buffer a step. Every net made here is named apart
# from its driver, because a SPEF reader takes a net that shares its driver's name for that cell and drops its wire.
set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / $micron}]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $micron}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $micron}]
set clock_port [$block findBTerm clk]
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $micron}]
set steps [expr {int(ceil(($centre_x - $core_llx) / $trunk_step))}]
set port_net [$clock_port getNet]
set sinks [$port_net getITerms]
set driven $port_net
set trunk_names {}
for {set step 0} {$step <= $steps} {incr step} {
  set name clk_trunk_$step
  set x [expr {$core_llx + 1.0 + ($centre_x - $core_llx - 1.0) * $step / $steps}]
  set y [expr {$step == 0 ? $port_y : $centre_y}]
  set x [free_x $x $y]
  set buffer [odb::dbInst_create $block [$db findMaster $trunk_buffer] $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $driven
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
  $buffer setPlacementStatus PLACED
  lappend trunk_names $name
  set driven $net
}
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $driven
}
global_connect
detailed_placement
set_dont_touch [get_cells $trunk_names]
set_dont_touch [get_nets [lmap name [lrange $trunk_names 0 end-1] {string cat $name _out}]]
puts "cts: clk trunk of [llength $trunk_names] buffers to [format %.1f [free_x $centre_x $centre_y]] um"

# Take the nets behind the clock gates, those that clock port registers apart
set port_gated_nets {}
dict for {interface pins} [interface_registers] {
  foreach pin $pins {
    set net [[[$block findInst [get_name [get_cells -of_objects [get_pins $pin]]]] findITerm CLK] getNet]
    lappend port_gated_nets [$net getName]
  }
}
set gated_nets {}
set wide_gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
      continue
    }
    if {[$gated getName] in $port_gated_nets} {
      lappend gated_nets [$gated getName]
    } else {
      lappend wide_gated_nets [$gated getName]
    }
  }
}

# Take the tree builder's limits on slew and skew, and its options for the gated trees, where the layout tool has them
set tree_options [expr {[info exists ::env(TREE_OPTIONS)] ? $::env(TREE_OPTIONS) : {}}]
set gated_options [expr {[info exists ::env(GATED_TREE_OPTIONS)] ? $::env(GATED_TREE_OPTIONS) : {}}]

# Build the trees behind the clock gates first, so that the trees above them can balance against their delay. They
# hold nine in ten of the clock cells, so they are built of RVT cells sized for their load, and kept as built while
# the trees above them balance; left free, the builder speeds them up with SLVT cells four times the size. Trees that
# clock no port register take wider clusters, which saves roots and buffers above the gates (0.20 mW at TT). Wider
# clusters on every gated tree left the stream skid registers 38 ps off the mean at FF, over their 30 ps.
clock_tree_synthesis -clk_nets $gated_nets -buf_list $gated_buffers -root_buf $gated_root_buffer \
  -sink_clustering_buffer $gated_leaf_buffer -sink_clustering_max_diameter $gated_cluster_diameter {*}$tree_options \
  {*}$gated_options
clock_tree_synthesis -clk_nets $wide_gated_nets -buf_list $gated_buffers -root_buf $gated_root_buffer \
  -sink_clustering_buffer $gated_leaf_buffer -sink_clustering_max_diameter $gated_wide_cluster_diameter {*}$tree_options \
  {*}$gated_options
puts "cts: [llength $gated_nets] gated trees of port registers, [llength $wide_gated_nets] with wider clusters"
set gated_cells {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    lappend gated_cells [$inst getName]
  }
}
set_dont_touch [get_cells $gated_cells]

# Build the trees below the trunk and on cfg_clk. The cluster diameter is kept under a channel's width, because a leaf
# whose registers lie on both sides of a bank routes around or over it and misses the clock slew limit.
clock_tree_synthesis -clk_nets [list [$driven getName] [[[$block findBTerm cfg_clk] getNet] getName]] \
  -buf_list $clock_buffers -root_buf $clock_root_buffer -sink_clustering_max_diameter $clock_cluster_diameter {*}$tree_options
puts "cts: [llength $gated_cells] cells behind the clock gates"

# Delay the cfg_clk tree to the mean insertion of the clk tree, one buffer at a time at its root, because in shift mode
# both clocks come from one tester edge and the register port's crossings then need hold like any other path
estimate_parasitics -placement
set port_net [[$block findBTerm cfg_clk] getNet]
set delay_buffers 0
set gap [expr {[mean_register_arrival clk slow] - [mean_register_arrival cfg_clk slow]}]
while {$gap > $clock_match_tolerance} {
  set name cfg_clk_delay_$delay_buffers
  set buffer [odb::dbInst_create $block [$db findMaster $clock_delay_buffer] $name]
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  set port_box [[lindex [[$block findBTerm cfg_clk] getBPins] 0] getBBox]
  $buffer setLocation [expr {[$port_box xMax] + round($macro_halo * $micron)}] [$port_box yMin]
  $buffer setPlacementStatus PLACED
  incr delay_buffers
  estimate_parasitics -placement
  set gap [expr {[mean_register_arrival clk slow] - [mean_register_arrival cfg_clk slow]}]
}
puts "cts: cfg_clk delayed by $delay_buffers buffers to [format %.0f $gap] ps before clk"
if {$delay_buffers > 0} {
  set_dont_touch [get_cells cfg_clk_delay_*]
}

# Hang each bank's clock pin on the register tree, through a buffer of its own at the pin, which keeps the pin's 25 fF
# off the tree, from a net that feeds clock gates nearby (record 02). The bank should see its clock a little ahead of
# the gated registers around it, which eases its 50 ps hold. Feeds lie at every depth of the tree above the gates, and
# the nearest one clocked the window banks 14 ps after the mean, so that 685 hold strings ended at bank pins. Each
# bank therefore takes, among the feeds within bank_feed_distance and the nets one level above them, the one that
# brings its clock nearest to bank_clock_lead before the mean at both corners.
set gate_feeds {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && ![string match $spare_pattern [$inst getName]]} {
    set net [[$inst findITerm CLK] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend gate_feeds [list [$iterm getInst] $net]
      }
    }
  }
}
# The nets one level above the feeds arrive a buffer's delay earlier, and serve where every feed nearby is late
foreach feed $gate_feeds {
  set above [[[lindex $feed 0] findITerm A] getNet]
  foreach iterm [$above getITerms] {
    if {[$iterm isOutputSignal] && [string match clkbuf_* [[$iterm getInst] getName]]} {
      lappend gate_feeds [list [$iterm getInst] $above]
    }
  }
}
set gate_feeds [lsort -unique $gate_feeds]
estimate_parasitics -placement
set bank_targets [dict create]
foreach corner {slow fast} {
  dict set bank_targets $corner [expr {[mean_register_arrival clk $corner] - $bank_clock_lead}]
}
set bank_index 0
foreach bank $banks {
  set pin_box [[$bank findITerm clk] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set candidates {}
  foreach feed $gate_feeds {
    lassign [[lindex $feed 0] getLocation] x y
    lappend candidates [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] [lindex $feed 1]]
  }
  set candidates [lsort -real -index 0 $candidates]
  set name clk_bank_$bank_index
  set buffer [odb::dbInst_create $block [$db findMaster $bank_clock_buffer] $name]
  set bank_net [odb::dbNet_create $block ${name}_out]
  $bank_net setSigType CLOCK
  [$buffer findITerm Y] connect $bank_net
  [$bank findITerm clk] connect $bank_net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  set best ""
  set best_score inf
  foreach candidate $candidates {
    lassign $candidate distance net
    if {$best ne "" && $distance > $bank_feed_distance * $micron} {
      break
    }
    [$buffer findITerm A] connect $net
    estimate_parasitics -placement
    set score 0.0
    foreach corner {slow fast} {
      set arrival [clock_arrival [get_pins [$bank getName]/clk] clk $corner]
      set score [expr {$arrival eq "" ? inf : max($score, abs($arrival - [dict get $bank_targets $corner]))}]
    }
    if {$score < $best_score} {
      set best_score $score
      set best $candidate
    }
    [$buffer findITerm A] disconnect
  }
  lassign $best distance net
  [$buffer findITerm A] connect $net
  puts "cts: [$bank getName] clocked from [$net getName] through $name, [format %.1f [expr {$distance / $micron}]] um away,\
    [format %.1f $best_score] ps off its target"
  incr bank_index
}
estimate_parasitics -placement
set_dont_touch [get_cells clk_bank_*]

# Hang late port registers' leaves higher on the tree. The builder balances the ungated registers at SS against gated
# branches of RVT cells and clock gates, which speed up more from SS to FF than its SLVT cells, so the ungated leaves
# of the stream skid buffers landed 20 ps late at SS and 31 ps at FF, over the 30 ps that port registers may stand off
# the mean. Each leaf whose port registers stand more than port_arrival_goal off it at either corner takes its input
# from the net above, while that brings them nearer the mean at both corners and leaves the buffer above other loads.
# A move also loads the net above, so it stands only if no other port register then lands further off than the goal
# or than it stood before: unguarded, moves under one gate in a trial pushed their neighbours 90 to 130 ps off.
proc port_arrival_offset {pins means} {
  set worst 0.0
  foreach pin $pins {
    foreach corner {slow fast} {
      set arrival [clock_arrival [get_pins $pin] clk $corner]
      if {$arrival ne ""} {
        set worst [expr {max($worst, abs($arrival - [dict get $means $corner]))}]
      }
    }
  }
  return $worst
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

estimate_parasitics -placement
set means [dict create slow [mean_register_arrival clk slow] fast [mean_register_arrival clk fast]]
set leaf_pins [dict create]
set port_pins {}
dict for {interface pins} [interface_registers] {
  foreach pin $pins {
    lappend port_pins $pin
    if {[port_arrival_offset [list $pin] $means] > $port_arrival_goal} {
      set leaf [net_driver [[[$block findInst [get_name [get_cells -of_objects [get_pins $pin]]]] findITerm CLK] getNet]]
      if {$leaf ne "" && [string match clkbuf_* [$leaf getName]]} {
        dict lappend leaf_pins [$leaf getName] $pin
      }
    }
  }
}
dict for {name pins} $leaf_pins {
  set leaf [$block findInst $name]
  set kept [$leaf isDoNotTouch]
  $leaf setDoNotTouch 0
  set input [$leaf findITerm A]
  set before [port_arrival_offset $pins $means]
  set offset $before
  set others [lmap pin $port_pins {expr {$pin in $pins ? [continue] : $pin}}]
  set others_bound [expr {max($port_arrival_goal, [port_arrival_offset $others $means])}]
  while {$offset > $port_arrival_goal} {
    set parent [net_driver [$input getNet]]
    if {$parent eq "" || ![string match clkbuf_* [$parent getName]] || [llength [[[$parent findITerm Y] getNet] getITerms]] < 3} {
      break
    }
    set old_net [$input getNet]
    $input disconnect
    $input connect [[$parent findITerm A] getNet]
    estimate_parasitics -placement
    set moved [port_arrival_offset $pins $means]
    if {$moved >= $offset || [port_arrival_offset $others $means] > $others_bound} {
      $input disconnect
      $input connect $old_net
      estimate_parasitics -placement
      break
    }
    set offset $moved
  }
  $leaf setDoNotTouch $kept
  puts "cts: leaf $name of [llength $pins] late port registers, [format %.1f $before] ps off the mean, now [format %.1f $offset] ps"
}
global_connect
detailed_placement

# Order the scan chains along the built tree, so that a register's scan input mostly comes from one on its own leaf
source [file join [file dirname [info script]] scan_order.tcl]

# Time the built tree in both modes, with the port budgets counted from the mean arrival
set ::clock_tree_built 1
source [file join [file dirname [info script]] modes.tcl]
estimate_parasitics -placement
read_constraints
report_clock_arrivals $result_dir/clock_built.rpt cts
report_stage_timing cts _built

# Repair setup, then hold in every scene, and legalize
repair_timing -setup -setup_margin $cts_setup_margin
repair_hold
detailed_placement
check_placement

# Report the tree and the timing
estimate_parasitics -placement
report_clock_arrivals $result_dir/clock.rpt cts
report_stage_timing cts

write_db $result_dir/4_cts.odb
write_def $result_dir/4_cts.def
