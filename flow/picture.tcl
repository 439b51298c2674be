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

# Draw only the banks and the clock tree in the small one
foreach layer {M1 M2 M3 V0 V1 V2 V3} {
  gui::set_display_controls "Layers/$layer" visible false
}
gui::set_display_controls "Nets/Signal" visible false
save_picture layout.png 900
exit
