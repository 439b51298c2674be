# Layout pictures

set result_dir [file normalize $::env(RESULT_DIR)]
read_lef $::env(TECH_LEF)
foreach abstract [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $abstract
}
read_def $::env(DEF)
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set area [list 0 0 [expr {[$die xMax] / $micron}] [expr {[$die yMax] / $micron}]]

# Save a picture of the die and stop if none was written; the viewer draws nothing unless given the area
proc save_picture {name width} {
  global result_dir area
  file delete $result_dir/$name
  save_image -area $area -width $width $result_dir/$name
  if {![file exists $result_dir/$name]} {
    puts "picture: FAILED to write $result_dir/$name"
    exit 1
  }
  puts "picture: wrote $result_dir/$name"
}

# Mark each spare group with a blockage of this picture's session a little larger than the group, so that it shows at
# the small picture's scale
proc mark_spare_groups {} {
  global micron
  set block [ord::get_db_block]
  set margin [expr {round(3.0 * $micron)}]
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^(spare_[0-9]+)_} [$inst getName] -> group]} {
      dict lappend groups $group [$inst getBBox]
    }
  }
  dict for {group boxes} $groups {
    set xs {}
    set ys {}
    foreach box $boxes {
      lappend xs [$box xMin] [$box xMax]
      lappend ys [$box yMin] [$box yMax]
    }
    odb::dbBlockage_create $block [expr {[tcl::mathfunc::min {*}$xs] - $margin}] \
      [expr {[tcl::mathfunc::min {*}$ys] - $margin}] [expr {[tcl::mathfunc::max {*}$xs] + $margin}] \
      [expr {[tcl::mathfunc::max {*}$ys] + $margin}]
  }
  puts "picture: marked [dict size $groups] spare groups"
}

# Hide the fillers and the chip grid
gui::set_display_controls "Instances/Physical/*" visible false
foreach layer {M8 M9 V7 V8 V9 Pad} {
  gui::set_display_controls "Layers/$layer" visible false
}
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::fit

# Draw every signal wire in the large picture
save_picture layout_large.png 4000

# Draw only the banks, the clock tree and the spare groups in the small one
foreach layer {M1 M2 M3 V0 V1 V2 V3} {
  gui::set_display_controls "Layers/$layer" visible false
}
gui::set_display_controls "Nets/Signal" visible false
mark_spare_groups
save_picture layout.png 900

# Draw the banks and the spare groups alone
foreach layer {M4 M5 M6 M7 V4 V5 V6} {
  gui::set_display_controls "Layers/$layer" visible false
}
save_picture spares.png 900
exit
