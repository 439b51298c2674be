# Scan procedures

# Find the clock port behind a clock pin, through gates and buffers
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Move a synchronizer's first stage away from the end of a chain, or of the cfg_clk part before the lockup latch,
# since only a flop of its own clock may take its output
proc clear_chain_end {order} {
  global first_stage_pattern
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![string match $first_stage_pattern [[lindex $order $index] getName]]} {
      break
    }
  }
  if {$index < $last} {
    set keep [lindex $order $index]
    set order [lreplace $order $index $index]
    lappend order $keep
  }
  return $order
}
