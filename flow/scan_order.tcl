# Scan chain order along the clock tree

set block [ord::get_db_block]
source [file join [file dirname [info script]] scan_common.tcl]

# Tell the buffers and inverters that repair put on a flop's output, clock inverters too, since the placement's repair
# may buffer a scan path with one. Spare cells pass nothing.
proc passes_data {inst} {
  global spare_pattern
  set master [[$inst getMaster] getName]
  set passes [expr {[string match BUF* $master] || [string match INV* $master] || [string match CKINV* $master]}]
  return [expr {$passes && ![string match $spare_pattern [$inst getName]]}]
}

# Find the scan input that a net reaches through them
proc next_scan_pin {start} {
  set found {}
  set nets [list $start]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" || ($pin eq "D" && [string match DLL* [[$inst getMaster] getName]])} {
        lappend found $iterm
      } elseif {[passes_data $inst]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  if {[llength $found] > 1} {
    error "scan: [$start getName] reaches [llength $found] scan inputs"
  }
  return [lindex $found 0]
}

# Take the cell that drives a net, and count the pins and ports that it feeds
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc load_count {net} {
  return [expr {[llength [$net getITerms]] - ([net_driver $net] eq "" ? 0 : 1) + [llength [$net getBTerms]]}]
}

# Take the net on a scan cell's output
proc scan_output_net {inst} {
  set pin [$inst findITerm QN]
  if {$pin eq "NULL"} {
    set pin [$inst findITerm Q]
  }
  return [$pin getNet]
}

# Read the chains as stitched: the pin that feeds each chain, its cells and the pin that takes its last output
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set iterm [next_scan_pin [[$block findBTerm "scan_in\[$chain\]"] getNet]]
  set head [$iterm getNet]
  set cells {}
  while {$iterm ne ""} {
    set inst [$iterm getInst]
    lappend cells $inst
    set iterm [next_scan_pin [scan_output_net $inst]]
  }

  # Walk back from the scan output to the last cell. The pin to stitch again is the first one on the way that feeds
  # the scan output alone, because repair may have hung logic on the buffers next to the last cell.
  set tail [$block findBTerm "scan_out\[$chain\]"]
  set net [$tail getNet]
  set own 1
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![passes_data $driver]} {
      break
    }
    set own [expr {$own && [load_count $net] == 1}]
    if {$own} {
      set tail [$driver findITerm A]
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$driver ne [lindex $cells end]} {
    error "scan: chain $chain ends on [[lindex $cells end] getName], but scan_out\[$chain\] reads [$net getName]"
  }
  lappend chains [list $head $cells $tail]
}

# Group the clk registers by the leaf net on their clock pins, and keep the cfg_clk registers apart
set leaves [dict create]
set port_flops {}
foreach chain $chains {
  foreach inst [lindex $chain 1] {
    if {[string match DLL* [[$inst getMaster] getName]]} {
      set lockup $inst
      continue
    }
    set box [$inst getBBox]
    set place [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
    if {[clock_source [$inst findITerm CLK]] eq "cfg_clk"} {
      lappend port_flops $place
    } else {
      dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $place
    }
  }
}

# Take the centre of a list of places
proc centre {places} {
  set count [llength $places]
  set x [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 0}]] / $count}]
  set y [expr {[tcl::mathop::+ {*}[lmap place $places {lindex $place 1}]] / $count}]
  return [list $x $y]
}

# Cut the leaves into bands from south to north, one band a chain, splitting a leaf only at a band's edge. Chain 0
# is shorter by its cfg_clk segment and lockup latch.
set by_height {}
dict for {leaf places} $leaves {
  lappend by_height [list {*}[centre $places] [lsort -integer -index 1 $places]]
}
set by_height [lsort -integer -index 1 $by_height]
set bands {}
set band {}
set chain 0
set room [expr {[llength [lindex $chains 0 1]] - [llength $port_flops] - 1}]
foreach leaf $by_height {
  set places [lindex $leaf 2]
  while {[llength $places] > 0} {
    set part [lrange $places 0 [expr {$room - 1}]]
    set places [lrange $places [llength $part] end]
    lappend band $part
    incr room -[llength $part]
    if {$room == 0} {
      lappend bands $band
      set band {}
      incr chain
      set room [expr {$chain < [llength $chains] ? [llength [lindex $chains $chain 1]] : 0}]
    }
  }
}
if {[llength $band] > 0 || [llength $bands] != [llength $chains]} {
  error "scan: the leaves fill [llength $bands] bands for [llength $chains] chains"
}

# Walk each band eastward through its southern leaves and back westward through its northern ones, so that both
# ends lie near the scan pins on the west edge and the registers of a leaf follow each other
proc band_order {band} {
  set parts [lmap part $band {list {*}[centre $part] $part}]
  set middle [lindex [lsort -integer [lmap part $parts {lindex $part 1}]] [expr {[llength $parts] / 2}]]
  set outward {}
  set homeward {}
  foreach part $parts {
    if {[lindex $part 1] < $middle} {
      lappend outward $part
    } else {
      lappend homeward $part
    }
  }
  set order {}
  foreach part [lsort -integer -index 0 $outward] {
    lappend order {*}[lmap place [lsort -integer -index 0 [lindex $part 2]] {lindex $place 2}]
  }
  foreach part [lsort -integer -decreasing -index 0 $homeward] {
    lappend order {*}[lmap place [lsort -integer -decreasing -index 0 [lindex $part 2]] {lindex $place 2}]
  }
  return $order
}

set new_chains {}
foreach chain $chains band $bands {
  set cells [clear_chain_end [band_order $band]]
  if {[llength $new_chains] == 0} {
    set port_order [clear_chain_end [lmap place [lsort -integer -index 0 $port_flops] {lindex $place 2}]]
    set cells [concat $port_order [list $lockup] $cells]
  }
  lappend new_chains [list [lindex $chain 0] $cells [lindex $chain 2]]
}

# Stitch the new order, leaving buffers that fed only scan inputs without loads
foreach chain $new_chains {
  lassign $chain previous cells tail
  foreach inst $cells {
    set pin [$inst findITerm SI]
    if {$pin eq "NULL"} {
      set pin [$inst findITerm D]
    }
    $pin disconnect
    $pin connect $previous
    set previous [scan_output_net $inst]
  }
  $tail disconnect
  $tail connect $previous
}

# Remove the buffers and inverters that now drive nothing
set removed 0
set swept 1
while {$swept} {
  set swept 0
  foreach inst [$block getInsts] {
    if {![passes_data $inst]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set swept 1
    }
  }
}

# Report the chains and how often neighbours share a leaf
set report [open $result_dir/scan_chains.rpt w]
set shared 0
set hops 0
set lengths {}
foreach chain $new_chains {
  set cells [lindex $chain 1]
  lappend lengths [llength $cells]
  for {set index 1} {$index < [llength $cells]} {incr index} {
    set before [[[lindex $cells [expr {$index - 1}]] findITerm CLK] getNet]
    set after [[[lindex $cells $index] findITerm CLK] getNet]
    incr hops
    if {$before eq $after} {
      incr shared
    }
  }
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts $report "chains [llength $new_chains]"
puts $report "lengths $lengths"
puts $report "spread [format %.4f [expr {double($longest - $shortest) / $longest}]]"
puts $report "hops $hops"
puts $report "hops_on_one_leaf $shared"
puts $report "buffers_removed $removed"
close $report
puts "scan: chains ordered along the clock tree, $shared of $hops hops on one leaf, $removed buffers removed"
