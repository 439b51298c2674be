# Static IR drop

source [file join [file dirname [info script]] settings.tcl]

set result_dir $::env(RESULT_DIR)
file mkdir $result_dir
file delete $result_dir/drops.txt
set supply $::env(SUPPLY)
set supply_nets {VDD VSS}

# Stop with the first misses
proc stop_on {misses} {
  if {![llength $misses]} {
    return
  }
  foreach miss [lrange $misses 0 9] {
    puts "ir_drop: FAIL, $miss"
  }
  if {[llength $misses] > 10} {
    puts "ir_drop: FAIL, and [expr {[llength $misses] - 10}] more misses"
  }
  exit 1
}

# Read the layout as DEF, without libraries, because the solver adds the timer's own power of every cell that a
# library holds to the power that the table gives it
read_lef $::env(TECH_LEF)
foreach abstract [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $abstract
}
read_def $::env(DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# Price each layer in ohms per square from the kit's wire table in kilohms per micron at the layer's width, as
# set_layer_rc would, since that command takes its units from a library. The table stops at M7, so M8 and M9 take
# M7's resistance per square, as sign-off's drop does; the settings' lower M8 and M9 figures, which the timing
# estimates use, gave 0.05 points less drop on VDD than sign-off on release 1.5.
set wire_resistance [dict create]
set channel [open $::env(KIT_DIR)/setRC.tcl]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer value]} {
    set shape [$tech findLayer $layer]
    dict set wire_resistance $layer [expr {$value * 1e3 * [$shape getWidth] / $micron}]
  }
}
close $channel
set listed {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9} {
  if {[dict exists $wire_resistance $layer]} {
    set listed $layer
  } elseif {$listed eq ""} {
    stop_on [list "no wire resistance of $layer or a layer below it in $::env(KIT_DIR)/setRC.tcl"]
  } else {
    dict set wire_resistance $layer [dict get $wire_resistance $listed]
  }
  [$tech findLayer $layer] setResistance [dict get $wire_resistance $layer]
}
puts "ir_drop: ohms per square [join [lmap {layer ohms} $wire_resistance {format "%s %.3f" $layer $ohms}] {, }]"

# Price each cut
dict for {layer ohms} $cut_resistance {
  [$tech findLayer $layer] setResistance $ohms
}

# Lay another grid in place of the layout's own, with the supply pins that it makes
set grid "the layout's own grid"
if {[info exists ::env(GRID_SCRIPT)] && $::env(GRID_SCRIPT) ne ""} {
  set shapes 0
  foreach name $supply_nets {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
      incr shapes [llength [$swire getWires]]
      odb::dbSWire_destroy $swire
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
  }
  puts "ir_drop: removed $shapes supply shapes and the supply pins"

  # Run the grid script at the top level, as the floorplan stage does, and take the design back from the database
  # afterwards, since the script may set the same names
  source $::env(GRID_SETTINGS)
  source $::env(GRID_SCRIPT)
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set micron [expr {double([$block getDbUnitsPerMicron])}]
  set grid "the grid of $::env(GRID_SCRIPT) with $::env(GRID_SETTINGS)"
}

# List the rails that are timed, for the report of their ends
set rails 0
set shapes 0
set channel [open $result_dir/rails.txt w]
puts $channel "net layer x1 y1 x2 y2"
foreach name $supply_nets {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      incr shapes
      if {[$box isVia] || [$box getWireShapeType] ne "FOLLOWPIN"} {
        continue
      }
      incr rails
      puts $channel [format "%s %s %.3f %.3f %.3f %.3f" $name [[$box getTechLayer] getName] [expr {[$box xMin] / $micron}] \
        [expr {[$box yMin] / $micron}] [expr {[$box xMax] / $micron}] [expr {[$box yMax] / $micron}]]
    }
  }
}
close $channel
if {!$rails} {
  stop_on [list "$grid lays no rail"]
}
puts "ir_drop: timing $grid, $shapes supply shapes of which $rails rails"

# Read the power table: a header that names the instance and total columns, then one row each
set table $::env(POWER_TABLE)
set channel [open $table]
set header [split [gets $channel] \t]
set name_column [lsearch -exact $header instance]
set power_column -1
foreach {title scale} {total_w 1.0 total_mw 1e-3} {
  if {[lsearch -exact $header $title] >= 0} {
    set power_column [lsearch -exact $header $title]
    set power_scale $scale
  }
}
if {$name_column < 0 || $power_column < 0} {
  close $channel
  stop_on [list "the header of $table names no instance and total_w or total_mw column"]
}
set powers [dict create]
set misses {}
set line_number 1
while {[gets $channel line] >= 0} {
  incr line_number
  if {[string trim $line] eq ""} {
    continue
  }
  set fields [split $line \t]
  set name [string map {\\ {}} [lindex $fields $name_column]]
  set power [lindex $fields $power_column]
  if {[llength $fields] != [llength $header] || ![string is double -strict $power] || $power < 0} {
    lappend misses "line $line_number of $table can't be read: $line"
  } elseif {[dict exists $powers $name]} {
    lappend misses "line $line_number of $table lists $name again"
  } else {
    dict set powers $name [expr {$power * $power_scale}]
  }
}
close $channel
if {![dict size $powers]} {
  lappend misses "$table lists no instance"
}
stop_on $misses

# Match the table to the layout: every row names an instance, and every instance but fill, decap and taps has a row.
# Names are compared without the escapes of DEF and of the timer.
set instances [dict create]
set physical 0
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  dict set instances $name $inst
  if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    incr physical
  } elseif {![dict exists $powers $name]} {
    lappend misses "the layout's instance $name ([[$inst getMaster] getName]) is not in the table"
  }
}
dict for {name power} $powers {
  if {![dict exists $instances $name]} {
    lappend misses "the table's instance $name is not in the layout"
  }
}
stop_on $misses

# Read the macro power that the limits add to each macro's row in milliwatts, as macro_mw.MASTER = VALUE
set macro_power [dict create]
set section ""
set channel [open $::env(LIMITS)]
foreach line [split [read $channel] \n] {
  regexp {^\s*\[+([^\]]*)\]+\s*$} $line -> section
  if {$section eq "power" && [regexp {^\s*macro_mw\.(\S+)\s*=\s*([0-9.eE+-]+)\s*(#.*)?$} $line -> master milliwatts]} {
    dict set macro_power $master [expr {$milliwatts * 1e-3}]
  }
}
close $channel

# Give each instance its power; one without a row draws none
set total 0.0
set drawing 0
set added 0.0
dict for {name power} $powers {
  set master [[[dict get $instances $name] getMaster] getName]
  if {[dict exists $macro_power $master]} {
    set power [expr {$power + [dict get $macro_power $master]}]
    set added [expr {$added + [dict get $macro_power $master]}]
  }
  if {$power > 0.0} {
    set_pdnsim_inst_power -inst [[dict get $instances $name] getName] -power $power
    set total [expr {$total + $power}]
    incr drawing
  }
}
puts "ir_drop: [format %.3f [expr {$total * 1e3}]] mW over $drawing of the [dict size $powers] instances of $table,\
  [format %.3f [expr {$added * 1e3}]] mW of it the macro power of $::env(LIMITS), with $physical fill, decap and tap\
  cells in the layout"

# Solve each net at its block pins, at the supply of the typical corner, and report its worst node
set summary {}
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach name $supply_nets {
  set net [$block findNet $name]
  set pins 0
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      incr pins [llength [$bpin getBoxes]]
    }
  }
  if {!$pins} {
    stop_on [list "net $name has no block pin to feed it"]
  }
  set voltages $result_dir/$name.voltage.csv
  set faults $result_dir/$name.faults.txt
  file delete $voltages $faults
  analyze_power_grid -net $name -voltage_file $voltages -error_file $faults
  if {[file exists $faults] && [file size $faults] > 0} {
    stop_on [list "net $name has parts that its pins don't reach, listed in $faults"]
  }
  if {![file exists $voltages]} {
    stop_on [list "no voltages of net $name in $voltages"]
  }

  # Take the worst node from the written voltages
  set channel [open $voltages]
  gets $channel
  set worst -1.0
  set nodes 0
  while {[gets $channel line] >= 0} {
    lassign [split $line ,] inst pin layer x y volts
    set drop [expr {$name eq "VSS" ? $volts : $supply - $volts}]
    incr nodes
    if {$drop > $worst} {
      set worst $drop
      set worst_node "$inst/$pin on $layer at ($x, $y)"
    }
  }
  close $channel
  if {!$nodes} {
    stop_on [list "$voltages holds no node"]
  }
  set line "$name worst drop [format %.2f [expr {$worst * 1e3}]] mV, [format %.3f [expr {100.0 * $worst / $supply}]]% of\
    $supply V, at $worst_node, of $nodes pins"
  puts "ir_drop: $line"
  lappend summary $line
}

# Write the worst drops last, so that a folder with them holds every net's voltages
set channel [open $result_dir/drops.txt w]
puts $channel [join $summary \n]
close $channel
puts "ir_drop: voltages in $result_dir"
