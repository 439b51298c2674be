# Scan enable tree

set block [ord::get_db_block]
set db [ord::get_db]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set root [[$block findBTerm scan_en] getNet]
set buffer_master [$db findMaster $scan_buffer_cell]

# Cut a set of sinks along its longer side into as few parts as fit one buffer each
proc split_sinks {sinks limit} {
  set parts [expr {([llength $sinks] + $limit - 1) / $limit}]
  if {$parts <= 1} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $sinks]
  set cut [expr {round(double([llength $sinks]) * ($parts / 2) / $parts)}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $limit] [split_sinks [lrange $sorted $cut end] $limit]]
}

# Collect the scan enable pins with their places
set sinks {}
foreach iterm [$root getITerms] {
  if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SE" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
    set box [[$iterm getInst] getBBox]
    lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}] $iterm]
  }
}

# Build the tree level by level from the flops up
set level 0
set buffers 0
set tree_names {}
while {[llength $sinks] > $scan_buffer_fanout} {
  set next {}
  set index 0
  foreach group [split_sinks $sinks $scan_buffer_fanout] {
    set name "scan_enable_${level}_$index"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block $name]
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
  set_dont_touch [get_nets $tree_names]
}
puts "scan: scan_en tree of $buffers buffers in $level levels"
