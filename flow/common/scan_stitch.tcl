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
