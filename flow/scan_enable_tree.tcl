# Scan enable tree

set block [ord::get_db_block]
set db [ord::get_db]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set root [[$block findBTerm scan_en] getNet]
set leaf_master [$db findMaster $scan_leaf_buffer_cell]
set buffer_master [$db findMaster $scan_buffer_cell]

# Cut a set of sinks along its longer side into as few parts as fit one buffer each, in count and in span
proc split_sinks {sinks limit span} {
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set parts [expr {([llength $sinks] + $limit - 1) / $limit}]
  if {$width + $height > $span} {
    set parts [expr {max($parts, 2)}]
  }
  if {$parts <= 1} {
    return [list $sinks]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $sinks]
  set cut [expr {round(double([llength $sinks]) * ($parts / 2) / $parts)}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $limit $span] \
    [split_sinks [lrange $sorted $cut end] $limit $span]]
}

# Collect the scan enable pins of the flops and clock gates with their places
set sinks {}
foreach iterm [$root getITerms] {
  set master [[[$iterm getInst] getMaster] getName]
  if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SE" && ([string match SDF* $master] || [string match ICG* $master])} {
    set box [[$iterm getInst] getBBox]
    lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}] $iterm]
  }
}

# Build the tree level by level from the flops up, each net named apart from its buffer, because a SPEF reader takes a
# net that shares a cell's name for that cell and drops its wire. Only the flops' clusters are held to a span, since
# the levels above would otherwise never join far clusters.
set level 0
set buffers 0
set tree_names {}
set span [expr {$scan_buffer_span * $micron}]
while {[llength $sinks] > $scan_buffer_fanout || $level == 0} {
  set next {}
  set index 0
  foreach group [split_sinks $sinks $scan_buffer_fanout [expr {$level == 0 ? $span : inf}]] {
    set name "scan_enable_${level}_$index"
    set buffer [odb::dbInst_create $block [expr {$level == 0 ? $leaf_master : $buffer_master}] $name]
    set net [odb::dbNet_create $block ${name}_out]
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $net
    set x 0.0
    set y 0.0
    foreach sink $group {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $net
      set x [expr {$x + [lindex $sink 0]}]
      set y [expr {$y + [lindex $sink 1]}]
    }
    set x [expr {$x / [llength $group]}]
    set y [expr {$y / [llength $group]}]
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    lappend tree_names $name
    lappend next [list $x $y [$buffer findITerm A]]
    incr index
    incr buffers
  }
  set sinks $next
  incr level
}
global_connect

# Keep the tree from later repairs, which would otherwise rebuild it by timing alone
if {[llength $tree_names] > 0} {
  set_dont_touch [get_cells $tree_names]
  set_dont_touch [get_nets [lmap name $tree_names {string cat $name _out}]]
}
puts "scan: scan_en tree of $buffers buffers in $level levels"
