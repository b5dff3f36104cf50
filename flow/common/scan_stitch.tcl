# Scan chain stitching by location

# Link the scan flops into chains after global placement. The flops are
# split into vertical stripes of equal count, one chain each, and each
# stripe is walked in a serpentine over horizontal bands from the bottom,
# where the scan pins are. A chain never ends on the first stage of a
# synchronizer, since that output would then feed the scan-out port.
proc stitch_scan_chains {chains first_port band_height first_stage_pattern} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[regexp {^SDFHx} [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend flops [list $x $y $inst]
    }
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

    # Move a synchronizer's first stage away from the end of the chain
    set end [expr {[llength $order] - 1}]
    for {set index $end} {$index >= 0} {incr index -1} {
      if {![string match $first_stage_pattern [[lindex $order $index] getName]]} {
        break
      }
    }
    if {$index < $end} {
      set keep [lindex $order $index]
      set order [lreplace $order $index $index]
      lappend order $keep
    }

    # Wire scan_in, the flops and scan_out
    set port [expr {$first_port + $chain}]
    set in_port [$block findBTerm "scan_in\[$port\]"]
    set out_port [$block findBTerm "scan_out\[$port\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
      error "no scan_in\[$port\] or scan_out\[$port\] port"
    }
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

# Remove a tie cell whose net no longer has a load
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
  if {$loads == 0} {
    foreach inst $drivers {
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
  }
}
