# Cell count by purpose

# One layout a session, as a DEF read with the cell, SRAM and lane LEFs:
#   DEF=build/runoff/8_droute.def LANE_LEF=build/runoff_lane/runoff_lane.lef \
#     openroad -no_splash -exit scripts/cell_purpose.tcl
# or as a database (ODB=build/runoff_lane/6_cts.odb) in the layout tool.

proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

# Read the layout
if {[info exists ::env(ODB)]} {
  set source $::env(ODB)
  if {![file exists $source]} {
    puts "cell purpose: missing $source"
    exit 1
  }
  read_db $source
} elseif {[info exists ::env(DEF)]} {
  set source $::env(DEF)
  set platform_dir [setting PLATFORM_DIR [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7]
  set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
  foreach vt {R L SL} {
    lappend lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  lappend lefs $platform_dir/lef/fakeram_256x64.lef
  if {[info exists ::env(LANE_LEF)]} {
    lappend lefs $::env(LANE_LEF)
  }
  foreach path [concat $lefs [list $source]] {
    if {![file exists $path]} {
      puts "cell purpose: missing $path"
      exit 1
    }
  }
  foreach lef $lefs {
    read_lef $lef
  }
  read_def $source
} else {
  puts "cell purpose: set DEF or ODB"
  exit 1
}
set block [ord::get_db_block]
set sram_master [setting SRAM_MASTER fakeram_256x64]
set lane_master [setting LANE_MASTER runoff_lane]
puts "cell purpose: [$block getName] from $source"

# Sort the masters into kinds
proc kind_of {master} {
  set name [$master getName]
  if {$name eq $::sram_master} {
    return sram
  }
  if {$name eq $::lane_master} {
    return lane
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    return physical
  }
  if {[regexp {^(DFF|SDF|ASYNC_DFF|DHL|DLL)} $name]} {
    return flop
  }
  if {[regexp {^ICG} $name]} {
    return gate
  }
  if {[regexp {^TIE} $name]} {
    return tie
  }
  if {[regexp {^(BUF|HB)} $name]} {
    return buffer
  }
  if {[regexp {^INV} $name]} {
    return inverter
  }
  return logic
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc is_repeater {inst} {
  return [expr {[lsearch {buffer inverter} [kind_of [$inst getMaster]]] >= 0}]
}

# Follow a net through buffers and inverters to the pins that it ends at
proc chain_ends {net {depth 0}} {
  set ends {}
  if {$net eq "NULL" || $depth > 64} {
    return $ends
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend ends port
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      lappend ends {*}[chain_ends [output_net $inst] [expr {$depth + 1}]]
      continue
    }
    set kind [kind_of [$inst getMaster]]
    set pin [[$iterm getMTerm] getName]
    switch $kind {
      sram {lappend ends sram}
      lane {lappend ends lane}
      gate {lappend ends gate}
      flop {
        if {$pin eq "SI" || $pin eq "SE"} {
          lappend ends flop_scan
        } elseif {[drives_port $inst]} {
          lappend ends port_register
        } else {
          lappend ends flop
        }
      }
      default {lappend ends logic}
    }
  }
  return $ends
}

# Find the driver of a chain of buffers and inverters
proc chain_start {inst {depth 0}} {
  set net [input_net $inst]
  if {$net eq "NULL" || $depth > 64} {
    return none
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return port
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[is_repeater $driver]} {
        return [chain_start $driver [expr {$depth + 1}]]
      }
      return [kind_of [$driver getMaster]]
    }
  }
  return none
}

# A port register drives an output port directly or through buffers
proc drives_port {inst} {
  if {[info exists ::port_register([$inst getName])]} {
    return $::port_register([$inst getName])
  }
  set found 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      if {[lsearch [port_reach [$iterm getNet]] port] >= 0} {
        set found 1
      }
    }
  }
  set ::port_register([$inst getName]) $found
  return $found
}

proc port_reach {net {depth 0}} {
  set ends {}
  if {$depth > 64} {
    return $ends
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend ends port
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_repeater $inst]} {
      set next [output_net $inst]
      if {$next ne "NULL"} {
        lappend ends {*}[port_reach $next [expr {$depth + 1}]]
      }
    }
  }
  return $ends
}

# Class a hold buffer by the first of these kinds that its chain reaches
proc hold_class {inst} {
  set ends [chain_ends [output_net $inst]]
  foreach {kind label} {
    sram "hold, SRAM input"
    lane "hold, lane input"
    port "hold, output port"
    port_register "hold, port register"
    gate "hold, clock gate enable"
    flop_scan "hold, flop scan input"
    flop "hold, flop data input"
    logic "hold, logic ahead of a flop"
  } {
    if {[lsearch $ends $kind] >= 0} {
      return $label
    }
  }
  return "hold, no load"
}

# Name the scan inputs that a chain of buffers and inverters ends at
proc scan_inputs {net {depth 0}} {
  set pins {}
  if {$net eq "NULL" || $depth > 64} {
    return $pins
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      lappend pins {*}[scan_inputs [output_net $inst] [expr {$depth + 1}]]
    } elseif {[kind_of [$inst getMaster]] eq "flop" && [[$iterm getMTerm] getName] eq "SI"} {
      lappend pins [$inst getName]/SI
    }
  }
  return $pins
}

# Class a repair buffer on a net to or from a lane as a bus repeater. The
# prefix rebuffer is shared by the timing-driven placer, which keeps its
# buffers, and by setup repair.
proc touches_lane {inst} {
  if {[chain_start $inst] eq "lane"} {
    return 1
  }
  return [expr {[lsearch [chain_ends [output_net $inst]] lane] >= 0}]
}

# Name the purpose of every cell by the prefix that its step gives it
set classes {
  "synthesis"
  "port buffer"
  "lane bus repeater"
  "slew, capacitance and length repair"
  "timing rebuffering"
  "setup repair, remapped gate"
  "hold, SRAM input"
  "hold, lane input"
  "hold, output port"
  "hold, port register"
  "hold, clock gate enable"
  "hold, flop scan input"
  "hold, flop data input"
  "hold, logic ahead of a flop"
  "hold, no load"
  "clock tree buffer"
  "clock, lane delay buffer"
  "clock, SRAM leaf buffer"
  "functional ECO"
  "tie"
  "other"
}
foreach class $classes {
  set count($class) 0
}
array set hold_masters {}
array set padded_scan {}
set macros 0
set physical 0
set processed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [kind_of $master]
  if {$kind eq "physical"} {
    incr physical
    continue
  }
  if {$kind eq "sram" || $kind eq "lane"} {
    incr macros
    continue
  }
  set name [$inst getName]
  if {[regexp {^hold[0-9]} $name]} {
    set class [hold_class $inst]
    incr hold_masters([$master getName])
    foreach pin [scan_inputs [output_net $inst]] {
      set padded_scan($pin) 1
    }
  } elseif {[regexp {^(clkbuf|clkload|delaybuf|cts)} $name]} {
    set class "clock tree buffer"
  } elseif {[regexp {^lane_clock_delay} $name]} {
    set class "clock, lane delay buffer"
  } elseif {[regexp {^sram_clock_buffer} $name]} {
    set class "clock, SRAM leaf buffer"
  } elseif {[regexp {^(input|output)[0-9]} $name]} {
    set class "port buffer"
  } elseif {[regexp {^(rebuffer|split|clone|gate_clone|load_slew|max_length|max_cap|fanout|wire)[0-9]} $name]} {
    if {[touches_lane $inst]} {
      set class "lane bus repeater"
    } elseif {[regexp {^(load_slew|max_length|max_cap|fanout|wire)} $name]} {
      set class "slew, capacitance and length repair"
    } else {
      set class "timing rebuffering"
    }
  } elseif {[regexp {^remap[0-9]} $name]} {
    set class "setup repair, remapped gate"
  } elseif {[regexp {^eco_cell_[0-9]+$|_scan_(select|inverter)$} $name]} {
    set class "functional ECO"
  } elseif {$kind eq "tie"} {
    set class "tie"
  } elseif {[regexp {^_[0-9]+_$|[.$\[/]|^u_|clockgate} $name]} {
    set class "synthesis"
  } else {
    set class "other"
    puts "cell purpose: unclassed $name [$master getName]"
  }
  incr count($class)
  incr processed
}

# Print the table
set stage [setting STAGE [file rootname [file tail $source]]]
puts [format "%-40s %8s" "purpose ($stage)" cells]
foreach class $classes {
  puts [format "%-40s %8d" $class $count($class)]
}
puts [format "%-40s %8d" "cells" $processed]
puts [format "%-40s %8d" "macros (lanes and SRAMs)" $macros]
puts [format "%-40s %8d" "taps and fillers" $physical]
puts [format "%-40s %8d" "scan inputs behind hold cells" [array size padded_scan]]
foreach master [lsort [array names hold_masters]] {
  puts [format "%-40s %8d" "hold cells $master" $hold_masters($master)]
}
if {$count(other) > 0} {
  puts "cell purpose: $count(other) cells of no known step"
}
