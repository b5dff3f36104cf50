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

# Give each scan pin of a hardened block one buffer of its own, placed in
# the channel beside the pin, and keep repair off its two nets. The top's
# scan ports face the lanes' pins across a lane, where no cell can stand,
# so repair would otherwise route them round the lanes through the west
# strip, some 300 um, while a direct wire over the lane on the upper layers
# runs 130 to 140 um.
proc buffer_block_scan_pins {input_master output_master offset} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set placed 0
  set blocks {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend blocks $inst
    }
  }
  foreach inst $blocks {
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![regexp {^scan_(in|out)\[(\d+)\]$} $pin -> direction bit]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }

      # Strip the buffers between the pin and its port
      set bterm [block_scan_port $net $direction]
      set port_net [$bterm getNet]
      foreach held [concat [list $net $port_net] [block_scan_nets $net $port_net]] {
        $held setDoNotTouch 0
      }
      $iterm disconnect
      if {$direction eq "in"} {
        remove_idle_buffers $net
      } else {
        strip_output_buffers $net $port_net
      }

      # Put in the pin's own buffer
      set master [$db findMaster [expr {$direction eq "in" ? $input_master : $output_master}]]
      set name "[$inst getName]_scan_${direction}_${bit}_buffer"
      regsub -all {[^A-Za-z0-9_]} $name _ name
      set buffer [odb::dbInst_create $block $master $name]
      set inner [odb::dbNet_create $block "${name}_net"]
      $iterm connect $inner
      if {$direction eq "in"} {
        [$buffer findITerm A] connect $port_net
        [$buffer findITerm Y] connect $inner
      } else {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $port_net
      }
      foreach {n} [list $port_net $inner] {
        $n setDoNotTouch 1
      }
      $buffer setDoNotTouch 1

      # Place it beside the pin, on the channel side of the block's edge
      set pin_box [$iterm getBBox]
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - [$master getWidth] / 2}]
      if {[$pin_box yMin] - [$box yMin] < [$box yMax] - [$pin_box yMax]} {
        set y [expr {[$box yMin] - [dbu $offset] - [$master getHeight]}]
      } else {
        set y [expr {[$box yMax] + [dbu $offset]}]
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      incr placed
    }
  }
  global_connect
  puts "placed $placed scan pin buffers beside the blocks"
}

# Find the top port on the other side of a block scan pin's net, through
# buffers
proc block_scan_port {net direction} {
  foreach bterm [$net getBTerms] {
    return $bterm
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    if {$direction eq "in" && [$iterm isOutputSignal]} {
      return [block_scan_port [[$inst findITerm A] getNet] $direction]
    }
    if {$direction eq "out" && [$iterm isInputSignal]} {
      return [block_scan_port [[$inst findITerm Y] getNet] $direction]
    }
  }
  error "net [$net getName] reaches no scan port"
}

# List the nets between a block's scan pin net and its port's net
proc block_scan_nets {net port_net} {
  set found {}
  set frontier [list $net]
  while {[llength $frontier] > 0} {
    set frontier [lassign $frontier current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach pin {A Y} {
        set next [[$inst findITerm $pin] getNet]
        if {$next ne "NULL" && $next ne $port_net && $next ne $current && [lsearch $found $next] < 0} {
          lappend found $next
          lappend frontier $next
        }
      }
    }
  }
  return $found
}

# Remove the buffers from a block's scan output towards its port
proc strip_output_buffers {net port_net} {
  set buffers {}
  set nets [list $net]
  set frontier [list $net]
  while {[llength $frontier] > 0} {
    set frontier [lassign $frontier current]
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend buffers $inst
        set next [[$inst findITerm Y] getNet]
        if {$next ne $port_net} {
          lappend nets $next
          lappend frontier $next
        }
      }
    }
  }
  foreach inst [lsort -unique $buffers] {
    odb::dbInst_destroy $inst
  }
  foreach current [lsort -unique $nets] {
    if {[llength [$current getITerms]] == 0 && [llength [$current getBTerms]] == 0} {
      odb::dbNet_destroy $current
    }
  }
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
#
# With a reach, each chain first takes as its head and tail the flops of its
# own with the earliest clock within that distance of its scan pins. The
# scan ports are timed in functional mode against the mean register arrival,
# so a late head needs delay cells for hold at the fast corner, which then
# cost three times their delay in setup at the slow one, and a late tail
# delays scan_out.
proc order_scan_chains_by_clock {chains first_port band_height {reach 0} {skip_pattern ""}} {
  set block [ord::get_db_block]
  set band [dbu $band_height]
  set hops 0
  set crossings 0
  set late_crossings 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set port [expr {$first_port + $chain}]
    set order [scan_chain_flops $block $port]
    if {$reach > 0} {
      set order [move_scan_ends $block $port $order [dbu $reach] $skip_pattern]
    }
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

# Make the earliest clocked flops near the scan pins the chain's head and
# tail. The new head takes the old head's scan input net and the new tail
# the old tail's load towards scan_out; the caller rewires the rest.
proc move_scan_ends {block port order reach skip_pattern} {
  set head [lindex $order 0]
  set tail [lindex $order end]
  set inner [lrange $order 1 end-1]
  set new_head [earliest_flop_near [$block findBTerm "scan_in\[$port\]"] [concat [list $head] $inner] $reach ""]
  set rest [lsearch -all -inline -not -exact [concat [list $head] $inner] $new_head]
  set new_tail [earliest_flop_near [$block findBTerm "scan_out\[$port\]"] [concat $rest [list $tail]] $reach $skip_pattern]
  set rest [lsearch -all -inline -not -exact [concat $rest [list $tail]] $new_tail]

  # Hand the scan input over to the new head
  if {$new_head ne $head} {
    set in_net [[$head findITerm SI] getNet]
    set si [$new_head findITerm SI]
    set old_net [$si getNet]
    $si disconnect
    $si connect $in_net
    remove_idle_buffers $old_net
  }

  # Hand the load towards scan_out over to the new tail
  if {$new_tail ne $tail} {
    set out_net [[$block findBTerm "scan_out\[$port\]"] getNet]
    set tail_net [[$tail findITerm QN] getNet]
    set moved 0
    if {$tail_net eq $out_net} {
      set bterm [$block findBTerm "scan_out\[$port\]"]
      $bterm disconnect
      $bterm connect [[$new_tail findITerm QN] getNet]
      set moved 1
    } else {
      foreach iterm [$tail_net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
            && [buffered_to [[$inst findITerm Y] getNet] $out_net [expr {[string match INV* [[$inst getMaster] getName]] ? 1 : 0}]]} {
          $iterm disconnect
          $iterm connect [[$new_tail findITerm QN] getNet]
          set moved 1
          break
        }
      }
    }
    if {!$moved} {
      error "scan chain $port: no load of [$tail getName] leads to scan_out"
    }
  }
  puts [format "scan chain %d: head %s, tail %s" $port [$new_head getName] [$new_tail getName]]
  return [concat [list $new_head] $rest [list $new_tail]]
}

# Find the flop with the earliest clock arrival within reach of a pin. A
# tail, which the skip pattern marks, must be a register with a reset, so
# that scan_out is known once reset is released.
proc earliest_flop_near {bterm flops reach skip_pattern} {
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_key {}
  foreach inst $flops {
    if {$skip_pattern ne "" && ([string match $skip_pattern [$inst getName]]
        || ![regexp {\$_SDFF(C?E)?_} [$inst getName]])} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance > $reach} {
      continue
    }
    set key [list [get_property [get_pins [$inst getName]/CLK] arrival_min_rise] $distance]
    if {$best eq "" || [lindex $key 0] < [lindex $best_key 0]
        || ([lindex $key 0] == [lindex $best_key 0] && [lindex $key 1] < [lindex $best_key 1])} {
      set best $inst
      set best_key $key
    }
  }
  if {$best eq ""} {
    return [lindex $flops [expr {$skip_pattern eq "" ? 0 : "end"}]]
  }
  return $best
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

# Find the scan flop whose scan input a net reaches, directly or through
# buffers and pairs of inverters, which timing repair may put on the way
proc scan_load {net {parity 0}} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$parity == 0 && [regexp {^SDFH} $master] && [[$iterm getMTerm] getName] eq "SI"} {
      return $inst
    }
    if {[regexp {^(BUF|HB|INV)} $master]} {
      set found [scan_load [[$inst findITerm Y] getNet] [expr {[string match INV* $master] ? 1 - $parity : $parity}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# Tell whether a net reaches another, directly or through buffers and pairs
# of inverters
proc buffered_to {net target {parity 0}} {
  if {$net eq $target && $parity == 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB|INV)} $master]} {
      if {[buffered_to [[$inst findITerm Y] getNet] $target [expr {[string match INV* $master] ? 1 - $parity : $parity}]]} {
        return 1
      }
    }
  }
  return 0
}

# Remove buffers and inverters, and their nets, that drive nothing once a
# load has left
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
  if {$driver eq "" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
    return
  }
  set input [[$driver findITerm A] getNet]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  remove_idle_buffers $input
}
