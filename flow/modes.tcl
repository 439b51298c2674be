# Timing modes

# Time the scan shift mode beside the functional one at both corners, each scene with its own parasitics, because
# shift-mode hold at the register port's crossings and the scan inputs is seen in that mode alone
set_mode func
set_mode shift
define_scene shift_slow -mode shift -liberty [concat $::env(CELL_LIBS) $::env(MACRO_LIBS)]
define_scene shift_fast -mode shift -liberty [concat $::env(FAST_CELL_LIBS) $::env(MACRO_LIBS)]
set_mode func
set timing_scenes {slow fast shift_slow shift_fast}

# Read both modes' constraints, with the clocks propagated through the tree
proc read_constraints {} {
  read_sdc -mode func $::env(FUNC_SDC)
  read_sdc -mode shift $::env(SHIFT_SDC)
  foreach mode {shift func} {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
}

# Read one SPEF file into every scene
proc read_parasitics {file_name} {
  global timing_scenes
  foreach scene $timing_scenes {
    read_spef -corner $scene $file_name
  }
}
