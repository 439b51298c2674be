# Port timing

# Read the libraries and the design
foreach library $libraries {
  read_liberty $library
}
read_verilog $netlist
link_design $top
if {$spef ne ""} {
  read_spef $spef
}

# Read the clocks, loads, case analysis and derates
read_sdc $constraints
set_propagated_clock [all_clocks]

# Cut the paths between the clocks, because the view gives each arc against the one clock of its registers
set clock_names [lmap clock [all_clocks] {get_name $clock}]
set_false_path -from [get_clocks [lindex $clock_names 0]] -to [get_clocks [lrange $clock_names 1 end]]
set_false_path -from [get_clocks [lrange $clock_names 1 end]] -to [get_clocks [lindex $clock_names 0]]

# List the ports of the design, and those of the timing view with their arcs
set figures [open $out w]
foreach port [get_ports *] {
  puts $figures "port [get_full_name $port] [get_property $port direction]"
}
if {[info exists view_cell]} {
  set cell [get_lib_cells $view_cell]
  set arcs [dict create]
  foreach arc_set [$cell timing_arc_sets] {
    if {[$arc_set from] ne "NULL"} {
      dict lappend arcs [[$arc_set to] name] "[[$arc_set from] name]:[string map {" " _} [$arc_set role]]"
    }
  }
  foreach pin [get_lib_pins $view_cell/*] {
    set name [get_name $pin]
    set pin_arcs [expr {[dict exists $arcs $name] ? [lsort -unique [dict get $arcs $name]] : {}}]
    puts $figures "view $name [get_property $pin direction] $pin_arcs"
  }
}

# Find the worst slack of the paths from or to a port, or none where no path is timed
proc worst_slack {direction port side} {
  set worst ""
  foreach path_end [find_timing_paths -$direction $port -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc figure {slack offset sign} {
  expr {$slack eq "" ? "none" : [format %.2f [expr {$offset + $sign * $slack}]]}
}

# Time the ports against one clock at a time, from and to its ideal edge at the clock port: setup and hold of an
# input, latest and earliest arrival at an output
foreach name $clock_names {
  set clock [get_clocks $name]
  set period [get_property $clock period]
  set inputs [get_ports -quiet [dict get $clock_inputs $name]]
  set outputs [get_ports -quiet [dict get $clock_outputs $name]]
  if {[llength $inputs]} {
    set_input_delay 0 -clock $clock $inputs
  }
  if {[llength $outputs]} {
    set_output_delay 0 -clock $clock $outputs
  }
  foreach port $inputs {
    set setup [worst_slack from $port max]
    set hold [worst_slack from $port min]
    puts $figures "input [get_full_name $port] $name [figure $setup $period -1] [figure $hold 0 -1]"
  }
  foreach port $outputs {
    set late [worst_slack to $port max]
    set early [worst_slack to $port min]
    puts $figures "output [get_full_name $port] $name [figure $late $period -1] [figure $early 0 1]"
  }
  if {[llength $inputs]} {
    unset_input_delay -clock $clock $inputs
  }
  if {[llength $outputs]} {
    unset_output_delay -clock $clock $outputs
  }
  puts "timing: [llength $inputs] inputs and [llength $outputs] outputs timed against $name"
}
close $figures
