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

# Collect the scan flops with their place, clock, clock net and crossing role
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
    net [[gated_clock_net [[$inst findITerm $clock_pin] getNet]] getName] \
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

# Order flops or groups by one coordinate
proc by {axis order items} {
  lsort -integer -$order -command [list apply {{axis a b} {expr {[dict get $a $axis] - [dict get $b $axis]}}} $axis] $items
}

# Make a group of flops of one clock net, placed at their centre
proc flop_group {members} {
  set sum_x 0
  set sum_y 0
  foreach flop $members {
    incr sum_x [dict get $flop x]
    incr sum_y [dict get $flop y]
  }
  set count [llength $members]
  dict create x [expr {$sum_x / $count}] y [expr {$sum_y / $count}] \
    clock [dict get [lindex $members 0] clock] flops $members
}

# Order flops from a start point, nearest first
proc nearest_walk {members x y} {
  set order {}
  while {[llength $members] > 0} {
    set best 0
    set best_distance -1
    for {set index 0} {$index < [llength $members]} {incr index} {
      set flop [lindex $members $index]
      set distance [expr {abs([dict get $flop x] - $x) + abs([dict get $flop y] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
    }
    set flop [lindex $members $best]
    lappend order $flop
    set members [lreplace $members $best $best]
    set x [dict get $flop x]
    set y [dict get $flop y]
  }
  return $order
}

# Shorten a walk from a start point by reversing every stretch of it whose
# reversal saves wire (2-opt)
proc shorten_walk {order x y} {
  set points [list [list $x $y]]
  foreach flop $order {
    lappend points [list [dict get $flop x] [dict get $flop y]]
  }
  set last [llength $order]
  set improved 1
  while {$improved} {
    set improved 0
    for {set i 0} {$i < $last - 1} {incr i} {
      for {set j [expr {$i + 2}]} {$j <= $last} {incr j} {
        lassign [lindex $points $i] ax ay
        lassign [lindex $points $i+1] bx by
        lassign [lindex $points $j] cx cy
        set saving [expr {abs($ax - $bx) + abs($ay - $by) - abs($ax - $cx) - abs($ay - $cy)}]
        if {$j < $last} {
          lassign [lindex $points $j+1] dx dy
          incr saving [expr {abs($cx - $dx) + abs($cy - $dy) - abs($bx - $dx) - abs($by - $dy)}]
        }
        if {$saving > 0} {
          set points [concat [lrange $points 0 $i] [lreverse [lrange $points $i+1 $j]] [lrange $points $j+1 end]]
          set order [concat [lrange $order 0 $i-1] [lreverse [lrange $order $i $j-1]] [lrange $order $j end]]
          set improved 1
        }
      }
    }
  }
  return $order
}

# Order the flops of a group from a start point. They are halved at the
# median of the longer side of their box until a half fits one copy of the
# clock gate (a number of flops and a span in database units), as the clock
# tree step halves a gate's flops between its copies. The half nearer the
# start goes first, so the walk leaves each copy once.
proc walk_flops {members x y copy_flops copy_span} {
  set xs [lmap flop $members {dict get $flop x}]
  set ys [lmap flop $members {dict get $flop y}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $members] <= 1 || ([llength $members] <= $copy_flops && $width + $height <= $copy_span)} {
    return [shorten_walk [nearest_walk $members $x $y] $x $y]
  }
  set members [by [expr {$width >= $height ? "x" : "y"}] increasing $members]
  set half [expr {[llength $members] / 2}]
  set first [flop_group [lrange $members 0 [expr {$half - 1}]]]
  set second [flop_group [lrange $members $half end]]
  set first_distance [expr {abs([dict get $first x] - $x) + abs([dict get $first y] - $y)}]
  set second_distance [expr {abs([dict get $second x] - $x) + abs([dict get $second y] - $y)}]
  if {$second_distance < $first_distance} {
    lassign [list $second $first] first second
  }
  set order [walk_flops [dict get $first flops] $x $y $copy_flops $copy_span]
  set last [lindex $order end]
  lappend order {*}[walk_flops [dict get $second flops] [dict get $last x] [dict get $last y] $copy_flops $copy_span]
  return $order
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

# Group the other flops by clock net. A hop between two flops of one net
# needs no hold delay, while a hop between two nets sees the difference of
# their clock arrivals.
set nets {}
foreach flop $rest {
  dict lappend nets [dict get $flop net] $flop
}

# Lead each tail with the rest of its net's flops, shared by x among the
# chains whose tails are on that net, so that the hop into the tail stays on
# one net
set tail_nets {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  dict lappend tail_nets [dict get [lindex $chain_tails $chain] net] $chain
}
set leads [lrepeat $chain_count {}]
dict for {net chains} $tail_nets {
  if {![dict exists $nets $net]} {
    continue
  }
  set members [by x increasing [dict get $nets $net]]
  dict unset nets $net
  set count [llength $chains]
  for {set part 0} {$part < $count} {incr part} {
    set start [expr {$part * [llength $members] / $count}]
    set end [expr {($part + 1) * [llength $members] / $count - 1}]
    lset leads [lindex $chains $part] [lrange $members $start $end]
  }
}

# Cut the groups, west to east by their centres, into chains of equal length.
# A group that straddles a cut is split there by x.
set queue [by x increasing [lmap members [dict values $nets] {flop_group $members}]]
set chain_groups {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$flop_count / $chain_count + ($chain < $flop_count % $chain_count)}]
  set room [expr {$length - 1 - [llength [lindex $leads $chain]]}]
  if {$room < 0} {
    utl::error FLW 926 "Chain $chain has [expr {-$room}] flops too many ahead of its tail."
  }
  set taken {}
  while {$room > 0} {
    set members [dict get [lindex $queue 0] flops]
    set queue [lrange $queue 1 end]
    if {[llength $members] > $room} {
      set members [by x increasing $members]
      set queue [linsert $queue 0 [flop_group [lrange $members $room end]]]
      set members [lrange $members 0 [expr {$room - 1}]]
    }
    lappend taken [flop_group $members]
    incr room -[llength $members]
  }
  lappend chain_groups $taken
}

# Order each chain's groups down the west half of its stripe and back up the
# east half, with the groups of the other clocks at the bottom of the turn.
# Each group is walked from where the one before it ended, then the chain
# ends on its tail's net and its tail, which is on the main clock and no
# crossing capture.
set copy_flops $::env(VTX_GATE_GROUP)
if {[info exists ::env(VTX_GATE_COPY_FLOPS)] && $::env(VTX_GATE_COPY_FLOPS) ne ""} {
  set copy_flops $::env(VTX_GATE_COPY_FLOPS)
}
set copy_span [expr {round($::env(VTX_GATE_SPAN) * [$block getDbUnitsPerMicron])}]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set main {}
  set others {}
  foreach group [lindex $chain_groups $chain] {
    if {[dict get $group clock] eq $main_clock} {
      lappend main $group
    } else {
      lappend others $group
    }
  }
  set main [by x increasing $main]
  set half [expr {[llength $main] / 2}]
  set sequence [by y decreasing [lrange $main 0 [expr {$half - 1}]]]
  foreach clock [dict keys $clock_sizes] {
    set members {}
    foreach group $others {
      if {[dict get $group clock] eq $clock} {
        lappend members $group
      }
    }
    lappend sequence {*}[by x increasing $members]
  }
  lappend sequence {*}[by y increasing [lrange $main $half end]]
  set lead [lindex $leads $chain]
  if {[llength $lead] > 0} {
    lappend sequence [flop_group $lead]
  }

  # Start the walk at the chain's scan input port
  set box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set order {}
  foreach group $sequence {
    foreach flop [walk_flops [dict get $group flops] $x $y $copy_flops $copy_span] {
      lappend order $flop
      set x [dict get $flop x]
      set y [dict get $flop y]
    }
  }
  lappend order [lindex $chain_tails $chain]
  if {[dict get [lindex $order 0] clock] ne $main_clock} {
    utl::error FLW 927 "Chain $chain has no flop of $main_clock to start on."
  }
  lappend chains $order
}

# Put each synchronizer's first stage right ahead of its second stage, so
# that its output feeds that one flop alone. Run G1 stitched a first stage
# into another flop through a lockup latch, which the crossing check fails.
# Where the two stages sit in different chains, the first stage trades
# places with the flop ahead of the second, which keeps the lengths.
set driven {}
foreach flop $flops {
  set source [trace_source [[[dict get $flop inst] findITerm $data_pin] getNet]]
  if {[lindex $source 0] eq "inst"} {
    dict lappend driven [[lindex $source 1] getName] $flop
  }
}
proc chain_place {chains name} {
  for {set chain 0} {$chain < [llength $chains]} {incr chain} {
    set index [lsearch -exact [lmap flop [lindex $chains $chain] {[dict get $flop inst] getName}] $name]
    if {$index >= 0} {
      return [list $chain $index]
    }
  }
  utl::error FLW 981 "Flop $name is in no chain."
}
set paired 0
foreach flop $flops {
  if {![dict get $flop capture]} {
    continue
  }
  set name [[dict get $flop inst] getName]
  set seconds [expr {[dict exists $driven $name] ? [dict get $driven $name] : {}}]
  if {[llength $seconds] != 1} {
    utl::error FLW 982 "Synchronizer stage $name drives [llength $seconds] flops, not one."
  }
  set second [lindex $seconds 0]
  set second_name [[dict get $second inst] getName]
  lassign [chain_place $chains $name] first_chain first_index
  lassign [chain_place $chains $second_name] second_chain second_index
  if {$first_chain == $second_chain && $first_index == $second_index - 1} {
    continue
  }
  if {$first_chain == $second_chain} {
    set order [lreplace [lindex $chains $first_chain] $first_index $first_index]
    set second_index [lsearch -exact [lmap item $order {[dict get $item inst] getName}] $second_name]
    lset chains $first_chain [linsert $order $second_index $flop]
  } else {
    if {$second_index == 0} {
      utl::error FLW 983 "Synchronizer stage $second_name heads chain $second_chain."
    }
    set swapped [lindex $chains $second_chain [expr {$second_index - 1}]]
    if {[dict get $swapped capture] || $second_index - 1 == 0} {
      utl::error FLW 984 "Cannot move [[dict get $swapped inst] getName] to make room for $name."
    }
    lset chains $first_chain $first_index $swapped
    lset chains $second_chain [expr {$second_index - 1}] $flop
  }
  incr paired
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  if {[dict get [lindex $order 0] clock] ne $main_clock || [dict get [lindex $order end] capture]} {
    utl::error FLW 985 "Chain $chain no longer starts on $main_clock or ends on a synchronizer after pairing."
  }
}
utl::info FLW 986 "Scan stitch: $paired synchronizer first stages moved ahead of their second stage."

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
set net_changes 0

# A flop whose scan output is inverted (QN) gives scan_out its true value
# through the smallest inverter of the port buffer's library that the flow
# may use
set inverter_master ""
if {[string match *N $scan_out_pin]} {
  foreach master [[$buffer_master getLib] getMasters] {
    set cell [sta::find_liberty_cell [$master getName]]
    if {$cell eq "NULL" || ![$cell is_inverter]} {
      continue
    }
    set barred 0
    foreach pattern [env_var_or_empty DONT_USE_CELLS] {
      set barred [expr {$barred || [string match $pattern [$master getName]]}]
    }
    if {!$barred && ($inverter_master eq "" || [$master getWidth] < [$inverter_master getWidth])} {
      set inverter_master $master
    }
  }
  if {$inverter_master eq ""} {
    utl::error FLW 928 "No inverter in [[$buffer_master getLib] getName] for the inverted scan outputs."
  }
  foreach mterm [$inverter_master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      dict set inverter_pins [string tolower [$mterm getIoType]] [$mterm getName]
    }
  }
}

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
    if {[dict get $previous net] ne [dict get $current net]} {
      incr net_changes
    }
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
  set net [pin_net $block [$from findITerm $scan_out_pin] "scan_chain_${chain}_tail"]
  if {$inverter_master ne ""} {
    set inverter [new_cell $block $inverter_master "scan_out_inverter_$chain" [dict get $tail x] [dict get $tail y]]
    [$inverter findITerm [dict get $inverter_pins input]] connect $net
    set net [odb::dbNet_create $block "scan_chain_${chain}_out"]
    [$inverter findITerm [dict get $inverter_pins output]] connect $net
  }
  set buffer [new_cell $block $buffer_master "scan_out_buffer_$chain" [dict get $tail x] [dict get $tail y]]
  [$buffer findITerm $buffer_input] connect $net
  [$buffer findITerm $buffer_output] connect $port_net
}

# Connect the new cells' supplies
global_connect

utl::info FLW 922 "Scan stitch: chains of [expr {$flop_count / $chain_count}] to [expr {($flop_count + $chain_count - 1) / $chain_count}] flops, $lockups lockup latches."
utl::info FLW 923 "Scan stitch: $net_changes of [expr {$flop_count - $chain_count}] hops pass from one clock net to another."
