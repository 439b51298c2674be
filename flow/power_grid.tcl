# Power grid

# Connect every supply pin
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

# Define the core's grid and the banks' grid, with extra M5 straps given by net, centre and width in microns
proc define_grid {edge_straps} {
  global rail_width m5_strap_width m5_strap_pitch m6_strap_width m6_strap_pitch m7_strap_width m7_strap_pitch
  global m8_strap_width m8_strap_pitch m9_strap_width m9_strap_pitch m9_strap_offset bank_strap_pitch
  set block [ord::get_db_block]
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set core_llx [expr {[[$block getCoreArea] xMin] / $micron}]
  set_voltage_domain -name CORE -power VDD -ground VSS

  # Lay rails on M1 and M2 and straps on M5 to M9, with the supply pins on M9
  define_pdn_grid -name core -voltage_domains CORE -pins M9
  add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
  add_pdn_stripe -grid core -layer M5 -width $m5_strap_width -pitch $m5_strap_pitch -offset 0.3
  foreach {net centre width} $edge_straps {
    add_pdn_stripe -grid core -layer M5 -width $width -pitch $m5_strap_pitch \
      -offset [expr {$centre - $core_llx}] -number_of_straps 1 -nets $net
  }
  add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -pitch $m6_strap_pitch -offset 0.5
  add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -pitch $m7_strap_pitch -offset 1.0
  add_pdn_stripe -grid core -layer M8 -width $m8_strap_width -pitch $m8_strap_pitch -offset 2.0
  add_pdn_stripe -grid core -layer M9 -width $m9_strap_width -pitch $m9_strap_pitch -offset $m9_strap_offset \
    -extend_to_boundary

  # Join the layers; the cut pitches on M6 to M7 and M8 to M9 keep the via arrays within the kit's spacing rules
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # Join the macros' M4 supply pins to M5 straps laid over them
  define_pdn_grid -name banks -voltage_domains CORE -macro -default -halo {0 0 0 0}
  add_pdn_stripe -grid banks -layer M5 -width $m5_strap_width -pitch $bank_strap_pitch -offset 0.6
  add_pdn_connect -grid banks -layers {M4 M5}
  add_pdn_connect -grid banks -layers {M5 M6}
}

# Lay the regular grid first, to find its M5 straps
define_grid {}
pdngen
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
        lappend straps $net_name [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] \
          [expr {([$box xMax] - [$box xMin]) / $micron}]
      }
    }
  }
}

# Find the rail ends, where rows stop at a bank's halo or at the core's edge, and the way into the rows from each
set row_ends [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict set row_ends [format %.3f [expr {[$box xMin] / $micron}]] 1
  dict set row_ends [format %.3f [expr {[$box xMax] / $micron}]] -1
}

# Collect the M5 tracks and the tracks of the M5 pins, which a strap must keep a track pitch clear of
set m5_layer [[ord::get_db_tech] findLayer M5]
set track_pitch [expr {[$m5_layer getPitch] / $micron}]
set pin_clearance [expr {[$m5_layer getWidth] / $micron / 2 + $track_pitch - 1e-6}]
set tracks [lmap track [[$block findTrackGrid $m5_layer] getGridX] {expr {$track / $micron}}]
set pin_tracks {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M5"} {
        lappend pin_tracks [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
      }
    }
  }
}

# Give each rail end a strap of each net within edge_strap_reach, where the regular grid has none. The rails are
# 18 nm wide, so a rail end that reaches its first strap only along the rail drops several times more than a rail
# fed from both sides. The strap takes the first M5 track from the rail end inward that keeps clear of the pin tracks
# and the other straps. A wide strap must lie within edge_strap_reach; under the streams' pins, 0.192 um apart in
# places, only the narrowest fits, and it is taken as close to the rail end as it goes.
set edge_straps {}
dict for {end inward} $row_ends {
  foreach net_name {VDD VSS} {
    set fed 0
    foreach {strap_net centre width} $straps {
      set depth [expr {($centre - $end) * $inward}]
      if {$strap_net eq $net_name && $depth >= 0 && $depth <= $edge_strap_reach} {
        set fed 1
      }
    }
    if {$fed} {
      continue
    }
    set candidates {}
    foreach track $tracks {
      set depth [expr {($track - $end) * $inward}]
      if {$depth >= 0 && $depth <= $edge_strap_search} {
        lappend candidates [list $depth $track]
      }
    }
    set placed 0
    foreach width $edge_strap_widths {
      set reach [expr {$width == [lindex $edge_strap_widths end] ? $edge_strap_search : $edge_strap_reach}]
      foreach candidate [lsort -real -index 0 $candidates] {
        lassign $candidate depth track
        set free [expr {$depth >= $width && $depth <= $reach}]
        foreach pin_track $pin_tracks {
          if {abs($track - $pin_track) < $width / 2 + $pin_clearance} {
            set free 0
            break
          }
        }
        foreach {strap_net other other_width} $straps {
          if {abs($track - $other) < ($width + $other_width) / 2 + $edge_strap_gap} {
            set free 0
            break
          }
        }
        if {$free} {
          lappend edge_straps $net_name $track $width
          lappend straps $net_name $track $width
          set placed 1
          break
        }
      }
      if {$placed} {
        break
      }
    }
    if {!$placed} {
      error "power_grid: no place for a $net_name strap within $edge_strap_search um of the rail end at $end um"
    }
  }
}
puts "power_grid: [expr {[llength $edge_straps] / 3}] M5 straps added at [dict size $row_ends] rail ends"

# Lay the grid again with the straps at the rail ends, after taking up the first one's wires and supply pins, because
# pdngen lays no M9 straps under supply pins that stand already
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      odb::dbBPin_destroy $bpin
    }
  }
}
pdngen -reset
define_grid $edge_straps
pdngen

# Run a narrow M5 strap on past an M6 strap of its net in which it ends. pdngen ends such a strap flush with the M6
# strap's far edge and cuts the V5 over the whole crossing, so M5 would reach past the cut on one side alone, where
# the kit's rules ask for v5_enclosure on two opposite sides; a strap of at most v5_cut_width + 2 * v5_enclosure has
# no room for it across its width, so its end must take it
set narrow_width [expr {round(($v5_cut_width + 2 * $v5_enclosure) * $micron)}]
set end_extension [expr {round($strap_end_extension * $micron)}]
set extended 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set m6_straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"} {
        lappend m6_straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box getDX] >= $narrow_width} {
        continue
      }
      set y_min [$box yMin]
      set y_max [$box yMax]
      foreach strap $m6_straps {
        lassign $strap x1 y1 x2 y2
        if {$x1 > [$box xMin] || $x2 < [$box xMax]} {
          continue
        }
        if {$y_max > $y1 && $y_max <= $y2} {
          set y_max [expr {$y2 + $end_extension}]
        }
        if {$y_min >= $y1 && $y_min < $y2} {
          set y_min [expr {$y1 - $end_extension}]
        }
      }
      if {$y_min != [$box yMin] || $y_max != [$box yMax]} {
        set x_min [$box xMin]
        set x_max [$box xMax]
        set layer [$box getTechLayer]
        set shape [$box getWireShapeType]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire $layer $x_min $y_min $x_max $y_max $shape
        incr extended
      }
    }
  }
}
puts "power_grid: $extended narrow M5 straps run on past the M6 strap that they end in"

# Stop on a supply pin shape that no strap of its net covers on its layer
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set wires {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        lappend wires [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  set shapes 0
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set covered 0
        foreach wire $wires {
          lassign $wire wire_layer x1 y1 x2 y2
          if {$wire_layer eq $layer && $x1 <= [$box xMin] && $y1 <= [$box yMin] && $x2 >= [$box xMax] && $y2 >= [$box yMax]} {
            set covered 1
            break
          }
        }
        if {!$covered} {
          error "power_grid: the $net_name pin shape on $layer at ([expr {[$box xMin] / $micron}] [expr {[$box yMin] / $micron}]) lies on no strap"
        }
        incr shapes
      }
    }
  }
  puts "power_grid: $shapes $net_name pin shapes, each on a strap"
}
