# Timing repair on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]

# Read the constraints with the tree built
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# Read the sign-off run's parasitics of each corner. On IHP the flow's own
# extraction read -0.147 ns where sign-off read -0.429 ns (run F3).
foreach corner {slow fast} {
  set files [glob -nocomplain $::env(ECO_SPEF_DIR)/${corner}_*.spef]
  if {[llength $files] != 1} {
    utl::error FLW 976 "Found [llength $files] $corner SPEF files in $::env(ECO_SPEF_DIR), not one."
  }
  read_spef -corner $corner [lindex $files 0]
}

proc report_eco_slack {when} {
  set unit "[sta::unit_scale_abbreviation time][sta::unit_suffix time]"
  foreach corner {slow fast} {
    utl::info FLW 974 [format "ECO %s, %s corner: setup WNS %.3f %s, TNS %.1f %s, hold WNS %.3f %s." $when $corner \
      [worst_slack -max -corner $corner] $unit [total_negative_slack -max -corner $corner] $unit \
      [worst_slack -min -corner $corner] $unit]
  }
}
report_eco_slack "start"

# Note each net's pins, to find the nets that the repair touches
remove_fillers
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]"
  }
  return [lsort $pins]
}
set before {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [net_pins $net]
  }
}

# Repair setup, then hold, on the extracted parasitics
global_route -start_incremental
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
check_placement -verbose

# Strip the wires of every net whose pins changed, moved or were resized
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_pins $net]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr touched
}
utl::info FLW 975 "ECO: $touched nets to route again."
global_route -end_incremental

# Route the touched nets, with the flow's detailed-route settings
set additional_args ""
append_env_var additional_args dbProcessNode -db_process_node 1
append_env_var additional_args OR_SEED -or_seed 1
append_env_var additional_args OR_K -or_k 1
append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var additional_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set route_args [concat [list -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1] $additional_args]
detailed_route {*}$route_args

# Repair antennas once, if the new wires broke the rule
if {[check_antennas] > 0} {
  repair_antennas
  detailed_route {*}$route_args
  check_antennas
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
