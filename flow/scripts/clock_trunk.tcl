# Clock trunk and tree setup

# Set the clock wires' RC to the trunk's layer where the kit has no fitted
# wire RC, because the platform's figure stands for a thin lower layer and
# overstates the tree's wire delay
if {[info exists ::env(VTX_CLOCK_LAYER)] && $::env(VTX_CLOCK_LAYER) ne ""} {
  set_wire_rc -clock -layer $::env(VTX_CLOCK_LAYER)
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set clock_port [$block findBTerm $::env(VTX_CORE_CLOCK)]
set clock_net [$clock_port getNet]

# Give every clock gate the drive that its own branch needs. The RTL names
# the kit's standard gate, which on ASAP7 leaves a slow edge at 25 to 35 flops.
set gates {}
foreach inst [$block getInsts] {
  if {[string match $::env(VTX_GATE_PATTERN) [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
if {[info exists ::env(VTX_GATE_CELL)] && $::env(VTX_GATE_CELL) ne ""} {
  set gate_master [[ord::get_db] findMaster $::env(VTX_GATE_CELL)]
  foreach inst $gates {
    $inst swapMaster $gate_master
  }
  utl::info FLW 944 "Clock gates: [llength $gates] sized to $::env(VTX_GATE_CELL)."
}

# Find the centre of the core clock's loads
set sum_x 0
set sum_y 0
set loads 0
foreach iterm [$clock_net getITerms] {
  if {[$iterm getIoType] ne "INPUT"} {
    continue
  }
  set box [[$iterm getInst] getBBox]
  set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
  set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  incr loads
}
set centre_x [expr {$sum_x / $loads / $units}]
set centre_y [expr {$sum_y / $loads / $units}]

# Find the clock pin at the northeast corner
set pin_box [$clock_port getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $units}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $units}]

# Place the trunk's buffers from the centre back to the pin, one every
# VTX_TRUNK_STEP microns. Each insertion takes the loads of the port's net, so
# the buffer nearest the pin comes last and drives the rest.
set length [expr {abs($centre_x - $pin_x) + abs($centre_y - $pin_y)}]
set stages [expr {max(2, int(ceil($length / $::env(VTX_TRUNK_STEP))) + 1)}]
for {set stage [expr {$stages - 1}]} {$stage >= 0} {incr stage -1} {
  set fraction [expr {double($stage) / ($stages - 1)}]
  set x [expr {$pin_x + $fraction * ($centre_x - $pin_x)}]
  set y [expr {$pin_y + $fraction * ($centre_y - $pin_y)}]
  insert_buffer -buffer_cell $::env(VTX_TRUNK_BUFFER) -net [[$clock_port getNet] getName] -location [list $x $y] \
    -buffer_name clock_trunk_$stage -net_name clock_trunk_net_$stage

  # Drop the number that insert_buffer appends to the names, so that the tree
  # step can name the trunk's last net. The pin keeps a net of its own name,
  # and the new buffer is that net's only load.
  set buffer [[lindex [[$clock_port getNet] getITerms] 0] getInst]
  $buffer rename clock_trunk_$stage
  foreach iterm [$buffer getITerms] {
    if {[$iterm isOutputSignal]} {
      set output_net [$iterm getNet]
    }
  }
  $output_net rename clock_trunk_net_$stage
  if {$stage == $stages - 1} {
    set end_net $output_net
  }
}
$end_net rename clock_trunk_end
utl::info FLW 941 [format "Clock trunk: %d buffers over %.1f um from the pin (%.1f, %.1f) to the centre of %d loads (%.1f, %.1f)." \
  $stages $length $pin_x $pin_y $loads $centre_x $centre_y]

# Split the flops of a gate that drives too many of them, or too far, into
# groups by halving along the longer side of their box: at most
# VTX_GATE_COPY_FLOPS flops (VTX_GATE_GROUP where unset) and VTX_GATE_SPAN
# microns to a group. Each group gets a copy of the gate at its centre, and
# the gate itself moves to the centre of the first group; a gate within both
# limits moves to the centre of its flops. (Before run G1 a gate over the fan-out limit but
# within the span kept all its flops, 25 flops over 28 um from one corner in
# run F3, which broke the clock-pin slew limit.) Where
# VTX_GATE_BUFFERED is set, every gate is split, every group gets its own copy,
# and each copy drives one buffer for every VTX_GATE_GROUP of its flops, so
# that each branch has the same depth. Without it, a group of more than
# VTX_GATE_FANOUT flops gets buffers in the same way, and every other gate
# drives its flops directly.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
}

proc new_driver {block master name input_nets x y} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $net
    } elseif {[dict exists $input_nets [[$iterm getMTerm] getName]]} {
      $iterm connect [dict get $input_nets [[$iterm getMTerm] getName]]
    }
  }
  return $net
}

# Split a list of sinks {x y iterm} into a number of groups along the longer
# side of their box; returns {x y members} for each group, at its centre
proc split_sinks {sinks groups units} {
  set x_min 1e12
  set y_min 1e12
  set x_max -1e12
  set y_max -1e12
  foreach sink $sinks {
    lassign $sink x y
    set x_min [expr {min($x_min, $x)}]
    set x_max [expr {max($x_max, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set y_max [expr {max($y_max, $y)}]
  }
  set sinks [lsort -real -index [expr {$x_max - $x_min >= $y_max - $y_min ? 0 : 1}] $sinks]
  set result {}
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $sinks [expr {$group * [llength $sinks] / $groups}] [expr {($group + 1) * [llength $sinks] / $groups - 1}]]
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      set sum_x [expr {$sum_x + [lindex $member 0]}]
      set sum_y [expr {$sum_y + [lindex $member 1]}]
    }
    lappend result [list [expr {round($sum_x / [llength $members] * $units)}] \
      [expr {round($sum_y / [llength $members] * $units)}] $members]
  }
  return $result
}

# Halve a list of sinks {x y iterm} at the median of the longer side of
# their box until each group has at most a number of sinks and spans at most
# a length (half perimeter, um); returns {x y members} for each group, at its
# centre. Slicing along one side alone, as split_sinks does, put flops at the
# west and the east edge into one group in run F3 (a gate copy over 160 um,
# whose branch broke the clock-pin slew limit).
proc bisect_groups {sinks limit span_limit units} {
  set x_min 1e12
  set y_min 1e12
  set x_max -1e12
  set y_max -1e12
  foreach sink $sinks {
    lassign $sink x y
    set x_min [expr {min($x_min, $x)}]
    set x_max [expr {max($x_max, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set y_max [expr {max($y_max, $y)}]
  }
  if {[llength $sinks] <= 1 || ([llength $sinks] <= $limit && $x_max - $x_min + $y_max - $y_min <= $span_limit)} {
    return [split_sinks $sinks 1 $units]
  }
  set sinks [lsort -real -index [expr {$x_max - $x_min >= $y_max - $y_min ? 0 : 1}] $sinks]
  set half [expr {[llength $sinks] / 2}]
  return [concat [bisect_groups [lrange $sinks 0 [expr {$half - 1}]] $limit $span_limit $units] \
    [bisect_groups [lrange $sinks $half end] $limit $span_limit $units]]
}

set buffer_master [[ord::get_db] findMaster $::env(VTX_GATE_BUFFER)]
foreach mterm [$buffer_master getMTerms] {
  if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
    set input_pin [$mterm getName]
  }
}
set copy_flops $::env(VTX_GATE_GROUP)
if {[info exists ::env(VTX_GATE_COPY_FLOPS)] && $::env(VTX_GATE_COPY_FLOPS) ne ""} {
  set copy_flops $::env(VTX_GATE_COPY_FLOPS)
}
set split_gates 0
set centred_gates 0
set copies 0
set group_buffers 0
foreach inst $gates {
  set net [output_net $inst]
  set sinks {}
  set x_min 1e12
  set y_min 1e12
  set x_max -1e12
  set y_max -1e12
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
    lappend sinks [list $x $y $iterm]
    set x_min [expr {min($x_min, $x)}]
    set x_max [expr {max($x_max, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set y_max [expr {max($y_max, $y)}]
  }
  set span [expr {$x_max - $x_min + $y_max - $y_min}]
  if {!$::env(VTX_GATE_BUFFERED) && [llength $sinks] <= $::env(VTX_GATE_FANOUT) && $span <= $::env(VTX_GATE_SPAN)} {
    # A gate within both limits moves to the centre of its flops
    lassign [lindex [split_sinks $sinks 1 $units] 0] x y
    $inst setLocation $x $y
    incr centred_gates
    continue
  }

  # Inputs that a copy of the gate shares with it
  set gate_inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      dict set gate_inputs [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set first 1
  foreach group [bisect_groups $sinks $copy_flops $::env(VTX_GATE_SPAN) $units] {
    lassign $group x y members

    # Drive the group from a copy of the gate where the flops spread too far
    set driver_net $net
    set copy 1
    if {$copy && $first} {
      $inst setLocation $x $y
    } elseif {$copy} {
      set driver_net [new_driver $block [$inst getMaster] clock_gate_copy_$copies $gate_inputs $x $y]
      incr copies
    }
    set first 0

    # One buffer for each VTX_GATE_GROUP of the group's flops
    if {[llength $members] > $::env(VTX_GATE_FANOUT) || $::env(VTX_GATE_BUFFERED)} {
      set leaves {}
      foreach leaf [split_sinks $members [expr {int(ceil(double([llength $members]) / $::env(VTX_GATE_GROUP)))}] $units] {
        lassign $leaf leaf_x leaf_y leaf_members
        set leaf_net [new_driver $block $buffer_master clock_group_$group_buffers [dict create $input_pin $driver_net] $leaf_x $leaf_y]
        incr group_buffers
        lappend leaves [list $leaf_net $leaf_members]
      }
    } else {
      set leaves [list [list $driver_net $members]]
    }
    foreach leaf $leaves {
      lassign $leaf leaf_net leaf_members
      if {$leaf_net eq $net} {
        continue
      }
      foreach member $leaf_members {
        set iterm [lindex $member 2]
        $iterm disconnect
        $iterm connect $leaf_net
      }
    }
  }
  incr split_gates
}
utl::info FLW 945 "Clock gates: $split_gates of [llength $gates] split into groups, with $copies gate copies and $group_buffers buffers; $centred_gates moved to the centre of their flops."

# The copies share their gate's enable and test-enable nets, which then break
# the fan-out limit. Left to the repair of the design, those nets got chains
# of up to six sg13g2_buf_1 (run F2, -0.66 ns into the copies' enables).
# Where VTX_ENABLE_FANOUT is set, each such net gets a tree of
# VTX_ENABLE_BUFFER instead: its loads are halved along the longer side of
# their box until each group is within the limit, each group gets a buffer
# at its centre, and the same is done to the buffers until the net's own
# driver is within the limit. Timing repair sizes the tree afterwards.
proc bisect_sinks {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set x_min 1e12
  set y_min 1e12
  set x_max -1e12
  set y_max -1e12
  foreach sink $sinks {
    lassign $sink x y
    set x_min [expr {min($x_min, $x)}]
    set x_max [expr {max($x_max, $x)}]
    set y_min [expr {min($y_min, $y)}]
    set y_max [expr {max($y_max, $y)}]
  }
  set sinks [lsort -real -index [expr {$x_max - $x_min >= $y_max - $y_min ? 0 : 1}] $sinks]
  set half [expr {[llength $sinks] / 2}]
  return [concat [bisect_sinks [lrange $sinks 0 [expr {$half - 1}]] $limit] \
    [bisect_sinks [lrange $sinks $half end] $limit]]
}

proc net_loads {net units} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT"} {
      set box [[$iterm getInst] getBBox]
      lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}] $iterm]
    }
  }
  return $sinks
}

if {[info exists ::env(VTX_ENABLE_FANOUT)] && $::env(VTX_ENABLE_FANOUT) ne ""} {
  set enable_master [[ord::get_db] findMaster $::env(VTX_ENABLE_BUFFER)]
  foreach mterm [$enable_master getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
      set enable_pin [$mterm getName]
    }
  }
  set enable_nets {}
  foreach inst [$block getInsts] {
    if {[string match $::env(VTX_GATE_PATTERN) [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ne "CLOCK"} {
          dict set enable_nets [[$iterm getNet] getName] [$iterm getNet]
        }
      }
    }
  }
  set trees 0
  set enable_buffers 0
  dict for {name net} $enable_nets {
    if {[$net getSigType] in {POWER GROUND} || [llength [net_loads $net $units]] <= $::env(VTX_ENABLE_FANOUT)} {
      continue
    }
    while {[llength [set sinks [net_loads $net $units]]] > $::env(VTX_ENABLE_FANOUT)} {
      foreach members [bisect_sinks $sinks $::env(VTX_ENABLE_FANOUT)] {
        set sum_x 0.0
        set sum_y 0.0
        foreach member $members {
          set sum_x [expr {$sum_x + [lindex $member 0]}]
          set sum_y [expr {$sum_y + [lindex $member 1]}]
        }
        set buffer [odb::dbInst_create $block $enable_master enable_tree_$enable_buffers]
        $buffer setLocation [expr {round($sum_x / [llength $members] * $units)}] [expr {round($sum_y / [llength $members] * $units)}]
        $buffer setPlacementStatus PLACED
        set branch [odb::dbNet_create $block enable_tree_${enable_buffers}_net]
        foreach iterm [$buffer getITerms] {
          if {[$iterm isOutputSignal]} {
            $iterm connect $branch
          } elseif {[[$iterm getMTerm] getName] eq $enable_pin} {
            $iterm connect $net
          }
        }
        foreach member $members {
          set iterm [lindex $member 2]
          $iterm disconnect
          $iterm connect $branch
        }
        incr enable_buffers
      }
    }
    incr trees
  }
  utl::info FLW 969 "Clock gate enables: $trees nets over $::env(VTX_ENABLE_FANOUT) loads, given $enable_buffers buffers."
}

# Connect the new cells' supplies, and legalize them before the tree step,
# which otherwise left one gate copy without a clock
global_connect
detailed_placement

# Build the tree from the trunk's end to the gates and the ungated registers,
# and one for each other clock at its port
set tree_nets [list clock_trunk_end]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [[$block findBTerm [get_full_name $source]] getNet]
    if {[$net getName] ne [[$clock_port getNet] getName]} {
      lappend tree_nets [$net getName]
    }
  }
}
utl::info FLW 949 "Clock tree: trees from [join $tree_nets {, }]."
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join $tree_nets " "]}"
