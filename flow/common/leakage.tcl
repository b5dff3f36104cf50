# Leakage recovery

# Swap logic cells to a higher threshold wherever every path through them
# keeps the setup margin at the slow corner: SLVT to LVT, then LVT to RVT.
# Setup repair picks the faster cells freely on paths that meet the clock,
# and each step down leaks about a ninth as much with the same layout, so a
# swap needs no new routing. Flops and clock network cells stay LVT. Each
# swap is timed, and taken back if any of the cell's outputs falls under
# the margin.
proc recover_leakage {margin} {
  foreach {from to} {_SL _L _L _R} {
    swap_threshold $from $to $margin
  }
}

proc swap_threshold {from to margin} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set candidates {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![string match *_ASAP7_75t$from $name] || [$master isSequential] || [$inst isDoNotTouch]} {
      continue
    }
    set target [string range $name 0 end-[string length $from]]$to
    if {[$db findMaster $target] eq "NULL"} {
      continue
    }
    set outputs [swap_outputs $inst]
    if {[llength $outputs] == 0} {
      continue
    }
    set slack [outputs_slack $outputs]
    if {$slack > $margin} {
      lappend candidates [list $inst $slack $target $name $outputs]
    }
  }

  # Take the cells with the most slack first
  set swapped 0
  set kept 0
  foreach candidate [lsort -real -decreasing -index 1 $candidates] {
    lassign $candidate inst slack target original outputs
    replace_cell [$inst getName] $target
    if {[outputs_slack $outputs] < $margin} {
      replace_cell [$inst getName] $original
      incr kept
    } else {
      incr swapped
    }
  }
  puts [format "leakage: %d cells swapped from %s to %s, %d kept for setup, margin %.1f ps" \
    $swapped [string trimleft $from _] [string trimleft $to _] $kept $margin]
}

# List the output pins of a logic cell, or nothing for a clock network cell
proc swap_outputs {inst} {
  set outputs {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      return {}
    }
    lappend outputs [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  }
  return $outputs
}

proc outputs_slack {outputs} {
  set worst 1e9
  foreach pin $outputs {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
