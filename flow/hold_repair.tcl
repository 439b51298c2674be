# Hold repair

# Repair hold up to the margin with the kit's delay cells, which give a buffer's delay or more for half its power, and
# pad no end that meets the margin already. The delay cells are barred everywhere else with the other weak cells.
proc repair_hold {} {
  global hold_margin hold_cells
  unset_dont_use [get_lib_cells $hold_cells]
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only
  set_dont_use [get_lib_cells $hold_cells]
}
