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

source $::env(FLOW_COMMON_DIR)/clock_balance.tcl

# Read the constraints again with the tree built, so that the port budgets
# count from the mean clock arrival and not from the ideal clock
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
set_wire_rc -clock -layer $::env(VTX_CLOCK_LAYER)
estimate_parasitics -placement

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
