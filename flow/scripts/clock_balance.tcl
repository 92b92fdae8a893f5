# Balance of the ungated registers

# The tree step builds the gated branches and the registers without a gate as
# two trees from the trunk's end, and with a list of nets it no longer
# balances them. Delay the ungated tree's root, one buffer at a time, until
# its registers' mean arrival is within half a buffer of the gated median less
# VTX_BALANCE_OFFSET. The ungated registers launch the clock gates' enables
# (advance and the synchronized reset), and the gates' clock arrives ahead of
# their flops', so an offset gives those paths back part of the gate's delay.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]

# Follow a net through buffers to its registers
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match $::env(VTX_GATE_PATTERN) $master]} {
      return {}
    }
    if {[[$inst getMaster] isSequential]} {
      lappend sinks $inst
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set below [tree_sinks [$output getNet]]
        if {$below eq {}} {
          return {}
        }
        lappend sinks {*}$below
      }
    }
  }
  return $sinks
}

# Map each register to its clock pin
set ::clock_pins {}
foreach pin [all_registers -clock_pins -clock $::env(VTX_CORE_CLOCK)] {
  dict set ::clock_pins [sta::sta_to_db_inst [get_cells -of_objects $pin]] $pin
}
proc clock_arrival {inst} {
  return [get_property [dict get $::clock_pins $inst] arrival_max_rise]
}

# Find the root whose tree reaches registers only
set trunk_end [$block findNet clock_trunk_end]
set root ""
foreach iterm [$trunk_end getITerms] {
  if {[$iterm getIoType] ne "INPUT"} {
    continue
  }
  set inst [$iterm getInst]
  if {[[$inst getMaster] isSequential] || [string match $::env(VTX_GATE_PATTERN) [[$inst getMaster] getName]]} {
    continue
  }
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal]} {
      set sinks [tree_sinks [$output getNet]]
      if {[llength $sinks] > 0} {
        set root $inst
        set ungated $sinks
      }
    }
  }
}
if {$root eq ""} {
  utl::warn FLW 946 "Clock balance: no tree of ungated registers on clock_trunk_end."
  return
}

# Take the median arrival of all core registers, less the offset, as the
# target
set arrivals {}
foreach pin [dict values $::clock_pins] {
  lappend arrivals [get_property $pin arrival_max_rise]
}
set arrivals [lsort -real $arrivals]
set target [expr {[lindex $arrivals [expr {[llength $arrivals] / 2}]] - $::env(VTX_BALANCE_OFFSET)}]

# Delay the root until the ungated mean reaches the target
set root_input ""
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal]} {
    set root_input "[$root getName]/[[$iterm getMTerm] getName]"
  }
}
set added 0
set step 0.0
while {1} {
  set total 0.0
  set counted 0
  foreach inst $ungated {
    if {[dict exists $::clock_pins $inst]} {
      set total [expr {$total + [clock_arrival $inst]}]
      incr counted
    }
  }
  set mean [expr {$total / $counted}]
  set gap [expr {$target - $mean}]
  if {$added > 0 && $step == 0.0} {
    set step [expr {$previous_gap - $gap}]
  }
  if {$added >= $::env(VTX_BALANCE_LIMIT) || ($added > 0 && $gap < $step / 2) || ($added == 0 && $gap <= 0)} {
    break
  }
  set previous_gap $gap
  set box [$root getBBox]
  insert_buffer -buffer_cell $::env(VTX_BALANCE_BUFFER) -load_pins [get_pins $root_input] \
    -location [list [expr {[$box xMin] / double([$block getDbUnitsPerMicron])}] [expr {[$box yMin] / double([$block getDbUnitsPerMicron])}]] \
    -buffer_name clock_balance_$added -net_name clock_balance_net_$added
  incr added
  estimate_parasitics -placement
}
utl::info FLW 947 [format "Clock balance: %d buffers ahead of %s, %d ungated registers at a mean of %.3f against a target of %.3f." \
  $added [$root getName] $counted $mean $target]
