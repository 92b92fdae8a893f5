# Scan chain stitching

source $::env(FLOW_KIT_DIR)/scan_cells.tcl
source $::env(FLOW_COMMON_DIR)/scan_query.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set data_pin D
set clock_pin [dict get $scan_pins clock]
set scan_in_pin [dict get $scan_pins data]
set scan_out_pin [dict get $scan_pins output]
set resets [reset_ports $::env(DESIGN_JSON)]
set chain_count [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*\]}]]

# Collect the scan flops with their place, clock and crossing role
set scan_masters [dict values $scan_twins]
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  set box [$inst getBBox]
  lappend flops [dict create inst $inst \
    x [expr {([$box xMin] + [$box xMax]) / 2}] \
    y [expr {([$box yMin] + [$box yMax]) / 2}] \
    clock [clock_domain $inst $clock_pin] \
    capture [is_crossing_capture $inst $data_pin $clock_pin $resets]]
}
set flop_count [llength $flops]
utl::info FLW 921 "Scan stitch: $flop_count flops in $chain_count chains."

# Find the clock with the most flops. The scan ports are timed on it, so every
# chain starts and ends on its flops.
set clock_sizes {}
foreach flop $flops {
  dict incr clock_sizes [dict get $flop clock]
}
set main_clock [lindex [lsort -integer -decreasing -stride 2 -index 1 $clock_sizes] 0]

# Order flops by one coordinate
proc by {axis order flops} {
  lsort -integer -$order -command [list apply {{axis a b} {expr {[dict get $a $axis] - [dict get $b $axis]}}} $axis] $flops
}

# End every chain on a flop that a reset sets and that keeps a known value
# after it, so that scan_out is never unknown after reset. VTX_SCAN_TAIL is a
# pattern of such flops' names; the tails are taken evenly from west to east.
set tail_pattern $::env(VTX_SCAN_TAIL)
set tails {}
set rest {}
foreach flop [by x increasing $flops] {
  if {[string match $tail_pattern [[dict get $flop inst] getName]] && [dict get $flop clock] eq $main_clock \
        && ![dict get $flop capture]} {
    lappend tails $flop
  } else {
    lappend rest $flop
  }
}
if {[llength $tails] < $chain_count} {
  utl::error FLW 925 "Only [llength $tails] flops match VTX_SCAN_TAIL ($tail_pattern), for $chain_count chains."
}
set chosen {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend chosen [expr {int(($chain + 0.5) * [llength $tails] / $chain_count)}]
}
set chain_tails {}
for {set index 0} {$index < [llength $tails]} {incr index} {
  if {$index in $chosen} {
    lappend chain_tails [lindex $tails $index]
  } else {
    lappend rest [lindex $tails $index]
  }
}

# Cut the core into one stripe a chain, west to east, with equal flop counts
set flops [by x increasing $rest]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count) - 1}]
  set stripe [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length

  # Run down the stripe's west half and back up its east half, with the flops
  # of the other clocks at the bottom of the turn
  set main {}
  set others {}
  foreach flop $stripe {
    if {[dict get $flop clock] eq $main_clock} {
      lappend main $flop
    } else {
      lappend others $flop
    }
  }
  set half [expr {[llength $main] / 2}]
  set order [by y decreasing [lrange $main 0 [expr {$half - 1}]]]
  foreach clock [dict keys $clock_sizes] {
    set members {}
    foreach flop $others {
      if {[dict get $flop clock] eq $clock} {
        lappend members $flop
      }
    }
    lappend order {*}[by x increasing $members]
  }
  lappend order {*}[by y increasing [lrange $main $half end]]

  # End on the chain's tail, which is on the main clock and no crossing
  # capture
  lappend order [lindex $chain_tails $chain]
  lappend chains $order
}

# Return the net on an instance pin, making one when the pin is free
proc pin_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Place a new cell at a location, for detailed placement to legalize
proc new_cell {block master name x y} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

set lockup_master [$db findMaster $lockup_cell]
set buffer_master [$db findMaster $port_buffer_cell]
set buffer_input [dict get $port_buffer_pins input]
set buffer_output [dict get $port_buffer_pins output]
set lockups 0

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]

  # Buffer the scan input port into the chain's first flop
  set head [lindex $order 0]
  set buffer [new_cell $block $buffer_master "scan_in_buffer_$chain" [dict get $head x] [dict get $head y]]
  [$buffer findITerm $buffer_input] connect [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set net [odb::dbNet_create $block "scan_chain_${chain}_head"]
  [$buffer findITerm $buffer_output] connect $net
  [[dict get $head inst] findITerm $scan_in_pin] connect $net

  # Link each flop to the next, through a lockup latch where the clock changes
  for {set index 1} {$index < [llength $order]} {incr index} {
    set previous [lindex $order [expr {$index - 1}]]
    set current [lindex $order $index]
    set from [dict get $previous inst]
    set to [dict get $current inst]
    set net [pin_net $block [$from findITerm $scan_out_pin] "scan_chain_${chain}_$index"]
    if {[dict get $previous clock] ne [dict get $current clock]} {
      set lockup [new_cell $block $lockup_master "scan_lockup_${chain}_$index" [dict get $previous x] [dict get $previous y]]
      [$lockup findITerm [dict get $lockup_pins data]] connect $net
      [$lockup findITerm [dict get $lockup_pins clock]] connect [[$from findITerm $clock_pin] getNet]
      if {$lockup_tie_high ne ""} {
        set tie [new_cell $block [$db findMaster [dict get $lockup_tie_high cell]] "scan_lockup_tie_${chain}_$index" [dict get $previous x] [dict get $previous y]]
        set tie_net [odb::dbNet_create $block "scan_lockup_tie_net_${chain}_$index"]
        [$tie findITerm [dict get $lockup_tie_high output]] connect $tie_net
        [$lockup findITerm [dict get $lockup_tie_high input]] connect $tie_net
      }
      # Name the net apart from the latch, because a written netlist may not
      # give a net and an instance the same name
      set net [odb::dbNet_create $block "scan_lockup_net_${chain}_$index"]
      [$lockup findITerm [dict get $lockup_pins output]] connect $net
      incr lockups
    }
    [$to findITerm $scan_in_pin] connect $net
  }

  # Drive the scan output port from the last flop through a buffer, in place
  # of the tie cell that held it low
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  if {[llength [$port_net getBTerms]] != 1 || [llength [$port_net getITerms]] > 1} {
    utl::error FLW 924 "scan_out\[$chain\] shares its net with other pins."
  }
  set tie [net_driver $port_net]
  if {$tie ne ""} {
    odb::dbInst_destroy [$tie getInst]
  }
  set tail [lindex $order end]
  set from [dict get $tail inst]
  set buffer [new_cell $block $buffer_master "scan_out_buffer_$chain" [dict get $tail x] [dict get $tail y]]
  [$buffer findITerm $buffer_input] connect [pin_net $block [$from findITerm $scan_out_pin] "scan_chain_${chain}_tail"]
  [$buffer findITerm $buffer_output] connect $port_net
}

# Connect the new cells' supplies
global_connect

utl::info FLW 922 "Scan stitch: chains of [expr {$flop_count / $chain_count}] to [expr {($flop_count + $chain_count - 1) / $chain_count}] flops, $lockups lockup latches."
