# Hand-off views

# Load one corner alone, because with both loaded the fast view takes the slow clock-to-output delays
set corner $::env(CORNER)
set mode $::env(MODE)
set corners [list $corner]
set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
set design tomah_me
set view [expr {$mode eq "func" ? "${design}_$corner" : "${design}_${mode}_$corner"}]
read_spef -corner $corner $::env(SPEF)

# Drop the driving cells from a copy of the mode's constraints, because the view would count the port driver into
# every arc
set source [open [expr {$mode eq "func" ? $::env(FUNC_SDC) : $::env(SHIFT_SDC)}]]
set lines [lsearch -all -inline -not -regexp [split [read $source] \n] {^\s*set_driving_cell}]
close $source
set copy [open $result_dir/${view}_views.sdc w]
puts $copy [join $lines \n]
close $copy
read_sdc $result_dir/${view}_views.sdc
set_propagated_clock [all_clocks]
read_spef -corner $corner $::env(SPEF)

# Apply the layout tool's own timing settings for the views, which are kept with its other options
if {[info exists ::env(VIEW_TIMING)]} {
  eval $::env(VIEW_TIMING)
  puts "views: timing settings $::env(VIEW_TIMING)"
}

# Find the figures that the writer leaves undrated: the earliest and latest latency of each clock edge over the
# register clock pins, and the earliest and latest arrival at each output from each clock's rising edge. Time each
# clock's minimum period over its own register, clock gate and latch paths as well, which the derating step puts in
# place of the writer's figure.
proc arc_figures {} {
  set figures {}
  foreach clock [all_clocks] {
    set name [get_name $clock]
    dict set figures "period $name" [sta::time_sta_ui [sta::find_clk_min_period $clock 0]]
    lassign [lmap edge [$clock waveform] {sta::time_sta_ui $edge}] rise_time fall_time
    foreach edge {rise fall} {
      set earliest ""
      set latest ""
      set offset [expr {$edge eq "rise" ? $rise_time : $fall_time}]
      foreach pin [all_registers -clock $clock -clock_pins] {
        set early [get_property $pin arrival_min_$edge]
        set late [get_property $pin arrival_max_$edge]
        if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e9} {
          continue
        }
        if {$earliest eq "" || $early - $offset < $earliest} {
          set earliest [expr {$early - $offset}]
        }
        if {$latest eq "" || $late - $offset > $latest} {
          set latest [expr {$late - $offset}]
        }
      }
      dict set figures "tree $name min $edge" $earliest
      dict set figures "tree $name max $edge" $latest
    }
  }
  foreach port [all_outputs] {
    with_output_to_variable text {report_arrival -digits 6 $port}
    foreach {match clock rise_early rise_late fall_early fall_late} \
      [regexp -all -inline {\((\S+) \^\) r (-?[0-9.]+):(-?[0-9.]+) f (-?[0-9.]+):(-?[0-9.]+)} $text] {
      set name [get_full_name $port]
      dict set figures "output $name $clock early rise" $rise_early
      dict set figures "output $name $clock late rise" $rise_late
      dict set figures "output $name $clock early fall" $fall_early
      dict set figures "output $name $clock late fall" $fall_late
    }
  }
  return $figures
}

# Write the timing view with the derates of the constraints, and the same view without them, so that the derating
# step can tell the arcs that the writer derated from those that it did not
write_timing_model -scene $corner -library_name $view $result_dir/${view}_derated.lib
set derated [arc_figures]

unset_timing_derate
write_timing_model -scene $corner -library_name $view $result_dir/${view}_undrated.lib
set undrated [arc_figures]
set record [open $result_dir/${view}_figures.txt w]
dict for {key time} $derated {
  puts $record [format "%s %.4f %.4f" $key $time [dict get $undrated $key]]
}
close $record
puts "views: wrote the $mode view at $corner, with and without derates, and [dict size $derated] figures"

# Write the abstract with the functional view at the slow corner
if {$mode eq "func" && $corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $result_dir/$design.lef
  puts "views: wrote the abstract"
}
