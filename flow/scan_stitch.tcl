# Scan chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set micron [expr {double([$block getDbUnitsPerMicron])}]
source [file join [file dirname [info script]] scan_common.tcl]

# Take a cell's placed centre in microns
proc location {inst} {
  global micron
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]]
}

# Sort the scan flops by clock domain
set core_flops {}
set port_flops {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]] || [string match $spare_pattern [$inst getName]]} {
    continue
  }
  set source [clock_source [$inst findITerm CLK]]
  lassign [location $inst] x y
  switch $source {
    clk { lappend core_flops [list $x $y $inst] }
    cfg_clk { lappend port_flops [list $x $y $inst] }
    default { error "scan: [$inst getName] is clocked from '$source'" }
  }
}
set flop_count [expr {[llength $core_flops] + [llength $port_flops]}]

# Share the flops out so that no two chains differ by more than one flop
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend lengths [expr {$flop_count / $scan_chains + ($chain < $flop_count % $scan_chains ? 1 : 0)}]
}

# Order a stripe of flops eastward along its lower half and back westward along its upper half,
# so that both ends of the chain lie near the scan pins on the west edge
proc loop_order {flops} {
  set by_height [lsort -real -index 1 $flops]
  set half [expr {[llength $by_height] / 2}]
  set outward [lsort -real -increasing -index 0 [lrange $by_height 0 [expr {$half - 1}]]]
  set homeward [lsort -real -decreasing -index 0 [lrange $by_height $half end]]
  return [lmap flop [concat $outward $homeward] {lindex $flop 2}]
}

# Cut the core flops into stripes from south to north, the first one shortened by the cfg_clk segment
set core_flops [lsort -real -index 1 $core_flops]
set chains {}
set taken 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [lindex $lengths $chain]
  if {$chain == 0} {
    set length [expr {$length - [llength $port_flops]}]
  }
  lappend chains [loop_order [lrange $core_flops $taken [expr {$taken + $length - 1}]]]
  incr taken $length
}

# Find or make a net by name
proc scan_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# Take an output port off its tie cell or buffer, and drop what then drives nothing
proc free_output {bterm} {
  set net [$bterm getNet]
  $bterm disconnect
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0} {
      break
    }
    odb::dbNet_destroy $net
    set net NULL
    if {$driver ne "NULL"} {
      set input [$driver findITerm A]
      if {$input ne "NULL"} {
        set net [$input getNet]
      }
      odb::dbInst_destroy $driver
    }
  }
}

# Take the net on a flop's output, making one for a flop that nothing reads
proc output_net {inst} {
  set pin [$inst findITerm QN]
  if {[$pin getNet] eq "NULL"} {
    $pin connect [scan_net "[$inst getName]_scan"]
  }
  return [$pin getNet]
}

# Stitch each chain from scan_in to scan_out
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order [lindex $chains $chain]
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$previous eq "NULL"} {
    set previous [scan_net "scan_in_$chain"]
    [$block findBTerm "scan_in\[$chain\]"] connect $previous
  }

  # Route chain 0 through the cfg_clk flops and a lockup latch, which no synchronizer's first stage may feed
  if {$chain == 0 && [llength $port_flops] > 0} {
    set port_order [clear_chain_end [loop_order $port_flops]]
    foreach inst $port_order {
      [$inst findITerm SI] connect $previous
      set previous [output_net $inst]
    }
    set last_port [lindex $port_order end]
    set lockup [odb::dbInst_create $block [$db findMaster $lockup_cell] scan_lockup_0]
    [$lockup findITerm D] connect $previous
    [$lockup findITerm CLK] connect [[$last_port findITerm CLK] getNet]
    set previous [scan_net scan_lockup_0_q]
    [$lockup findITerm Q] connect $previous
    lassign [location $last_port] x y
    $lockup setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
    $lockup setPlacementStatus PLACED
  }

  set order [clear_chain_end $order]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }
  set out [$block findBTerm "scan_out\[$chain\]"]
  free_output $out
  $out connect $previous
}
global_connect

# Report the chains
set report [open $result_dir/scan_chains.rpt w]
set shortest $flop_count
set longest 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [llength [lindex $chains $chain]]
  if {$chain == 0} {
    incr length [llength $port_flops]
  }
  set shortest [expr {min($shortest, $length)}]
  set longest [expr {max($longest, $length)}]
  puts $report "chain $chain flops $length"
}
puts $report "flops $flop_count"
puts $report "cfg_clk_flops [llength $port_flops]"
puts $report "spread [format %.4f [expr {double($longest - $shortest) / $longest}]]"
close $report
puts "scan: $scan_chains chains of $shortest to $longest flops, [llength $port_flops] on cfg_clk behind a lockup latch"
