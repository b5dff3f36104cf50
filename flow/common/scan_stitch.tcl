# Scan chain stitching by location

# Link the scan flops into chains after global placement. The flops are
# split into vertical stripes of equal count, one chain each, and each
# stripe is walked in a serpentine over horizontal bands from the bottom,
# where the scan pins are. A chain never ends on the first stage of a
# synchronizer, since that output would then feed the scan-out port.
#
# The scan ports are timed in functional mode too, with the same outside
# budget as the other ports, so every chain starts and ends on the flops
# nearest its two pins. The long hops then lie between flops, where they
# have a whole cycle.
proc stitch_scan_chains {chains first_port band_height first_stage_pattern} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^SDFHx} [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $x $y $inst]
    }
  }

  # Take the head and tail of every chain first
  set heads {}
  set tails {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set port [expr {$first_port + $chain}]
    set in_port [$block findBTerm "scan_in\[$port\]"]
    set out_port [$block findBTerm "scan_out\[$port\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
      error "no scan_in\[$port\] or scan_out\[$port\] port"
    }
    set index [nearest_flop $flops $in_port ""]
    lappend heads [lindex $flops $index 2]
    set flops [lreplace $flops $index $index]
    set index [nearest_flop $flops $out_port $first_stage_pattern]
    lappend tails [lindex $flops $index 2]
    set flops [lreplace $flops $index $index]
  }

  set count [llength $flops]
  if {$count < $chains} {
    error "only $count scan flops for $chains chains"
  }
  set flops [lsort -integer -index 0 $flops]
  set band [dbu $band_height]

  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $count / $chains}]
    set last [expr {($chain + 1) * $count / $chains - 1}]
    set order {}
    foreach flop [lrange $flops $first $last] {
      lappend order [lindex $flop 2]
    }
    set order [lsort -command [list compare_band $band] $order]
    set order [concat [list [lindex $heads $chain]] $order [list [lindex $tails $chain]]]

    # Wire scan_in, the flops and scan_out
    set port [expr {$first_port + $chain}]
    set in_port [$block findBTerm "scan_in\[$port\]"]
    set out_port [$block findBTerm "scan_out\[$port\]"]
    set previous [$in_port getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in_$chain"]
      $in_port connect $previous
    }
    foreach inst $order {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} {
        $si disconnect
      }
      $si connect $previous
      set qn [$inst findITerm QN]
      set previous [$qn getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_[$inst getId]_qn"]
        $qn connect $previous
      }
    }
    set tie_net [$out_port getNet]
    if {$tie_net ne "NULL"} {
      $out_port disconnect
      remove_idle_tie $tie_net
    }
    $out_port connect $previous
    puts "scan chain $port: [llength $order] flops"
  }
}

# Find the flop nearest a pin, skipping names that match a pattern
proc nearest_flop {flops bterm skip_pattern} {
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best -1
  set best_distance 0
  set index 0
  foreach flop $flops {
    lassign $flop x y inst
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {($skip_pattern eq "" || ![string match $skip_pattern [$inst getName]])
        && ($best < 0 || $distance < $best_distance)} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

# Join the scan outputs of hardened blocks to the top's ports. Each block's
# scan_in[k] comes from a top port scan_in[j], and its scan_out[k] then
# drives scan_out[j] in place of the tie that the netlist holds.
proc connect_block_scan_outputs {} {
  set block [ord::get_db_block]
  set joined 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![regexp {^scan_in\[(\d+)\]$} $pin -> bit]} {
        continue
      }
      set in_net [$iterm getNet]
      if {$in_net eq "NULL"} {
        continue
      }
      set port ""
      foreach bterm [$in_net getBTerms] {
        regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> port
      }
      set block_out [$inst findITerm "scan_out\[$bit\]"]
      set out_port [$block findBTerm "scan_out\[$port\]"]
      if {$port eq "" || $block_out eq "NULL" || $out_port eq "NULL"} {
        error "[$inst getName]/$pin has no matching scan_out port"
      }
      set net [$block_out getNet]
      set tie_net [$out_port getNet]
      if {$net ne "NULL" && $tie_net eq $net} {
        continue
      }
      if {$tie_net ne "NULL"} {
        $out_port disconnect
        remove_idle_tie $tie_net
      }
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_out_$port"]
        $block_out connect $net
      }
      $out_port connect $net
      incr joined
    }
  }
  puts "joined $joined block scan outputs to their ports"
}

# Order flops by band, then along the band's direction
proc compare_band {band a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  set arow [expr {$ay / $band}]
  set brow [expr {$by / $band}]
  if {$arow != $brow} {
    return [expr {$arow < $brow ? -1 : 1}]
  }
  if {$arow % 2 == 0} {
    return [expr {$ax < $bx ? -1 : ($ax > $bx ? 1 : 0)}]
  }
  return [expr {$ax > $bx ? -1 : ($ax < $bx ? 1 : 0)}]
}

# Remove the tie cell, and any buffers after it, whose net no longer has a
# load. Synthesis buffers a tied output port, so the tie can sit two cells
# back, and a buffer left behind would drive a net of the port's name.
proc remove_idle_tie {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads > 0} {
    return
  }
  foreach inst $drivers {
    if {![regexp {^(TIE|BUF|HB)} [[$inst getMaster] getName]]} {
      return
    }
  }
  set inputs {}
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_idle_tie $input
  }
}

# Order each chain along the clock tree once the tree stands. The leaves
# are taken in the tree's own depth-first order, later branches first, so
# that flops under one leaf net stay together and a hop between leaves
# shares as much of the tree as it can. The shared part is taken back from
# the on-chip variation at hold, and a hop to an earlier branch launches
# after it captures. The chains keep their members, their first and last
# flops, and the nets to and from their ports.
proc order_scan_chains_by_clock {chains first_port band_height} {
  set block [ord::get_db_block]
  set band [dbu $band_height]
  set hops 0
  set crossings 0
  set late_crossings 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set port [expr {$first_port + $chain}]
    set order [scan_chain_flops $block $port]
    set head [lindex $order 0]
    set tail [lindex $order end]

    # Group the inner flops by leaf net
    set leaves [dict create]
    foreach inst [lrange $order 1 end-1] {
      dict lappend leaves [[$inst findITerm CLK] getNet] $inst
    }

    # Key each leaf by the arrivals and names of its branches from the root
    set keyed {}
    dict for {leaf members} $leaves {
      lappend keyed [list [clock_branch_key $leaf] $members]
    }
    set keyed [lsort -command compare_branch_keys $keyed]
    set new_order [list $head]
    foreach entry $keyed {
      foreach inst [lsort -command [list compare_band $band] [lindex $entry 1]] {
        lappend new_order $inst
      }
    }
    lappend new_order $tail

    # Rewire the scan inputs from the second flop on
    for {set index 1} {$index < [llength $new_order]} {incr index} {
      set previous [lindex $new_order [expr {$index - 1}]]
      set inst [lindex $new_order $index]
      set si [$inst findITerm SI]
      set old_net [$si getNet]
      set new_net [[$previous findITerm QN] getNet]
      if {$old_net ne $new_net} {
        $si disconnect
        $si connect $new_net
        remove_idle_buffers $old_net
      }
      incr hops
      if {[[$previous findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
        incr crossings
        set launch [get_property [get_pins [$previous getName]/CLK] arrival_min_rise]
        set capture [get_property [get_pins [$inst getName]/CLK] arrival_min_rise]
        if {$capture > $launch} {
          incr late_crossings
        }
      }
    }
    puts [format "scan chain %d: %d flops under %d leaves" $port [llength $new_order] [dict size $leaves]]
  }
  puts [format "scan hops %d, %d between leaves, %d of those capture later than they launch" $hops $crossings $late_crossings]
}

# List the clock nets from the root down to a leaf, each with the arrival at
# its driver's output, negated so that later branches sort first
proc clock_branch_key {leaf} {
  set key {}
  set net $leaf
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set pin [get_pins [$inst getName]/[[$driver getMTerm] getName]]
    set key [linsert $key 0 [list [expr {-[get_property $pin arrival_min_rise]}] [$net getName]]]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $key
}

# Compare two leaves by their branches from the root
proc compare_branch_keys {a b} {
  set left [lindex $a 0]
  set right [lindex $b 0]
  foreach branch_a $left branch_b $right {
    if {$branch_a eq "" || $branch_b eq ""} {
      return [expr {$branch_a eq "" ? -1 : 1}]
    }
    lassign $branch_a time_a name_a
    lassign $branch_b time_b name_b
    if {$name_a eq $name_b} {
      continue
    }
    if {$time_a != $time_b} {
      return [expr {$time_a < $time_b ? -1 : 1}]
    }
    return [string compare $name_a $name_b]
  }
  return 0
}

# List a chain's flops from its scan input port to its scan output port,
# through the buffers that repair may have put on the way
proc scan_chain_flops {block port} {
  set in_port [$block findBTerm "scan_in\[$port\]"]
  set out_port [$block findBTerm "scan_out\[$port\]"]
  set out_net [$out_port getNet]
  set order {}
  set net [$in_port getNet]
  while {1} {
    set next [scan_load $net]
    if {$next eq ""} {
      break
    }
    lappend order $next
    set net [[$next findITerm QN] getNet]
  }
  if {[llength $order] == 0 || ![buffered_to $net $out_net]} {
    error "scan chain $port does not run from scan_in to scan_out"
  }
  return $order
}

# Find the scan flop whose scan input a net reaches, directly or through buffers
proc scan_load {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^SDFH} $master] && [[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
    if {[regexp {^(BUF|HB)} $master]} {
      set found [scan_load [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# Tell whether a net reaches another, directly or through buffers
proc buffered_to {net target} {
  if {$net eq $target} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      if {[buffered_to [[$inst findITerm Y] getNet] $target]} {
        return 1
      }
    }
  }
  return 0
}

# Remove buffers, and their nets, that drive nothing once a load has left
proc remove_idle_buffers {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      return
    }
  }
  if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
    return
  }
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  remove_idle_buffers $input
}
