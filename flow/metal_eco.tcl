# Metal-only ECO

set ::clock_tree_built 1
source [file join [file dirname [info script]] open.tcl]
source [file join [file dirname [info script]] marker_count.tcl]
set block [ord::get_db_block]
set stage_start [clock milliseconds]

# Stop the stage with the reason
proc fail {reason} {
  puts "eco: FAIL, $reason"
  exit 1
}

proc seconds_since {start} {
  format %.1f [expr {([clock milliseconds] - $start) / 1000.0}]
}

# Find an instance or net by its netlist name, brackets escaped or not
proc find_object {kind name} {
  set finder [expr {$kind eq "instance" ? "findInst" : "findNet"}]
  set plain [string map {\\[ [ \\] ]} $name]
  foreach candidate [list $name [string map {[ \\[ ] \\]} $plain]] {
    set object [$::block $finder $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  error "no $kind $name"
}

proc find_pin {name} {
  if {![regexp {^(.+)/([^/]+)$} $name -> instance_name pin_name]} {
    error "$name is not INSTANCE/PIN"
  }
  set iterm [[find_object instance $instance_name] findITerm $pin_name]
  if {$iterm eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
    error "instance $instance_name has no signal pin $pin_name"
  }
  return $iterm
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc net_name {iterm} {
  set net [$iterm getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# Take every instance of the base with its master, location, orientation and placement status
proc placement_record {} {
  set record [dict create]
  foreach inst [$::block getInsts] {
    dict set record [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $record
}
set base_placement [placement_record]
puts "eco: base [file tail $::env(INPUT_DB)] holds [dict size $base_placement] instances and [llength [$block getNets]] nets"

# Read the edits, one a line, and check each name before anything changes
set edits {}
set channel [open $::env(EDITS)]
set lines [split [read $channel] \n]
close $channel
set line_number 0
set arity {net 1 connect 2 disconnect 1 move 2 replace 2}
set new_nets {}
foreach line $lines {
  incr line_number
  set words [regexp -all -inline {\S+} [regsub {#.*$} $line ""]]
  if {![llength $words]} {
    continue
  }
  set where "line $line_number of [file tail $::env(EDITS)]"
  set command [lindex $words 0]
  if {![dict exists $arity $command] || [llength $words] != [dict get $arity $command] + 1} {
    fail "$where can't be read: [string trim $line]"
  }
  if {[catch {
    switch $command {
      net {
        if {![catch {find_object net [lindex $words 1]}] || [lindex $words 1] in $new_nets} {
          error "net [lindex $words 1] exists already"
        }
        lappend new_nets [lindex $words 1]
      }
      connect {
        find_pin [lindex $words 1]
        if {[lindex $words 2] ni $new_nets} {
          find_object net [lindex $words 2]
        }
      }
      disconnect {
        find_pin [lindex $words 1]
      }
      move {
        find_pin [lindex $words 1]
        find_pin [lindex $words 2]
      }
      replace {
        find_object instance [lindex $words 1]
        find_object instance [lindex $words 2]
      }
    }
  } message]} {
    fail "$where: $message"
  }
  lappend edits [list $where {*}$words]
}
if {![llength $edits]} {
  fail "[file tail $::env(EDITS)] holds no edit"
}
puts "eco: [llength $edits] edits read from $::env(EDITS)"

# Evaluate a Liberty function for one set of input values; the kit writes ! * + ^ and parentheses
proc function_value {function values} {
  set expression ""
  set previous operator
  foreach token [regexp -all -inline {[A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!*&+|^()']} $function] {
    if {[regexp {^[A-Za-z_]} $token]} {
      if {![dict exists $values $token]} {
        error "names $token, which is no input"
      }
      set token [dict get $values $token]
    }
    set operand [expr {$token in {0 1 (}}]
    if {$operand && $previous eq "operand"} {
      append expression " & "
    }
    switch -- $token {
      * - & {append expression " & "}
      + - | {append expression " | "}
      ^ {append expression " ^ "}
      ' {error "uses a postfix inversion"}
      default {append expression $token}
    }
    set previous [expr {$token in {0 1 )} ? "operand" : "operator"}]
  }
  return [expr $expression]
}

# Compare two masters: the same one, or the same signal pins with outputs that agree on every input value. A register
# or clock gate matches its own master alone, because its output follows internal state that no input names.
proc same_function {first second} {
  if {$first eq $second} {
    return 1
  }
  set cells {}
  foreach master [list $first $second] {
    set cell [get_lib_cells -quiet */$master]
    if {![llength $cell]} {
      error "no Liberty view of $master"
    }
    set pins [dict create]
    foreach pin [get_lib_pins -of_objects $cell] {
      set direction [get_property $pin direction]
      if {$direction in {input output}} {
        dict set pins [get_property $pin name] [list $direction [get_property $pin function]]
      }
    }
    lappend cells $pins
  }
  lassign $cells first_pins second_pins
  if {[lsort [dict keys $first_pins]] ne [lsort [dict keys $second_pins]]} {
    return 0
  }
  set inputs [lsort [dict keys [dict filter $first_pins script {name pin} {expr {[lindex $pin 0] eq "input"}}]]]
  dict for {name pin} $first_pins {
    lassign $pin direction function
    lassign [dict get $second_pins $name] other_direction other_function
    if {$direction ne $other_direction} {
      return 0
    }
    if {$direction ne "output"} {
      continue
    }
    if {$function eq "" || $other_function eq ""} {
      return 0
    }
    for {set row 0} {$row < (1 << [llength $inputs])} {incr row} {
      set values [dict create]
      foreach input $inputs bit [lrange [split [format %016b $row] ""] end-[expr {[llength $inputs] - 1}] end] {
        dict set values $input $bit
      }
      if {[catch {expr {[function_value $function $values] != [function_value $other_function $values]}} differs]} {
        return 0
      }
      if {$differs} {
        return 0
      }
    }
  }
  return 1
}

# Connect or disconnect a pin, with dont_touch lifted from its cell and net for the edit alone. Spares and the
# revision bits are set dont_touch so that no step resizes or buffers them, and odb refuses to change their pins.
proc rewire {iterm net} {
  set inst [$iterm getInst]
  set nets [lsearch -all -inline -not [list [$iterm getNet] $net] NULL]
  set held [lmap object [list $inst {*}$nets] {expr {[$object isDoNotTouch] ? $object : [continue]}}]
  foreach object $held {
    $object setDoNotTouch 0
  }
  foreach object $nets {
    dict set ::touched_nets [$object getName] $object
  }
  dict set ::touched_instances [$inst getName] $inst
  if {$net eq "NULL"} {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
  } else {
    $iterm connect $net
  }
  foreach object $held {
    $object setDoNotTouch 1
  }
}

# Open the router's session before the first edit, so that it follows the changed nets
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
set step_start [clock milliseconds]
global_route -start_incremental
puts "eco: router session opened in [seconds_since $step_start] s"

# Apply the edits in their order
set touched_nets [dict create]
set touched_instances [dict create]
foreach edit $edits {
  set arguments [lassign $edit where command]
  switch $command {
    net {
      set net [odb::dbNet_create $block [lindex $arguments 0]]
      dict set touched_nets [$net getName] $net
    }
    connect {
      set iterm [find_pin [lindex $arguments 0]]
      if {[$iterm getNet] ne "NULL"} {
        fail "$where: [pin_name $iterm] is on [net_name $iterm], disconnect it first"
      }
      rewire $iterm [find_object net [lindex $arguments 1]]
    }
    disconnect {
      set iterm [find_pin [lindex $arguments 0]]
      if {[$iterm getNet] eq "NULL"} {
        fail "$where: [pin_name $iterm] is open already"
      }
      rewire $iterm NULL
    }
    move {
      set from [find_pin [lindex $arguments 0]]
      set to [find_pin [lindex $arguments 1]]
      set net [$from getNet]
      if {$net eq "NULL"} {
        fail "$where: [pin_name $from] is open, so there is no net to move"
      }
      if {[$to getNet] ne "NULL"} {
        fail "$where: [pin_name $to] is on [net_name $to], not open"
      }
      rewire $from NULL
      rewire $to $net
    }
    replace {
      set old [find_object instance [lindex $arguments 0]]
      set spare [find_object instance [lindex $arguments 1]]
      set old_master [[$old getMaster] getName]
      set spare_master [[$spare getMaster] getName]
      if {![regexp {^(spare_[0-9]+_)} [$spare getName] -> group]} {
        fail "$where: [$spare getName] is not a spare cell"
      }
      if {[catch {same_function $old_master $spare_master} same]} {
        fail "$where: $same"
      }
      if {!$same} {
        fail "$where: [$old getName] ($old_master) and [$spare getName] ($spare_master) differ in function"
      }
      set tie [find_object net ${group}low]
      foreach iterm [$spare getITerms] {
        set terminal [$iterm getMTerm]
        if {[$terminal getSigType] in {POWER GROUND}} {
          continue
        }
        set expected [expr {[$terminal getIoType] eq "INPUT" ? $tie : "NULL"}]
        if {[$iterm getNet] ne $expected} {
          fail "$where: spare pin [pin_name $iterm] is on [net_name $iterm], so the spare is in use"
        }
      }

      # Hand each net to the spare's pin of the same name, then tie the old cell's inputs and leave its outputs open
      foreach iterm [$old getITerms] {
        set terminal [$iterm getMTerm]
        if {[$terminal getSigType] in {POWER GROUND}} {
          continue
        }
        set net [$iterm getNet]
        set spare_iterm [$spare findITerm [$terminal getName]]
        if {$net ne "NULL"} {
          rewire $iterm NULL
          rewire $spare_iterm NULL
          rewire $spare_iterm $net
        } elseif {[$terminal getIoType] eq "INPUT"} {
          fail "$where: input [pin_name $iterm] is open"
        }
        if {[$terminal getIoType] eq "INPUT"} {
          rewire $iterm $tie
        }
      }
    }
  }
  puts "eco: $where, $command [join $arguments { }]"
}

# Stop on an input that the edits left open or without a driver, and on a net with two drivers
dict for {name inst} $touched_instances {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] ni {POWER GROUND} \
        && [$iterm getNet] eq "NULL"} {
      fail "the edits leave input [pin_name $iterm] floating"
    }
  }
}
dict for {name net} $touched_nets {
  set drivers [llength [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]]
  incr drivers [llength [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "INPUT" ? $bterm : [continue]}}]]
  set sinks [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]
  incr sinks [llength [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "OUTPUT" ? $bterm : [continue]}}]]
  if {$sinks > 0 && $drivers == 0} {
    fail "the edits leave net $name with $sinks inputs and no driver"
  }
  if {$drivers > 1} {
    fail "the edits give net $name $drivers drivers"
  }
  if {$name in $new_nets && $sinks == 0} {
    fail "the edits leave net $name without an input on it"
  }
}
puts "eco: the edits touch [dict size $touched_nets] nets: [join [lsort [dict keys $touched_nets]] {, }]"

# Keep a net's wire aside and give the net its shapes as special wiring, which the router neither routes nor moves
set shape_iterator [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
proc hold_net {net} {
  set wire [$net getWire]
  set special [odb::dbSWire_create $net ROUTED]
  $::shape_iterator begin $wire
  while {[$::shape_iterator next $::shape]} {
    if {[$::shape isVia]} {
      set via [$::shape getTechVia]
      if {$via eq "NULL"} {
        set via [$::shape getVia]
      }
      odb::dbSBox_create $special $via {*}[$::shape getViaXY] NONE
    } else {
      odb::dbSBox_create $special [$::shape getTechLayer] [$::shape xMin] [$::shape yMin] [$::shape xMax] [$::shape yMax] NONE
    }
  }
  $wire detach
  $net setSpecial
  return $wire
}

proc release_net {net wire} {
  foreach special [$net getSWires] {
    odb::dbSWire_destroy $special
  }
  $net clearSpecial
  $wire attach $net
}

# Take each net's wiring from a DEF, as its sorted segments, with the special nets under their names and "special"
proc def_wiring {file_name} {
  set channel [open $file_name]
  set text [read $channel]
  close $channel
  set wiring [dict create]
  foreach {section suffix} {SPECIALNETS " special" NETS ""} {
    set start [string first "\n$section " $text]
    set end [string first "\nEND $section" $text [expr {max($start, 0)}]]
    if {$start < 0 || $end < 0} {
      fail "$file_name has no $section section"
    }
    foreach entry [lrange [split [regsub -all {\n\s*- } [string range $text $start $end] \x01] \x01] 1 end] {
      set name [lindex [regexp -inline {^\S+} $entry] 0]
      set routing ""
      if {[regexp -indices {\+ (ROUTED|FIXED|COVER|NOSHIELD|SHIELD) } $entry place]} {
        set routing [regsub -all {\s+} [string range $entry [lindex $place 0] end] " "]
      }
      set segments [split [string map {" NEW " \x01} [string trimright $routing " ;"]] \x01]
      dict set wiring $name$suffix [lsort $segments]
    }
  }
  return $wiring
}

# Take the wires off the touched nets
foreach net [dict values $touched_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Route the nets that the edits make with the clock tree's rule, which doubles their spacing, because the router
# otherwise lays a new wire at the minimum spacing from a clock wire that it may not move. The rule comes off again
# after the route, so the nets keep the plain rule in the netlist and the DEF.
set spacing_rule [lindex [$block getNonDefaultRules] 0]
if {$spacing_rule eq ""} {
  fail "the base has no non-default rule to space the touched nets with"
}
set spaced {}
foreach net [dict values $touched_nets] {
  if {[$net getName] in $new_nets && [$net getNonDefaultRule] eq "NULL"} {
    $net setNonDefaultRule $spacing_rule
    lappend spaced $net
  }
}
puts "eco: [llength $spaced] new nets routed with the spacing of [$spacing_rule getName]"

# Hold the other nets when HOLD_NETS is set: plain nets as special wiring, which the router neither routes nor moves,
# and the nets with a non-default rule (the clock nets) as fixed wiring. The comparison with the base shows whether
# anything moved.
set hold [expr {[info exists ::env(HOLD_NETS)] && $::env(HOLD_NETS)}]
set held [dict create]
set fixed {}
if {$hold} {
  set step_start [clock milliseconds]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched_nets [$net getName]] || [$net getWire] eq "NULL"} {
      continue
    }
    if {[$net getNonDefaultRule] eq "NULL"} {
      dict set held $net [hold_net $net]
    } else {
      $net setWireType FIXED
      lappend fixed $net
    }
  }
  puts "eco: [dict size $held] other nets held as special wiring and [llength $fixed] as fixed wiring in [seconds_since $step_start] s"
}

# The router keeps a rule's spacing only from wires that it may move, and the held clock wires are fixed. With
# CLOCK_KEEPOUT set, keep the touched nets at the rule's spacing from them all the same: lay a routing blockage beside
# each fixed clock wire on the clock layers, from the layer's minimum spacing out to the rule's, so that a wire kept at
# the minimum spacing from the blockage stands at the rule's spacing from the clock wire. Only wires within 10 um of
# the touched nets' cells get them, and they are taken away once the route is done. Release 1.5 is routed without
# them, because the detour that they force on net8788 costs 28 ps of setup at SS (record 23).
proc clock_keepout {fixed touched_nets layers reach} {
  set units [[$::block getDataBase] getDbuPerMicron]
  set reach [expr {round($reach * $units)}]
  set x_low Inf
  set y_low Inf
  set x_high -Inf
  set y_high -Inf
  foreach net [dict values $touched_nets] {
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      set x_low [expr {min($x_low, $x - $reach)}]
      set y_low [expr {min($y_low, $y - $reach)}]
      set x_high [expr {max($x_high, $x + $reach)}]
      set y_high [expr {max($y_high, $y + $reach)}]
    }
  }
  set blockages {}
  foreach net $fixed {
    set rule [$net getNonDefaultRule]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $::shape_iterator begin $wire
    while {[$::shape_iterator next $::shape]} {
      if {[$::shape isVia]} {
        continue
      }
      set layer [$::shape getTechLayer]
      if {[$layer getName] ni $layers} {
        continue
      }
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule eq "NULL"} {
        continue
      }
      set near [$layer getSpacing]
      set far [$layer_rule getSpacing]
      if {$far <= $near} {
        continue
      }
      lassign [list [$::shape xMin] [$::shape yMin] [$::shape xMax] [$::shape yMax]] x1 y1 x2 y2
      if {$x2 < $x_low || $x1 > $x_high || $y2 < $y_low || $y1 > $y_high} {
        continue
      }
      foreach box [list \
          [list [expr {$x1 - $far}] [expr {$y2 + $near}] [expr {$x2 + $far}] [expr {$y2 + $far}]] \
          [list [expr {$x1 - $far}] [expr {$y1 - $far}] [expr {$x2 + $far}] [expr {$y1 - $near}]] \
          [list [expr {$x1 - $far}] [expr {$y1 - $near}] [expr {$x1 - $near}] [expr {$y2 + $near}]] \
          [list [expr {$x2 + $near}] [expr {$y1 - $near}] [expr {$x2 + $far}] [expr {$y2 + $near}]]] {
        lappend blockages [odb::dbObstruction_create $::block $layer {*}$box]
      }
    }
  }
  return $blockages
}

set keepout {}
if {$hold && [info exists ::env(CLOCK_KEEPOUT)] && $::env(CLOCK_KEEPOUT) eq "1"} {
  if {![regexp {^M(\d+)-M(\d+)$} $clock_layers -> first last]} {
    fail "the clock layers $clock_layers are not a range of metals"
  }
  set keepout_layers {}
  for {set level $first} {$level <= $last} {incr level} {
    lappend keepout_layers M$level
  }
  set keepout [clock_keepout $fixed $touched_nets $keepout_layers 10.0]
  puts "eco: [llength $keepout] routing blockages keep the touched nets at the clock rule's spacing from fixed clock wires"
}

# Route the touched nets, take the blockages away, then give the held nets their wires back
set step_start [clock milliseconds]
global_route -end_incremental
puts "eco: global routing of the touched nets took [seconds_since $step_start] s"
set step_start [clock milliseconds]
detailed_route -bottom_routing_layer [lindex [split $signal_layers -] 0] -top_routing_layer [lindex [split $signal_layers -] 1] \
  -output_drc $result_dir/metal_eco_drc.rpt
puts "eco: detailed routing took [seconds_since $step_start] s"
foreach blockage $keepout {
  odb::dbObstruction_destroy $blockage
}
dict for {net wire} $held {
  release_net $net $wire
}
foreach net $fixed {
  $net setWireType ROUTED
}
foreach net $spaced {
  $net setNonDefaultRule NULL
}

# Check the route as the final outputs do
drt::check_drc -output_file $result_dir/check_drc.rpt
set markers [marker_count $result_dir/check_drc.rpt]
set antenna_faults [check_antennas -report_file $result_dir/antenna.rpt]
puts "eco: $markers router markers, $antenna_faults antenna violations"
if {$markers > 0 || $antenna_faults > 0} {
  fail "the route is not clean, see $result_dir/check_drc.rpt and $result_dir/antenna.rpt"
}

# Check that no cell was added, removed, resized, moved or unfixed
set placement [placement_record]
if {[dict size $placement] != [dict size $base_placement]} {
  fail "the database holds [dict size $placement] instances, the base [dict size $base_placement]"
}
dict for {name record} $base_placement {
  if {![dict exists $placement $name]} {
    fail "instance $name of the base is gone"
  }
  if {[dict get $placement $name] ne $record} {
    fail "instance $name changed from {$record} to {[dict get $placement $name]}"
  }
}
puts "eco: every instance of the base keeps its master, place, orientation and status"

# Compare every net's wiring with the base's
write_def $result_dir/metal_eco.def
set step_start [clock milliseconds]
set base_wiring [def_wiring $::env(BASE_DEF)]
set wiring [def_wiring $result_dir/metal_eco.def]
set changed {}
foreach name [lsort -unique [concat [dict keys $base_wiring] [dict keys $wiring]]] {
  if {![dict exists $base_wiring $name] || ![dict exists $wiring $name]
      || [dict get $base_wiring $name] ne [dict get $wiring $name]} {
    lappend changed $name
  }
}
set moved [lmap name $changed {expr {[dict exists $touched_nets $name] ? [continue] : $name}}]
set listing [open $result_dir/rerouted_nets.txt w]
foreach name $changed {
  puts $listing "$name [expr {$name in $moved ? "moved" : "touched"}]"
}
close $listing
puts "eco: [llength $changed] nets differ from the base in their wiring, [llength $moved] of them untouched (compared in [seconds_since $step_start] s)"

# Route again from the base with the other nets held when the router moved some of them. That takes a session of its
# own, because this one can't read the base again.
if {[llength $moved]} {
  if {$hold} {
    fail "[llength $moved] untouched nets moved all the same, such as [join [lrange $moved 0 4] {, }]"
  }
  puts "eco: the router moved [llength $moved] nets that it was not asked to touch, such as [join [lrange $moved 0 4] {, }]"
  file rename -force $result_dir/rerouted_nets.txt $result_dir/rerouted_nets_unheld.txt
  set ::env(HOLD_NETS) 1
  if {[catch {exec [info nameofexecutable] -threads $::env(THREADS) -no_splash -exit [info script] >@ stdout 2>@ stderr}]} {
    exit 1
  }
  exit
}

write_db $result_dir/metal_eco.odb
puts "eco: done in [seconds_since $stage_start] s"
