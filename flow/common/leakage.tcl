# Leakage recovery

# Swap SLVT cells back to LVT wherever every path through them keeps the
# setup margin at the slow corner. Setup repair picks SLVT freely on paths
# that meet the clock, and an SLVT cell leaks about ten times its LVT twin,
# which has the same layout, so a swap needs no new routing. Clock network
# cells are left alone. Each swap is timed, and taken back if any of the
# cell's outputs falls under the margin.
proc recover_leakage {margin} {
  set block [ord::get_db_block]
  set candidates {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.+)_SL$} $master -> base]} {
      continue
    }
    set outputs [swap_outputs $inst]
    if {[llength $outputs] == 0} {
      continue
    }
    set slack [outputs_slack $outputs]
    if {$slack > $margin} {
      lappend candidates [list $inst $slack ${base}_L $master $outputs]
    }
  }

  # Take the cells with the most slack first
  set swapped 0
  set kept 0
  foreach candidate [lsort -real -decreasing -index 1 $candidates] {
    lassign $candidate inst slack lvt slvt outputs
    replace_cell [$inst getName] $lvt
    if {[outputs_slack $outputs] < $margin} {
      replace_cell [$inst getName] $slvt
      incr kept
    } else {
      incr swapped
    }
  }
  puts [format "leakage: %d SLVT cells swapped to LVT, %d kept for setup, margin %.1f ps" $swapped $kept $margin]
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
