# Port registers beside their pins

# Move every register that an input port drives directly, or that drives an
# output port directly, onto its port's pin, and leave the legalizer to find
# it a site there. The global placer pulls such a register toward its far
# fanout, and a prompt port register once stood 350 um from its pin, with
# most of the port's budget spent on the wire. The long wire then lies
# between registers, where it has a whole cycle.
proc pull_port_registers {skip_ports} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set moved 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND CLOCK} || $name in $skip_ports} {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {max([$core xMin], min([$core xMax], ([$box xMin] + [$box xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax], ([$box yMin] + [$box yMax]) / 2))}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$master isSequential] || [$master isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED}} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {[$bterm getIoType] eq "INPUT" && $pin ni {D SI}} {
        continue
      }
      if {[$bterm getIoType] eq "OUTPUT" && ![$iterm isOutputSignal]} {
        continue
      }
      $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
      incr moved
    }
  }
  puts "moved $moved port registers onto their pins"
}
