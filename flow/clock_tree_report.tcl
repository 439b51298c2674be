# Clock tree by level

# Load one corner alone, as sign-off does
set corner $::env(CORNER)
set corners [list $corner]
set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] clock_report.tcl]
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]

# Stop on a fault with a line that names it
proc fail {message} {
  puts "clock_tree: FAIL, $message"
  exit 1
}

# Time the corner with its parasitics, read again after the constraints as the final stage does
if {![file readable $::env(SPEF)]} {
  fail "no parasitics $::env(SPEF)"
}
read_spef -corner $corner $::env(SPEF)
read_sdc $::env(FUNC_SDC)
set_propagated_clock [all_clocks]
read_spef -corner $corner $::env(SPEF)

# Name the kind of a master from its library cell
set master_kinds [dict create]
proc master_kind {master} {
  global master_kinds
  set name [$master getName]
  if {![dict exists $master_kinds $name]} {
    set kind other
    set cell [lindex [get_lib_cells -quiet */$name] 0]
    if {[$master isBlock]} {
      set kind macro
    } elseif {$cell ne "" && [get_property $cell is_clock_gate]} {
      set kind gate
    } elseif {$cell ne "" && [get_property $cell is_buffer]} {
      set kind buffer
    } elseif {$cell ne "" && [get_property $cell is_sequential]} {
      set kind register
    }
    dict set master_kinds $name $kind
  }
  return [dict get $master_kinds $name]
}

# Walk nets from driver to loads
proc loads {net} {
  if {[llength [$net getBTerms]] > 1} {
    fail "clock net [$net getName] reaches an output port"
  }
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  fail "clock cell [$inst getName] drives no net"
}

proc is_clock_pin {iterm} {
  set port [get_property [sta::db_to_sta_pin $iterm] liberty_port]
  return [expr {$port ne "" && [get_property $port is_clock]}]
}

# Trace each clock from its port, passing buffers from input to output and clock gates from clock to gated clock.
# Buffers that the flow placed itself carry a do-not-touch mark: in a single run from the port they form the root
# chain, ahead of a macro they are bank buffers, behind a gate they belong to the gated trees that the flow keeps as
# built, and anywhere else the trace cannot place them.
set cells [dict create]
set gates [dict create]
set sinks {}
set chains [dict create]
set clock_names {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  lappend clock_names $clock_name
  set port [lindex [get_property $clock sources] 0]
  set bterm [$block findBTerm [get_full_name $port]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "clock $clock_name has no port in the layout"
  }
  dict set chains $clock_name [dict create port [get_full_name $port] port_net [$bterm getNet] length 0 \
    end_name "" end_pin ""]
  set queue [list [list [$bterm getNet] "" "" 0 0 0 1]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net driver gate depth above below on_chain
    set net_loads [loads $net]
    if {$driver ne ""} {
      dict set cells $driver fanout [llength $net_loads]
    }
    foreach iterm $net_loads {
      set inst [$iterm getInst]
      set name [$inst getName]
      set master [$inst getMaster]
      set pin_name [get_full_name [sta::db_to_sta_pin $iterm]]
      if {[dict exists $cells $name]} {
        fail "clock $clock_name reaches $pin_name, whose cell it has reached before"
      }
      switch [master_kind $master] {
        buffer {
          set output [output_iterm $inst]
          set driven [$output getNet]
          set next_above [expr {$gate eq "" ? $above + 1 : $above}]
          set next_below [expr {$gate eq "" ? $below : $below + 1}]
          if {[$inst isDoNotTouch] && $on_chain && [llength $net_loads] == 1} {
            set role chain
            dict set chains $clock_name length [expr {$depth + 1}]
            dict set chains $clock_name end_name [get_full_name [sta::db_to_sta_pin $output]]
            dict set chains $clock_name end_pin [sta::db_to_sta_pin $output]
            lappend queue [list $driven $name $gate [expr {$depth + 1}] 0 0 1]
          } else {
            if {![$inst isDoNotTouch] || $gate ne ""} {
              set role tree
            } elseif {[lsearch -exact [lmap load [loads $driven] {master_kind [[$load getInst] getMaster]}] macro] >= 0} {
              set role "bank buffers"
            } else {
              fail "cannot place fixed buffer [get_full_name [sta::db_inst_to_sta $inst]] ([$master getName])\
                on clock $clock_name, off the root chain and ahead of no macro"
            }
            lappend queue [list $driven $name $gate [expr {$depth + 1}] $next_above $next_below 0]
          }
          dict set cells $name [dict create clock $clock_name role $role gate $gate depth [expr {$depth + 1}] \
            inst $inst net $driven fanout 0]
        }
        gate {
          if {![is_clock_pin $iterm]} {
            fail "clock $clock_name reaches $pin_name, which is not the clock pin of its gate"
          }
          set output [output_iterm $inst]
          dict set cells $name [dict create clock $clock_name role gates gate $gate depth $depth inst $inst \
            net [$output getNet] fanout 0]
          dict set gates $name [dict create clock $clock_name clock_pin [sta::db_to_sta_pin $iterm] \
            gated_pin [sta::db_to_sta_pin $output] above $above]
          lappend queue [list [$output getNet] $name $name $depth $above 0 0]
        }
        register - macro {
          set pin [sta::db_to_sta_pin $iterm]
          set kind [master_kind $master]
          if {$kind eq "register" && ![get_property $pin is_register_clock] ||
              $kind eq "macro" && ![is_clock_pin $iterm]} {
            fail "clock $clock_name reaches $pin_name, which is not a clock pin"
          }
          lappend sinks [dict create clock $clock_name kind $kind pin $pin name $pin_name driver $driver gate $gate \
            above $above below $below inst $inst]
        }
        default {
          fail "cannot place [get_full_name [sta::db_inst_to_sta $inst]] ([$master getName])\
            on clock $clock_name at $pin_name"
        }
      }
    }
  }
}

# Hold the traced registers to the timer's list of register clock pins
set traced [dict create]
foreach sink $sinks {
  dict set traced [dict get $sink name] 1
}
set untraced [lmap name [dict keys [register_clock_pins]] {expr {[dict exists $traced $name] ? [continue] : $name}}]
if {[llength $untraced] > 0} {
  fail "[llength $untraced] register clock pins lie off the traced trees, such as [lindex $untraced 0]"
}
puts "clock_tree: traced [dict size $cells] clock cells and [llength $sinks] sinks from [llength $clock_names] ports"

# Split the builder's buffers into tree and leaves, above and behind the gates
set register_loads [dict create]
foreach sink $sinks {
  if {[dict get $sink kind] eq "register" && [dict get $sink driver] ne ""} {
    dict incr register_loads [dict get $sink driver]
  }
}
dict for {name cell} $cells {
  if {[dict get $cell role] eq "tree"} {
    set role [expr {[dict exists $register_loads $name] ? "leaves" : "tree"}]
    if {[dict get $cell gate] ne ""} {
      set role "gated $role"
    }
    dict set cells $name role $role
  }
}

# Sum up each level: sizes, threshold flavours, depth, wire and the registers that each cell drives
set roles {chain tree leaves gates {gated tree} {gated leaves} {bank buffers}}
set levels [dict create]
foreach clock_name $clock_names {
  foreach role $roles {
    dict set levels "$clock_name $role" [dict create count 0 sizes {} flavours {} depths {} wire 0.0 nets 0 drive {}]
  }
}
proc wire_length {net} {
  global micron
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    fail "clock net [$net getName] has no routed wire"
  }
  return [expr {[$wire getLength] / $micron}]
}
dict for {name cell} $cells {
  set level "[dict get $cell clock] [dict get $cell role]"
  set master [[dict get $cell inst] getMaster]
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} [$master getName] -> size flavour]} {
    set size [$master getName]
    set flavour other
  }
  dict with levels $level {
    incr count
    dict incr sizes $size
    dict incr flavours $flavour
    lappend depths [dict get $cell depth]
    set wire [expr {$wire + [wire_length [dict get $cell net]]}]
    incr nets
    if {[dict exists $register_loads $name]} {
      lappend drive [dict get $register_loads $name]
    }
  }
}

set report_name $result_dir/clock_tree_$corner.rpt
set report [open $report_name w]
puts $report "Clock tree at $corner, [file tail $::env(INPUT_DB)] with [file tail $::env(SPEF)]"
puts $report "Depth is the count of buffers from the port up to the cell. Wire is the routed length in the database"
puts $report "(dbWire getLength) of the nets that the cells drive. Fixed buffers from the port form the chain, which is"
puts $report "the trunk of clk and the delay chain of cfg_clk."
puts $report ""
puts $report [format "%-22s %6s %7s %9s %7s %5s %5s %5s  %s" level cells depth "wire um" "um/net" RVT LVT SLVT sizes]
set total_cells 0
set total_wire 0.0
dict for {level figures} $levels {
  dict with figures {
    if {$count == 0} {
      continue
    }
    set size_list [join [lmap {size cells_of_size} [lsort -stride 2 -index 1 -integer -decreasing $sizes] {
      string cat "$size $cells_of_size"}] ", "]
    set flavour_counts [lmap flavour {R L SL} {
      expr {[dict exists $flavours $flavour] ? [dict get $flavours $flavour] : 0}}]
    set depth_range "[tcl::mathfunc::min {*}$depths]-[tcl::mathfunc::max {*}$depths]"
    puts $report [format "%-22s %6d %7s %9.1f %7.1f %5d %5d %5d  %s" $level $count $depth_range $wire \
      [expr {$wire / $nets}] {*}$flavour_counts $size_list]
    incr total_cells $count
    set total_wire [expr {$total_wire + $wire}]
  }
}
foreach clock_name $clock_names {
  set port_wire [wire_length [dict get $chains $clock_name port_net]]
  set total_wire [expr {$total_wire + $port_wire}]
  puts $report [format "%-22s %6s %7s %9.1f" "$clock_name port net" - - $port_wire]
}
puts $report [format "%-22s %6d %7s %9.1f" all $total_cells - $total_wire]
puts "clock_tree: $total_cells clock cells on [format %.0f $total_wire] um of clock wire"

# Count the registers behind each cell that drives any, in bins of eight
puts $report ""
puts $report "Registers behind each cell that drives any"
puts $report [format "%-22s %7s %5s %6s %5s  %s" level drivers least mean most "histogram (registers: drivers)"]
dict for {level figures} $levels {
  set drive [dict get $figures drive]
  if {[llength $drive] == 0} {
    continue
  }
  set bins [dict create]
  foreach count $drive {
    dict incr bins [expr {($count - 1) / 8}]
  }
  set histogram {}
  for {set bin 0} {$bin <= ([tcl::mathfunc::max {*}$drive] - 1) / 8} {incr bin} {
    set drivers [expr {[dict exists $bins $bin] ? [dict get $bins $bin] : 0}]
    lappend histogram "[expr {$bin * 8 + 1}]-[expr {$bin * 8 + 8}]: $drivers"
  }
  puts $report [format "%-22s %7d %5d %6.1f %5d  %s" $level [llength $drive] [tcl::mathfunc::min {*}$drive] \
    [expr {double([tcl::mathop::+ {*}$drive]) / [llength $drive]}] [tcl::mathfunc::max {*}$drive] [join $histogram ", "]]
}

# Take the early and late arrival of a clock's rising edge at a pin
proc arrival_range {pin clock} {
  global corner
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    fail "no arrival of $clock at [get_full_name $pin]"
  }
  return [list $early $late]
}

proc middle {range} {
  return [expr {([lindex $range 0] + [lindex $range 1]) / 2.0}]
}

# Time every gate and sink
dict for {name gate} $gates {
  set clock_name [dict get $gate clock]
  dict set gates $name clock_arrival [middle [arrival_range [dict get $gate clock_pin] $clock_name]]
  dict set gates $name gated_arrival [middle [arrival_range [dict get $gate gated_pin] $clock_name]]
}
set sinks [lmap sink $sinks {
  set range [arrival_range [dict get $sink pin] [dict get $sink clock]]
  dict set sink arrival [middle $range]
  dict set sink ocv [expr {[lindex $range 1] - [lindex $range 0]}]
  set sink
}]

# Report the insertion of each segment as count, buffers on it, mean, least, most and spread
puts $report ""
puts $report "Insertion at $corner in ps, midway between early and late arrival"
puts $report [format "%-40s %6s %8s %8s %8s %8s %8s" segment pins buffers mean least most spread]
proc segment_row {label values buffers} {
  global report
  if {[llength $values] == 0} {
    return
  }
  lassign [arrival_summary $values] count least most mean spread
  puts $report [format "%-40s %6d %8s %8.1f %8.1f %8.1f %8.1f" $label $count \
    "[tcl::mathfunc::min {*}$buffers]-[tcl::mathfunc::max {*}$buffers]" $mean $least $most $spread]
}
set figures {}
foreach clock_name $clock_names {
  set chain [dict get $chains $clock_name]
  set length [dict get $chain length]
  if {$length > 0} {
    set start_name [dict get $chain end_name]
    set start [middle [arrival_range [dict get $chain end_pin] $clock_name]]
    segment_row "[dict get $chain port] -> $start_name" [list $start] [list $length]
  } else {
    set start_name [dict get $chain port]
    set start 0.0
  }
  set clock_gates [dict filter $gates script {name gate} {expr {[dict get $gate clock] eq $clock_name}}]
  set gate_values [lmap gate [dict values $clock_gates] {expr {[dict get $gate clock_arrival] - $start}}]
  segment_row "$start_name -> gate CLK" $gate_values [lmap gate [dict values $clock_gates] {dict get $gate above}]
  segment_row "gate CLK -> GCLK" [lmap gate [dict values $clock_gates] {
    expr {[dict get $gate gated_arrival] - [dict get $gate clock_arrival]}}] [lmap gate [dict values $clock_gates] {
    expr 0}]
  set gated {}
  set ungated {}
  set macros {}
  set registers {}
  foreach sink $sinks {
    if {[dict get $sink clock] ne $clock_name} {
      continue
    }
    if {[dict get $sink kind] eq "macro"} {
      lappend macros $sink
    } elseif {[dict get $sink gate] ne ""} {
      lappend gated $sink
      lappend registers $sink
    } else {
      lappend ungated $sink
      lappend registers $sink
    }
  }
  segment_row "GCLK -> register CLK" [lmap sink $gated {
    expr {[dict get $sink arrival] - [dict get $gates [dict get $sink gate] gated_arrival]}}] [lmap sink $gated {
    dict get $sink below}]
  segment_row "$start_name -> ungated register CLK" [lmap sink $ungated {expr {[dict get $sink arrival] - $start}}] \
    [lmap sink $ungated {dict get $sink above}]
  segment_row "$start_name -> macro clk" [lmap sink $macros {expr {[dict get $sink arrival] - $start}}] \
    [lmap sink $macros {expr {[dict get $sink above] + [dict get $sink below]}}]
  set arrivals [lmap sink $registers {dict get $sink arrival}]
  segment_row "[dict get $chain port] -> register CLK" $arrivals \
    [lmap sink $registers {expr {$length + [dict get $sink above] + [dict get $sink below]}}]
  lassign [arrival_summary $arrivals] count least most mean spread
  dict set figures $clock_name [dict create registers $registers spread $spread]
  puts "clock_tree: $clock_name at $corner, [llength $registers] registers, insertion [format %.1f $mean] ps,\
    spread [format %.1f $spread] ps"
}

# Report the late-early difference at the clock pins
puts $report ""
puts $report "Late less early arrival at the clock pins at $corner in ps"
puts $report [format "%-40s %6s %8s %8s %8s" pins count mean least most]
foreach clock_name $clock_names {
  foreach kind {register macro} {
    set values [lmap sink $sinks {
      expr {[dict get $sink clock] eq $clock_name && [dict get $sink kind] eq $kind ? [dict get $sink ocv] : [continue]}}]
    if {[llength $values] > 0} {
      lassign [arrival_summary $values] count least most mean
      puts $report [format "%-40s %6d %8.1f %8.1f %8.1f" "$clock_name $kind" $count $mean $least $most]
    }
  }
}

# Set the limits given to the builder beside what it reached. The span of a leaf is the largest Manhattan distance
# between the centres of two of its loads.
set tree_options [expr {[info exists ::env(TREE_OPTIONS)] ? $::env(TREE_OPTIONS) : {}}]
if {[llength $tree_options] % 2 != 0} {
  fail "cannot read the tree options '$tree_options'"
}
proc option_value {name unit} {
  global tree_options
  set at [lsearch -exact $tree_options $name]
  return [expr {$at < 0 ? "none" : "[lindex $tree_options $at+1] $unit"}]
}

set slowest 0.0
set slowest_pin ""
foreach sink $sinks {
  if {[dict get $sink kind] eq "register"} {
    set slew [get_property [dict get $sink pin] slew_max]
    if {$slew > $slowest} {
      set slowest $slew
      set slowest_pin [dict get $sink name]
    }
  }
}

set builder_masters [dict create]
set widest 0.0
set leaf_count 0
set wide_leaves 0
set widest_leaf ""
set largest_fanout 0
set largest_fanout_leaf ""
dict for {name cell} $cells {
  set role [dict get $cell role]
  if {$role in {tree leaves {gated tree} {gated leaves}}} {
    set side [expr {$role in {tree leaves} ? "above" : "behind"}]
    set master_name [[[dict get $cell inst] getMaster] getName]
    set count [expr {[dict exists $builder_masters $side $master_name] ? [dict get $builder_masters $side $master_name] : 0}]
    dict set builder_masters $side $master_name [expr {$count + 1}]
  }
  if {$role in {leaves {gated leaves}}} {
    set sums {}
    set differences {}
    foreach load [loads [dict get $cell net]] {
      set box [[$load getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
      lappend sums [expr {$x + $y}]
      lappend differences [expr {$x - $y}]
    }
    set span [expr {max([tcl::mathfunc::max {*}$sums] - [tcl::mathfunc::min {*}$sums],
      [tcl::mathfunc::max {*}$differences] - [tcl::mathfunc::min {*}$differences])}]
    incr leaf_count
    if {$span > ($role eq "leaves" ? $clock_cluster_diameter : $gated_cluster_diameter)} {
      incr wide_leaves
    }
    if {$span > $widest} {
      set widest $span
      set widest_leaf [get_full_name [sta::db_inst_to_sta [dict get $cell inst]]]
    }
    if {[dict get $cell fanout] > $largest_fanout} {
      set largest_fanout [dict get $cell fanout]
      set largest_fanout_leaf [get_full_name [sta::db_inst_to_sta [dict get $cell inst]]]
    }
  }
}

# Take each driver's capacitance limit once per master, from the timer's check of one of its nets
set limits [dict create]
set fullest 0.0
set fullest_line ""
set largest_load 0.0
set largest_line ""
dict for {name cell} $cells {
  set master_name [[[dict get $cell inst] getMaster] getName]
  set net [sta::db_to_sta_net [dict get $cell net]]
  if {![dict exists $limits $master_name]} {
    with_output_to_variable text {report_check_types -max_capacitance -net $net -digits 3}
    if {![regexp -line {^\S+\s+([0-9.]+)\s+[0-9.]+\s+-?[0-9.]+ \((MET|VIOLATED)\)} $text -> limit]} {
      fail "no capacitance limit for $master_name on [get_full_name $net]"
    }
    dict set limits $master_name $limit
  }
  set load [get_property $net capacitance]
  set share [expr {$load / [dict get $limits $master_name]}]
  set line "[format %.1f $load] fF of [format %.1f [dict get $limits $master_name]] fF on [get_full_name $net]\
    ($master_name)"
  if {$load > $largest_load} {
    set largest_load $load
    set largest_line $line
  }
  if {$share > $fullest} {
    set fullest $share
    set fullest_line $line
  }
}

puts $report ""
puts $report "Limits given to the tree builder and what it reached at $corner"
puts $report [format "%-24s %-22s %s" limit given reached]
puts $report [format "%-24s %-22s %s" "slew at registers" [option_value -max_slew ps] \
  "[format %.1f $slowest] ps at $slowest_pin"]
puts $report [format "%-24s %-22s %s" skew [option_value -max_skew ps] [join [lmap clock_name $clock_names {
  string cat "$clock_name [format %.1f [dict get $figures $clock_name spread]] ps"}] ", "]]
puts $report [format "%-24s %-22s %s" "cluster diameter" "$clock_cluster_diameter um, $gated_cluster_diameter gated" \
  "[format %.1f $widest] um between two loads of $widest_leaf, $wide_leaves of $leaf_count leaves wider"]
puts $report [format "%-24s %-22s %s" "leaf fanout" none "$largest_fanout at $largest_fanout_leaf"]
puts $report [format "%-24s %-22s %s" "largest capacitance" "each driver's limit" $largest_line]
puts $report [format "%-24s %-22s %s" "fullest driver" "each driver's limit" \
  "[format %.0f [expr {$fullest * 100}]]% of the limit, $fullest_line"]
foreach {side title root buffers} [list above "above the gates" $clock_root_buffer $clock_buffers \
  behind "behind the gates" $gated_root_buffer [lsort -unique [concat $gated_buffers $gated_leaf_buffer]]] {
  set masters [expr {[dict exists $builder_masters $side] ? [dict get $builder_masters $side] : {}}]
  puts $report [format "%-24s %-22s %s" "root buffer $side" $root \
    [expr {[dict exists $masters $root] ? "used" : "not used"}]]
  puts $report [format "%-24s %s" "buffers $title" $buffers]
  dict for {master_name count} [lsort -stride 2 -index 1 -integer -decreasing $masters] {
    set listed [expr {$master_name in $buffers ? "listed" : "not listed"}]
    puts $report [format "%-24s %-22s %s" "  $master_name" $listed "$count cells"]
  }
}
close $report
puts "clock_tree: slew [format %.1f $slowest] ps at registers, leaf fanout $largest_fanout,\
  widest leaf [format %.1f $widest] um, capacitance [format %.0f [expr {$fullest * 100}]]% of the limit"
puts "clock_tree: wrote $report_name"
