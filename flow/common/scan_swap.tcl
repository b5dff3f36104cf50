# Scan flop swap

source [file join [file dirname [info script]] setup.tcl]

load_checkpoint 1_floorplan

set db [ord::get_db]
set block [ord::get_db_block]

set enable_port [$block findBTerm $scan_enable_port]
if {$enable_port eq "NULL"} {
  error "the netlist has no $scan_enable_port port"
}
set enable_net [$enable_port getNet]

# Swap each plain flop for the scan flop of the same drive, flavour and
# polarity. The scan flop has two pins more, so the instance is rebuilt
# under its own name.
set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQx} $master_name]} {
    lappend refused "[$inst getName] ($master_name)"
    continue
  }
  if {![regexp {^DFFHQNx([123])_(.*)$} $master_name -> drive suffix]} {
    continue
  }
  set twin [$db findMaster SDFHx${drive}_$suffix]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable_net
  incr swapped
}
if {[llength $refused] > 0} {
  error "flops without a scan twin: [join [lrange $refused 0 9] {, }]"
}
puts "swapped $swapped flops for scan flops"

# Give the clock gates that synthesis inferred the test enable of the RTL's
# own gates. Synthesis ties their test pin low, which would keep every flop
# behind them from shifting.
set test_net "NULL"
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [string match *u_icg [$inst getName]]} {
    set test_net [[$inst findITerm SE] getNet]
    break
  }
}
if {$test_net eq "NULL"} {
  error "no clock gate of the RTL shows the test enable net"
}
set joined 0
set ties {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set se [$inst findITerm SE]
  set net [$se getNet]
  if {$net eq $test_net} {
    continue
  }
  set tied 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
  }
  if {!$tied} {
    continue
  }
  $se disconnect
  $se connect $test_net
  lappend ties $net
  incr joined
}

# Remove the tie cells that now drive nothing
foreach net [lsort -unique $ties] {
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach inst $drivers {
      odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
  }
}
puts "joined $joined inferred clock gates to the test enable [$test_net getName]"

save_checkpoint 2_scan_swap
