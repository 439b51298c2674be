# Spare cells and revision bits

# Collect the fixed cells' spans, by the bottom of the row that they stand in
proc fixed_spans {} {
  set block [ord::get_db_block]
  set heights {}
  foreach row [$block getRows] {
    dict set heights [lindex [$row getOrigin] 1] [[$row getSite] getHeight]
  }
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
      continue
    }
    set cell [$inst getBBox]
    dict for {bottom height} $heights {
      if {[$cell yMin] < $bottom + $height && [$cell yMax] > $bottom} {
        dict lappend taken $bottom [list [$cell xMin] [$cell xMax]]
      }
    }
  }
  return $taken
}

# List the free stretches of each row, between the fixed cells
proc free_spans {taken} {
  set spans {}
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    set start [$box xMin]
    set cells [expr {[dict exists $taken [$box yMin]] ? [dict get $taken [$box yMin]] : {}}]
    foreach cell [lsort -integer -index 0 $cells] {
      lassign $cell left right
      if {$left > $start} {
        lappend spans [list $row $start $left]
      }
      set start [expr {max($start, $right)}]
    }
    if {$start < [$box xMax]} {
      lappend spans [list $row $start [$box xMax]]
    }
  }
  return $spans
}

# Place cells side by side in one row, as near to a point in microns as a free stretch allows, and fix them there
proc place_side_by_side {insts x y} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set x [expr {round($x * $micron)}]
  set y [expr {round($y * $micron)}]
  set width 0
  foreach inst $insts {
    incr width [[$inst getMaster] getWidth]
  }
  global spare_taken
  if {![info exists spare_taken]} {
    set spare_taken [fixed_spans]
  }
  set best {}
  foreach span [free_spans $spare_taken] {
    lassign $span row start end
    set site_width [[$row getSite] getWidth]
    set origin [lindex [$row getOrigin] 0]
    if {$end - $start < $width} {
      continue
    }
    set left [expr {$x - $width / 2}]
    set left [expr {min(max($left, $start), $end - $width)}]
    set left [expr {$origin + int(ceil(double($left - $origin) / $site_width)) * $site_width}]
    if {$left + $width > $end} {
      set left [expr {$left - $site_width}]
    }
    if {$left < $start} {
      continue
    }
    set box [$row getBBox]
    set distance [expr {abs($left + $width / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $row $left]
    }
  }
  if {$best eq {}} {
    error "spares: no free stretch of [expr {double($width) / $micron}] um for [[lindex $insts 0] getName]"
  }
  lassign $best distance row left
  set bottom [lindex [$row getOrigin] 1]
  dict lappend spare_taken $bottom [list $left [expr {$left + $width}]]
  foreach inst $insts {
    $inst setOrient [$row getOrient]
    $inst setLocation $left $bottom
    $inst setPlacementStatus FIRM
    incr left [[$inst getMaster] getWidth]
  }
  return [expr {double($distance) / $micron}]
}

# Build one spare group, the mix and its tie cells, with every input on the group's tie-low net
proc add_spare_group {index} {
  global spare_mix spare_tie_low spare_tie_high
  set block [ord::get_db_block]
  set db [ord::get_db]
  set prefix [format spare_%02d_ $index]
  set tie_low [odb::dbInst_create $block [$db findMaster $spare_tie_low] ${prefix}tie_low]
  set tie_high [odb::dbInst_create $block [$db findMaster $spare_tie_high] ${prefix}tie_high]
  set low [odb::dbNet_create $block ${prefix}low]
  [$tie_low findITerm L] connect $low
  set insts [list $tie_low]
  foreach {role master} $spare_mix {
    set inst [odb::dbInst_create $block [$db findMaster $master] $prefix$role]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    lappend insts $inst
  }
  lappend insts $tie_high
  $low setDoNotTouch 1
  return $insts
}
