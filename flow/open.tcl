# Libraries and design

source [file join [file dirname [info script]] settings.tcl]

set kit_dir $::env(KIT_DIR)
set result_dir $::env(RESULT_DIR)
file mkdir $result_dir

# Read the slow corner and the macro views, or each corner that the stage names, and time each corner in a
# functional mode of its own
if {[info exists corners]} {
  set corner_libraries [dict create slow $::env(CELL_LIBS) fast $::env(FAST_CELL_LIBS)]
  foreach library [concat [dict get $corner_libraries [lindex $corners 0]] $::env(MACRO_LIBS)] {
    read_liberty $library
  }
  foreach corner [lrange $corners 1 end] {
    foreach library [dict get $corner_libraries $corner] {
      read_liberty $library
    }
  }
  foreach corner $corners {
    set_mode func_$corner
    define_scene $corner -mode func_$corner -liberty [concat [dict get $corner_libraries $corner] $::env(MACRO_LIBS)]
  }
} else {
  foreach library [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $library
  }
}

# Read the design, from the netlist or from the previous stage
if {[info exists ::env(INPUT_DB)]} {
  read_db $::env(INPUT_DB)
} else {
  read_lef $::env(TECH_LEF)
  foreach abstract [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $abstract
  }
  read_verilog $::env(NETLIST)
  link_design tomah_me
}

# Wire estimates
source $kit_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance -capacitance 0
set_layer_rc -layer M9 -resistance $m9_resistance -capacitance 0
set_dont_use [get_lib_cells $dont_use_cells]

# Read the constraints, unless a stage after the tree reads them itself once its wires are priced,
# so that the port budgets count from the mean arrival through those wires
if {![info exists ::clock_tree_built] && [info exists corners]} {
  foreach corner $corners {
    read_sdc -mode func_$corner $::env(FUNC_SDC)
  }
} elseif {![info exists ::clock_tree_built]} {
  read_sdc $::env(FUNC_SDC)
}
