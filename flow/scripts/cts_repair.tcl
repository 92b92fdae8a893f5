# Timing repair after the clock tree

# Stop on a clock gate or a copy with an unconnected input
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match $::env(VTX_GATE_PATTERN) [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
        utl::error FLW 948 "[$inst getName] has no net on [[$iterm getMTerm] getName] after the tree step."
      }
    }
  }
}

# Split every clock net with more loads than VTX_CLOCK_FANOUT (IHP: the
# Liberty fan-out limit of 8, which holds on clocks too). In run F2 the tree
# step gave the root of the pclk tree 16 loads. Each group of loads gets a
# buffer of the driver's kind at its centre, so that every load of the net
# gains the same stage. split_sinks and new_driver come from clock_trunk.tcl.
if {[info exists ::env(VTX_CLOCK_FANOUT)] && $::env(VTX_CLOCK_FANOUT) ne ""} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set sinks {}
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm getIoType] eq "INPUT"} {
        set box [[$iterm getInst] getBBox]
        lappend sinks [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] \
          [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}] $iterm]
      }
    }
    if {[llength $sinks] <= $::env(VTX_CLOCK_FANOUT)} {
      continue
    }
    if {$driver eq "" || ![get_property [lindex [get_lib_cells */[[$driver getMaster] getName]] 0] is_buffer]} {
      utl::error FLW 967 "Clock net [$net getName] has [llength $sinks] loads and no buffer driving it."
    }
    set master [$driver getMaster]
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] eq "SIGNAL"} {
        set pin [$mterm getName]
      }
    }
    set groups [expr {int(ceil(double([llength $sinks]) / $::env(VTX_CLOCK_FANOUT)))}]
    set count 0
    foreach group [split_sinks $sinks $groups $units] {
      lassign $group x y members
      set group_net [new_driver $block $master clock_split_${split}_$count [dict create $pin $net] $x $y]
      foreach member $members {
        set iterm [lindex $member 2]
        $iterm disconnect
        $iterm connect $group_net
      }
      incr count
    }
    utl::info FLW 968 "Clock net [$net getName]: [llength $sinks] loads split over $groups buffers."
    incr split
  }
  if {$split > 0} {
    global_connect
    detailed_placement
  }
}

source $::env(FLOW_COMMON_DIR)/clock_balance.tcl

# Read the constraints again with the tree built, so that the port budgets
# count from the mean clock arrival and not from the ideal clock
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
if {[info exists ::env(VTX_CLOCK_LAYER)] && $::env(VTX_CLOCK_LAYER) ne ""} {
  set_wire_rc -clock -layer $::env(VTX_CLOCK_LAYER)
}
estimate_parasitics -placement

source $::env(FLOW_COMMON_DIR)/clock_skew.tcl

# Repair slew, capacitance and fan-out ahead of timing, so that setup repair
# sizes the buffers it inserts. Left to global routing, this found 261
# fan-out misses in run F2 and mended them after the last setup repair here.
if {[info exists ::env(VTX_REPAIR_DESIGN_AFTER_TREE)] && $::env(VTX_REPAIR_DESIGN_AFTER_TREE)} {
  repair_design_helper
  detailed_placement
  estimate_parasitics -placement
}

# Repair setup at both corners
repair_timing_helper -setup

# Remove the chains of rebuffer cells that the repair strings along some
# paths (eight in a row on the IHP vertex fill bus), then size again without
# buffering. remove_buffers with no argument would strip every buffer, so it
# runs only when there are rebuffer cells.
set rebuffers [get_cells -quiet rebuffer*]
utl::info FLW 942 "Removing [llength $rebuffers] rebuffer cells."
if { [llength $rebuffers] > 0 } {
  remove_buffers {*}$rebuffers
  repair_timing_helper -setup -skip_buffering
}

# Repair hold at both corners, with the hold margin
repair_timing_helper -hold

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the repaired timing
set unit "[sta::unit_scale_abbreviation time][sta::unit_suffix time]"
foreach corner {slow fast} {
  utl::info FLW 943 [format "Clock tree stage, %s corner: setup WNS %.3f %s, TNS %.1f %s, hold WNS %.3f %s." $corner \
    [worst_slack -max -corner $corner] $unit [total_negative_slack -max -corner $corner] $unit \
    [worst_slack -min -corner $corner] $unit]
}
report_clock_skew -setup
report_clock_skew -hold
