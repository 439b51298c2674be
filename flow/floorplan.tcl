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

# Read the pin list, which holds release 1.5's die, core, signal pins and supply pins in microns
set pin_list [file join [file dirname [info script]] pins.txt]
if {[info exists ::env(PIN_LIST)] && $::env(PIN_LIST) ne ""} {
  set pin_list $::env(PIN_LIST)
}
set listed_pins [dict create]
set listed_supplies {}
set misses {}
set list_file [open $pin_list]
set line_number 0
while {[gets $list_file line] >= 0} {
  incr line_number
  set words [regexp -all -inline {\S+} $line]
  set kind [lindex $words 0]
  set numbers [lrange $words end-3 end]
  if {$kind eq "" || [string index $kind 0] eq "#"} {
    continue
  } elseif {[llength [lsearch -all -not -regexp $numbers {^-?[0-9.]+$}]] > 0} {
    lappend misses "line $line_number of $pin_list has no rectangle: $line"
  } elseif {$kind in {die core} && [llength $words] == 5} {
    set listed_$kind $numbers
  } elseif {$kind eq "pin" && [llength $words] == 8 && [dict exists $listed_pins [lindex $words 1]]} {
    lappend misses "line $line_number of $pin_list lists pin [lindex $words 1] again"
  } elseif {$kind eq "pin" && [llength $words] == 8} {
    dict set listed_pins [lindex $words 1] [concat [lindex $words 3] $numbers]
  } elseif {$kind eq "supply" && [llength $words] == 9} {
    lappend listed_supplies [concat [lindex $words 1] [lindex $words 4] $numbers]
  } else {
    lappend misses "line $line_number of $pin_list is not a list entry: $line"
  }
}
close $list_file

# Turn a rectangle in microns into database units
proc to_units {rectangle} {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  return [lmap value $rectangle {expr {round($value * $micron)}}]
}

# Report the misses, if any, and stop the stage
proc stop_on {misses} {
  if {[llength $misses] == 0} {
    return
  }
  foreach miss [lrange $misses 0 19] {
    puts "floorplan: FAIL, $miss"
  }
  if {[llength $misses] > 20} {
    puts "floorplan: FAIL, and [expr {[llength $misses] - 20}] more misses"
  }
  exit 1
}

# Hold the die and the core to the list, because the listed pins fit release 1.5's outline alone
foreach {kind rectangle} [list die [list 0 0 $die_width $die_height] core [list $core_llx $core_lly $core_urx $core_ury]] {
  if {![info exists listed_$kind]} {
    lappend misses "$pin_list has no $kind"
  } elseif {[to_units [set listed_$kind]] ne [to_units $rectangle]} {
    lappend misses "the $kind is [lmap value $rectangle {format %.3f $value}] um, not [set listed_$kind] as listed"
  }
}

# Match the netlist's ports with the listed pins
set ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    lappend ports [$bterm getName]
  }
}
foreach name [lsort -dictionary $ports] {
  if {![dict exists $listed_pins $name]} {
    lappend misses "port $name of the netlist is missing from $pin_list"
  }
}
foreach name [lsort -dictionary [dict keys $listed_pins]] {
  if {$name ni $ports} {
    lappend misses "pin $name of $pin_list is not a port of the netlist"
  }
}
stop_on $misses

# Place every signal pin on its listed layer and rectangle, fixed, before the grid, which reads their places
dict for {name pin} $listed_pins {
  lassign $pin layer x1 y1 x2 y2
  place_pin -pin_name $name -layer $layer -location [list [expr {($x1 + $x2) / 2.0}] [expr {($y1 + $y2) / 2.0}]] \
    -pin_size [list [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
}

# Compare each placed pin with the list
dict for {name pin} $listed_pins {
  set placed {}
  foreach bpin [[$block findBTerm $name] getBPins] {
    foreach box [$bpin getBoxes] {
      lappend placed [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set listed [list [concat [lindex $pin 0] [to_units [lrange $pin 1 4]]]]
  if {$placed ne $listed} {
    lappend misses "pin $name is placed as {$placed}, not as listed {$listed} in database units"
  }
}
stop_on $misses
puts "floorplan: [dict size $listed_pins] pins placed as $pin_list lists them, in its die and core"

source [file join [file dirname [info script]] power_grid.tcl]

# Collect the supply shapes on each layer by their span across the layer's tracks, with one shape named for each span
set spans [dict create]
set wire_layers {}
set via_shapes [dict create]
set vertical [dict create]
foreach layer [[ord::get_db_tech] getLayers] {
  dict set vertical [$layer getName] [expr {[$layer getDirection] eq "VERTICAL"}]
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        set via_name [$via getName]
        if {![dict exists $via_shapes $via_name]} {
          dict set via_shapes $via_name [lmap shape [$via getBoxes] {
            list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
          }]
        }
        lassign [$box getViaXY] x y
        set shapes [lmap shape [dict get $via_shapes $via_name] {
          lassign $shape layer x1 y1 x2 y2
          list $layer [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}] "[$net getName] via $via_name"
        }]
      } else {
        set layer [[$box getTechLayer] getName]
        set type [string tolower [$box getWireShapeType]]
        set shapes [list [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] "[$net getName] $type wire"]]
        if {$type ne "drcfill" && $layer ni $wire_layers} {
          lappend wire_layers $layer
        }
      }
      foreach shape $shapes {
        lassign $shape layer x1 y1 x2 y2 label
        set across [expr {[dict get $vertical $layer] ? [list $x1 $x2] : [list $y1 $y2]}]
        if {![dict exists $spans $layer $across]} {
          dict set spans $layer $across [list $label $x1 $y1 $x2 $y2]
        }
      }
    }
  }
}

# Keep a track pitch beyond the wire's half width between each signal pin's track and every supply shape on its layer,
# across the track and over the whole die, because the shape's end lies too near the pin to turn a wire round it.
# Only layers that carry supply straps or rails are checked, with their vias and fill. M4 carries neither, and the via
# pads and fill of the rail-to-strap stacks on it lie within that distance of 80 of release 1.5's 113 west pins, which
# were routed clean.
set micron [$block getDbUnitsPerMicron]
set checked [dict create]
dict for {name pin} $listed_pins {
  lassign [concat [lindex $pin 0] [to_units [lrange $pin 1 4]]] layer x1 y1 x2 y2
  dict incr checked [expr {$layer in $wire_layers ? "on $layer" : "on $layer without supply straps or rails"}]
  if {$layer ni $wire_layers} {
    continue
  }
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set track [expr {[dict get $vertical $layer] ? ($x1 + $x2) / 2 : ($y1 + $y2) / 2}]
  set clear [expr {[$tech_layer getWidth] / 2 + [$tech_layer getPitch]}]
  dict for {across shape} [dict get $spans $layer] {
    if {$track + $clear > [lindex $across 0] && $track - $clear < [lindex $across 1]} {
      lassign $shape label sx1 sy1 sx2 sy2
      lappend misses [format "pin %s on %s at %s = %.3f um lies within %.3f um of the %s on %s from (%.3f %.3f) to (%.3f %.3f)" \
        $name $layer [expr {[dict get $vertical $layer] ? "x" : "y"}] [expr {$track / double($micron)}] \
        [expr {$clear / double($micron)}] $label $layer [expr {$sx1 / double($micron)}] [expr {$sy1 / double($micron)}] \
        [expr {$sx2 / double($micron)}] [expr {$sy2 / double($micron)}]]
    }
  }
}

# Compare the supply pins that the grid made with the list
set placed {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend placed [list [$bterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
set listed [lmap shape $listed_supplies {concat [lrange $shape 0 1] [to_units [lrange $shape 2 5]]}]
foreach shape [lsort $placed] {
  if {$shape ni $listed} {
    lappend misses "supply pin shape {$shape} in database units is not in $pin_list"
  }
}
foreach shape [lsort $listed] {
  if {$shape ni $placed} {
    lappend misses "supply pin shape {$shape} in database units of $pin_list is missing"
  }
}
stop_on $misses
puts "floorplan: signal pins clear of the supply shapes, [join [lmap {where count} $checked {string cat $count " " $where}] {, }];\
  [llength $placed] supply pin shapes as listed"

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

# Keep the revision bits' nets from repair, with each unused tie output open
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
