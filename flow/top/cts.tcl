# Top clock tree

source [file join [file dirname [info script]] .. common setup.tcl]
source $flow_dir/common/report.tcl
source $flow_dir/common/scan_stitch.tcl

load_checkpoint 5_place
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl

# Estimate clock wires on M5, where the tree is routed, not at the
# platform's average, which is nearly three times as resistive
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# Take the prompt FIFO SRAMs' clock pins off their gated nets while the tree
# is built. The tree builder would put them on one macro tree with the lanes'
# clock pins, far ahead of the registers that write and read them. Keep the
# gate's output, to hang the SRAM on it again once the tree stands.
set block [ord::get_db_block]
set detached {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  set registers {}
  foreach sink [$net getITerms] {
    set other [$sink getInst]
    if {$other ne $inst && [$sink isInputSignal] && [[$other getMaster] isSequential]} {
      lappend registers $sink
    }
  }
  set gate ""
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      set gate $driver
    }
  }
  if {[llength $registers] == 0 || $gate eq ""} {
    error "no gate or register shares the clock of [$inst getName]"
  }
  $pin disconnect
  lappend detached [list $pin $gate]
  puts [format "sram %s taken off %s, %d registers on the same gate" \
    [$inst getName] [$net getName] [llength $registers]]
}

# Bound the skew, because the tree builder otherwise spends it on the data
# paths and leaves port registers far from the mean arrival. At 30 ps, the
# specification's limit for a port register from the mean, every register
# meets that limit, and the tree needs 479 buffers where 25 ps took 795,
# most of them clocking in idle.
set clock_skew_limit 30

# Build one tree from clk along the central channel to the lanes' clock
# pins, the registers of both strips and the clock gates. The lanes' timing
# views carry their own insertion delay (clock tree path arcs), and the tree
# builder balances each lane pin against it, so that the lanes' registers
# and the top's arrive together.
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_skew_limit

# Hang each SRAM on its own gate, at the depth of the gate's first tree
# buffer, through a buffer of its own beside the gate. The gate and its
# registers are placed near the middle of the east strip, up to 110 um from
# the SRAM, and the gate's weak output would reach it with a slow edge.
set sram_clock_buffer BUFx6f_ASAP7_75t_L
set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set index 0
foreach entry $detached {
  lassign $entry pin gate
  set source [$gate getNet]
  set buffer [odb::dbInst_create $block $buffer_master "sram_clock_buffer_$index"]
  set leaf [odb::dbNet_create $block "sram_clock_$index"]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $leaf
  $pin connect $leaf
  lassign [[$gate getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts [format "sram %s clocked from %s through %s" [[$pin getInst] getName] [$source getName] [$buffer getName]]
  incr index
}
detailed_placement
global_connect

# Read the lanes' own insertion delay at the slow corner from their timing
# view, as the mean of its early and late clock tree path at a sharp edge
set handle [open $::env(LANE_LIB)]
set view [read $handle]
close $handle
set paths {}
foreach {all values} [regexp -all -inline {timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(\w+\) \{\s*values\("([^"]+)"\)} $view] {
  lappend paths [lindex [split $values ,] 2]
}
if {[llength $paths] != 2} {
  error "no clock tree path in $::env(LANE_LIB)"
}
set lane_delay [expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0}]

# Delay each lane's clock pin by a chain of buffers in front of it, until
# the lane's registers arrive with the top's at the slow corner. The tree
# builder brings the lane pins in about as early as the top's first
# registers, so the lanes' registers would clock some 100 ps ahead of the
# top's, and the top's scan ports could not reach the lanes within their
# budget.
proc slow_arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
  if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}
set lane_delay_buffer BUFx4_ASAP7_75t_L
set delay_master [[ord::get_db] findMaster $lane_delay_buffer]
set lane_delay_limit 10
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC)
set target [expr {[mean_clock_arrival clk slow] - $lane_delay}]
puts [format "lane clock pins aimed at %.1f ps, %.1f ps inside the lanes" $target $lane_delay]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $lane_master} {
    continue
  }
  set lane_pin [$inst findITerm clk]
  set pin [get_pins [$inst getName]/clk]
  set count 0
  set arrival [slow_arrival $pin]
  set step 0.0
  while {$count < $lane_delay_limit && $arrival + $step / 2.0 < $target} {
    set source [$lane_pin getNet]
    set buffer [odb::dbInst_create $block $delay_master "lane_clock_delay_[$inst getName]_$count"]
    set net [odb::dbNet_create $block "lane_clock_[$inst getName]_$count"]
    $net setSigType CLOCK
    $lane_pin disconnect
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $lane_pin connect $net
    set box [$lane_pin getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    estimate_parasitics -placement
    set later [slow_arrival $pin]
    set step [expr {$later - $arrival}]
    set arrival $later
    incr count
  }
  puts [format "lane %s: %d delay buffers, clock pin at %.1f ps" [$inst getName] $count $arrival]
}
detailed_placement
global_connect

# Time the ports from the mean register arrival of the built tree. The
# estimate comes again after the constraints, which set the port loads.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# Order the scan chains along the clock tree, now that it stands
order_scan_chains_by_clock $scan_chains $scan_first_port $scan_band $scan_end_reach $sync_first_stage
estimate_parasitics -placement

# Repair slew, load and fanout of the moved gates' nets and the SRAM leaves,
# then setup at the slow corner and hold at the fast one
repair_design_with_test_pins
repair_timing -setup -setup_margin $setup_margin
repair_hold $hold_margin $setup_margin
detailed_placement
check_placement -verbose
save_checkpoint 6_cts

estimate_parasitics -placement
report_stage cts
report_clock_skew > $reports/cts_skew.rpt
