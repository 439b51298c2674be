# Floorplan

source [file join [file dirname [info script]] open.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# Measure cell and macro area, counting each flop as its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  foreach {plain twin} $scan_cell_map {
    if {[string match ${plain}_* $name]} {
      set master [$db findMaster [string map [list $plain $twin] $name]]
      break
    }
  }
  set area [expr {[$master getWidth] * [$master getHeight] / ($micron * $micron)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the core for the target utilization at the die's aspect by solving
# aspect * h^2 + (aspect * (south + north) - (west + east)) * h = area for the core height h
foreach library [$db getLibs] {
  set site [$library findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set row_height [expr {[$site getHeight] / $micron}]
set site_width [expr {[$site getWidth] / $micron}]
set needed_area [expr {($cell_area + $macro_area) / $target_utilization}]
set linear [expr {$die_aspect * ($south_margin + $north_margin) - ($west_margin + $east_margin)}]
set sized_core_height [expr {(-$linear + sqrt($linear * $linear + 4.0 * $die_aspect * $needed_area)) / (2.0 * $die_aspect)}]

# Raise the core to whole rows over the bank height, because the banks must stand upright, and keep the die at
# its aspect around it. The core takes whole sites of the width, and the east margin takes the rest
set bank_height [expr {[[$db findMaster $bank_master] getHeight] / $micron}]
set core_rows [expr {int(ceil(max($sized_core_height, $bank_height) / $row_height - 1e-6))}]
set core_height [expr {$core_rows * $row_height}]
set die_height [expr {$south_margin + $core_height + $north_margin}]
set die_width [expr {round($die_aspect * $die_height * $micron) / $micron}]
set core_sites [expr {int(floor(($die_width - $west_margin - $east_margin) / $site_width + 1e-6))}]
set core_width [expr {$core_sites * $site_width}]
set core_llx $west_margin
set core_lly $south_margin
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]

# Record the sizing
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
set record [open $result_dir/floorplan.rpt w]
puts $record "cell_area_um2 [format %.2f $cell_area]"
puts $record "macro_area_um2 [format %.2f $macro_area]"
puts $record "needed_core_area_um2 [format %.2f $needed_area]"
puts $record "sized_core_height_um [format %.3f $sized_core_height]"
puts $record "bank_height_um [format %.3f $bank_height]"
puts $record "core_rows $core_rows"
puts $record "site_um [format %.3f $site_width] [format %.3f $row_height]"
puts $record "core_um [format %.3f $core_width] [format %.3f $core_height]"
puts $record "die_um [format %.3f $die_width] [format %.3f $die_height]"
puts $record "core_box_um [format %.3f $core_llx] [format %.3f $core_lly] [format %.3f $core_urx] [format %.3f $core_ury]"
puts $record "margins_um [format %.3f $south_margin] [format %.3f $north_margin] [format %.3f $core_llx] [format %.3f [expr {$die_width - $core_urx}]]"
puts $record "utilization [format %.4f $utilization]"
puts $record "utilization_bound [format %.4f [expr {($cell_area + $macro_area) / ($die_aspect * $core_height * $core_height)}]]"
close $record
puts "floorplan: die [format %.2f $die_width] x [format %.2f $die_height] um, core $core_rows rows, utilization [format %.1f [expr {100 * $utilization}]]%"

source [file join [file dirname [info script]] tracks.tcl]

# Find a macro's width in microns
proc macro_width {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "floorplan: no macro $name"
  }
  return [expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Count the lanes
set lanes 0
foreach inst [$block getInsts] {
  if {[regexp $lane_pattern [$inst getName] -> index]} {
    set lanes [expr {max($lanes, $index + 1)}]
  }
}
set west_lanes [expr {$lanes / 2}]

# Share the width left beside the west end and the centre among the lane strips
set centre_width 0.0
set column_width 0.0
foreach {kind name detail} $centre_layout {
  switch $kind {
    bank { set centre_width [expr {$centre_width + [macro_width $name]}] }
    zone { set centre_width [expr {$centre_width + $detail}] }
    north { set column_width [macro_width $name] }
    south { set centre_width [expr {$centre_width + max($column_width, [macro_width $name])}] }
  }
}
set lane_width [expr {($core_width - $west_end_width - $centre_width) / max($lanes, 1)}]
if {$lane_width < $least_channel} {
  error "floorplan: lane strips of [format %.2f $lane_width] um are narrower than $least_channel um"
}

# Place a macro on the site grid, fixed
proc place_bank {name x y orientation} {
  global core_llx site_width
  set x [expr {$core_llx + round(($x - $core_llx) / $site_width) * $site_width}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# Move a macro up or down to the nearest place that puts its first signal pin on a track of its layer. The
# banks' other pins lie at whole track pitches from the first, so the router then reaches every pin on a track
proc on_pin_tracks {name y direction} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  foreach mterm [[[$block findInst $name] getMaster] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
      break
    }
  }
  set grid [$block findTrackGrid [$box getTechLayer]]
  lassign [$grid getGridPatternY 0] origin count step
  set target [expr {$origin - ([$box yMin] + [$box yMax]) / 2}]
  set y [expr {round($y * $micron)}]
  if {$direction eq "up"} {
    set y [expr {$y + (($target - $y) % $step + $step) % $step}]
  } else {
    set y [expr {$y - (($y - $target) % $step + $step) % $step}]
  }
  return [expr {double($y) / $micron}]
}

# Place the centre from west to east, with the column's north bank under the core top
set zones [dict create]
set x [expr {$core_llx + $west_end_width + $west_lanes * $lane_width}]
foreach {kind name detail} $centre_layout {
  switch $kind {
    bank {
      place_bank $name $x [on_pin_tracks $name $core_lly up] $detail
      set x [expr {$x + [macro_width $name]}]
    }
    zone {
      dict set zones $name [list $x [expr {$x + $detail}]]
      set x [expr {$x + $detail}]
    }
    north {
      set height [expr {[[[$block findInst $name] getMaster] getHeight] / $micron}]
      place_bank $name $x [on_pin_tracks $name [expr {$core_ury - $height}] down] $detail
      set column_width [macro_width $name]
    }
    south {
      place_bank $name $x [on_pin_tracks $name $core_lly up] $detail
      set x [expr {$x + max($column_width, [macro_width $name])}]
    }
  }
}
set centre_east $x

# Guide each lane into its own strip, west lanes after the west end and east lanes after the centre
set lane_members [dict create]
foreach inst [$block getInsts] {
  if {[regexp $lane_pattern [$inst getName] -> index]} {
    dict lappend lane_members $index $inst
  }
}
for {set lane 0} {$lane < $lanes} {incr lane} {
  if {$lane < $west_lanes} {
    set strip_llx [expr {$core_llx + $west_end_width + $lane * $lane_width}]
  } else {
    set strip_llx [expr {$centre_east + ($lane - $west_lanes) * $lane_width}]
  }
  set strip_urx [expr {$strip_llx + $lane_width}]
  dict set zones lane_$lane [list $strip_llx $strip_urx]
  set region [odb::dbRegion_create $block lane_$lane]
  odb::dbBox_create $region [expr {round($strip_llx * $micron)}] [expr {round($core_lly * $micron)}] \
    [expr {round($strip_urx * $micron)}] [expr {round($core_ury * $micron)}]
  set group [odb::dbGroup_create $region lane_$lane]
  foreach inst [dict get $lane_members $lane] {
    $group addInst $inst
  }
}

# Guide the reset synchronizers and the register port into the west end, beside their pins, because the reset
# inputs have only their bound of one clk period to reach the first synchronizer stage
set west_end_urx [expr {$core_llx + $west_end_width}]
dict set zones west_end [list $core_llx $west_end_urx]
set region [odb::dbRegion_create $block west_end]
odb::dbBox_create $region [expr {round($core_llx * $micron)}] [expr {round($core_lly * $micron)}] \
  [expr {round($west_end_urx * $micron)}] [expr {round($core_ury * $micron)}]
set group [odb::dbGroup_create $region west_end]
foreach inst [$block getInsts] {
  foreach pattern $west_end_patterns {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      break
    }
  }
}

# Record the zones for the layout check
set record [open $result_dir/zones.rpt w]
puts $record "lanes $lanes"
puts $record "lane_width_um [format %.3f $lane_width]"
dict for {zone span} $zones {
  puts $record "$zone [format %.3f [lindex $span 0]] [format %.3f [lindex $span 1]]"
}
close $record

# Cut rows around the macros and insert taps
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source [file join [file dirname [info script]] power_grid.tcl]

# List the ports that start with a prefix, in bus order
proc ports_of {prefix} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match ${prefix}* [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# Find the tracks of a pin layer, in microns along an edge, on which a pin keeps a track pitch clear of the
# supply straps on that layer, because a margin of one row leaves no room to turn a wire round a strap's end
proc free_tracks {layer edge} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  set tracks [expr {$edge eq "west" ? [$grid getGridY] : [$grid getGridX]}]
  set clear [expr {[$tech_layer getWidth] / 2 + [$tech_layer getPitch]}]
  set straps {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
          continue
        }
        lappend straps [expr {$edge eq "west" ? [list [$box yMin] [$box yMax]] : [list [$box xMin] [$box xMax]]}]
      }
    }
  }
  set free {}
  foreach track $tracks {
    set clear_of_straps 1
    foreach strap $straps {
      if {$track + $clear > [lindex $strap 0] && $track - $clear < [lindex $strap 1]} {
        set clear_of_straps 0
        break
      }
    }
    if {$clear_of_straps} {
      lappend free [expr {double($track) / $micron}]
    }
  }
  return $free
}

# Spread pins evenly over the free tracks in stretches of one edge
proc spread_pins {ports edge layer spans} {
  global die_width die_height
  set free {}
  foreach along [free_tracks $layer $edge] {
    foreach span $spans {
      if {$along >= [lindex $span 0] && $along <= [lindex $span 1]} {
        lappend free $along
        break
      }
    }
  }
  set count [llength $free]
  set pins [llength $ports]
  if {$count < $pins} {
    error "floorplan: $pins pins on the $edge edge find only $count free $layer tracks"
  }
  set index 0
  foreach port $ports {
    set along [lindex $free [expr {int(($index + 0.5) * $count / $pins)}]]
    switch $edge {
      north { set location [list $along $die_height] }
      south { set location [list $along 0] }
      west { set location [list 0 $along] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# Take the stretches over a list of zones, kept a little inside each
proc zone_spans {zone_names} {
  global zones pin_inset
  return [lmap zone $zone_names {
    lassign [dict get $zones $zone] start end
    list [expr {$start + $pin_inset}] [expr {$end - $pin_inset}]
  }]
}

# Place the stream pins over the logic that takes them, the input streams north and the CU stream south, now that
# the straps that they keep clear of are laid
dict for {prefix zone_names} $north_pins {
  spread_pins [ports_of $prefix] north $north_pin_layer [zone_spans $zone_names]
}
dict for {prefix zone_names} $south_pins {
  spread_pins [ports_of $prefix] south $south_pin_layer [zone_spans $zone_names]
}

# Place the resets, clocks, register port and scan pins on the west edge
set west_ports {}
foreach prefix $west_pins {
  foreach name [ports_of $prefix] {
    if {$name ni $west_ports} {
      lappend west_ports $name
    }
  }
}
spread_pins $west_ports west $west_pin_layer [list [list [expr {$core_lly + $pin_inset}] [expr {$core_ury - $pin_inset}]]]

set_routing_layers -signal $signal_layers -clock $clock_layers

source [file join [file dirname [info script]] scan_swap.tcl]

# Spread the spare groups over the west logic, the channels between the banks and the east logic
source [file join [file dirname [info script]] spares.tcl]
set spare_columns {}
foreach {start end} [list $core_llx [expr {$core_llx + $west_end_width + $west_lanes * $lane_width}] $centre_east $core_urx] {
  set count [expr {int(ceil(($end - $start) / $spare_pitch))}]
  for {set column 0} {$column < $count} {incr column} {
    lappend spare_columns [expr {$start + ($column + 0.5) * ($end - $start) / $count}]
  }
}
foreach {kind name detail} $centre_layout {
  if {$kind eq "zone"} {
    lassign [dict get $zones $name] start end
    lappend spare_columns [expr {($start + $end) / 2.0}]
  }
}
set spare_groups 0
set spare_offset 0.0
foreach x [lsort -real $spare_columns] {
  for {set level 0} {$level < $spare_rows} {incr level} {
    set y [expr {$core_lly + ($level + 0.5) * $core_height / $spare_rows}]
    set insts [add_spare_group $spare_groups]
    set offset [place_side_by_side $insts $x $y]
    foreach inst $insts {
      $inst setDoNotTouch 1
    }
    set spare_offset [expr {max($spare_offset, $offset)}]
    incr spare_groups
  }
}
global_connect
puts "spares: $spare_groups groups of [expr {[llength $spare_mix] / 2}] cells, each within [format %.2f $spare_offset] um of its point"

# Keep the revision bits' nets from repair, with each tie-high output open
foreach inst [$block getInsts] {
  if {![regexp $revision_pattern [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      $iterm disconnect
      odb::dbNet_destroy $net
    } else {
      $net setDoNotTouch 1
    }
  }
}

write_db $result_dir/2_floorplan.odb
write_def $result_dir/2_floorplan.def
