# Pictures of a metal-only ECO

set result_dir [file normalize $::env(RESULT_DIR)]
read_lef $::env(TECH_LEF)
foreach abstract [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $abstract
}
read_def $::env(DEF)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]

# Read the re-routed nets and take the box around their cells
set channel [open $::env(NETS)]
set names [lmap line [split [read $channel] \n] {expr {[string trim $line] eq "" ? [continue] : [lindex [regexp -inline {^\S+} $line] 0]}}]
close $channel
if {![llength $names]} {
  puts "picture: FAILED, $::env(NETS) names no net"
  exit 1
}
set bounds {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    puts "picture: FAILED, no net $name in $::env(DEF)"
    exit 1
  }
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend bounds [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {![llength $bounds]} {
  puts "picture: FAILED, the re-routed nets connect no cell"
  exit 1
}
set bounds [list [tcl::mathfunc::min {*}[lmap box $bounds {lindex $box 0}]] [tcl::mathfunc::min {*}[lmap box $bounds {lindex $box 1}]] \
  [tcl::mathfunc::max {*}[lmap box $bounds {lindex $box 2}]] [tcl::mathfunc::max {*}[lmap box $bounds {lindex $box 3}]]]

# Save a picture of an area and stop if none was written
proc save_picture {name area width} {
  global result_dir
  file delete $result_dir/$name
  save_image -area $area -width $width $result_dir/$name
  if {![file exists $result_dir/$name]} {
    puts "picture: FAILED to write $result_dir/$name"
    exit 1
  }
  puts "picture: wrote $result_dir/$name"
}

# Hide the fillers, the chip grid and the supplies, and draw the re-routed nets alone, marked
gui::set_display_controls "Instances/Physical/*" visible false
foreach layer {M8 M9 V7 V8 V9 Pad} {
  gui::set_display_controls "Layers/$layer" visible false
}
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
foreach name $names {
  gui::focus_net [$block findNet $name]
  gui::highlight_net $name 0
}
gui::fit

# Draw the die, then the area of the edits with a margin of 10 um
set die_area [list 0 0 [expr {[$die xMax] / $micron}] [expr {[$die yMax] / $micron}]]
save_picture metal_eco.png $die_area 2000
set margin 10.0
set edit_area [list [expr {max(0, [lindex $bounds 0] / $micron - $margin)}] [expr {max(0, [lindex $bounds 1] / $micron - $margin)}] \
  [expr {min([lindex $die_area 2], [lindex $bounds 2] / $micron + $margin)}] \
  [expr {min([lindex $die_area 3], [lindex $bounds 3] / $micron + $margin)}]]
save_picture metal_eco_edits.png $edit_area 1600
exit
