# Timing repair on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_COMMON_DIR)/extract_corners.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set ::clock_tree_built 1
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# Extract as sign-off does, then read the constraints again. Their port
# budgets count from the registers' mean clock arrival, which sign-off also
# takes with the parasitics read.
extract_corners 5_route $::env(RESULTS_DIR)/5_route.odb
source $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]
report_corner_slack "ECO start"

# Remove the fillers, and note each cell's master and each net's pins to
# find what the repair changes
remove_fillers
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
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

# Keep at least 5 ps of hold on every path. The block is placed several times
# on the chip, and flat timing there reads hold a few ps worse than here.
set hold_floor [sta::time_sta_ui 5e-12]
if {![env_var_exists_and_non_empty HOLD_SLACK_MARGIN] || $::env(HOLD_SLACK_MARGIN) < $hold_floor} {
  set ::env(HOLD_SLACK_MARGIN) $hold_floor
}

# Aim setup repair above zero by VTX_ECO_SETUP_MARGIN, because routing the
# touched nets again costs slack. On a copy of IHP run F3 the repair reached
# +0.003 ns and the rerouted layout -0.022 ns.
if {[env_var_exists_and_non_empty VTX_ECO_SETUP_MARGIN] && (![env_var_exists_and_non_empty SETUP_SLACK_MARGIN] \
      || $::env(SETUP_SLACK_MARGIN) < $::env(VTX_ECO_SETUP_MARGIN))} {
  set ::env(SETUP_SLACK_MARGIN) $::env(VTX_ECO_SETUP_MARGIN)
}

# Limit the setup repair's moves to VTX_ECO_SETUP_SEQUENCE where it is set.
# On IHP run G2 a buffering move stopped the repair (RSZ-0074) on a net whose
# global route reached only one of its two pins.
if {[env_var_exists_and_non_empty VTX_ECO_SETUP_SEQUENCE]} {
  set ::env(SETUP_MOVE_SEQUENCE) $::env(VTX_ECO_SETUP_SEQUENCE)
}

# Repair slew and capacitance where VTX_ECO_REPAIR_DESIGN is set, then setup,
# then hold, on the extracted parasitics. Run G2 left five ASAP7 scan-enable
# pins 1.4 ps over the slew limit. On IHP the same step buffered 33 nets over
# the fan-out limit of the routed G2 layout, and setup fell from -0.099 ns to
# -1.741 ns on 544 endpoints.
global_route -start_incremental
if {[env_var_exists_and_non_empty VTX_ECO_REPAIR_DESIGN] && $::env(VTX_ECO_REPAIR_DESIGN)} {
  repair_design -slew_margin 5 -cap_margin 5
}
repair_timing_helper -setup
repair_timing_helper -hold

# Legalize the new and resized cells around the others, which stay put
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
      && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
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

# Route them with the flow's detailed-route settings
set additional_args ""
append_env_var additional_args dbProcessNode -db_process_node 1
append_env_var additional_args OR_SEED -or_seed 1
append_env_var additional_args OR_K -or_k 1
append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var additional_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var additional_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set drc_report $::env(REPORTS_DIR)/6_eco_drc.rpt
set route_args [concat [list -output_drc $drc_report -verbose 1] $additional_args]

# The router can stop on a pin that has lost its access point (DRT-1231), on
# a net that the repair did not touch (ASAP7). Strip the named nets' wires
# too and route again.
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route {*}$route_args} message]
  set log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
  if {$attempt == 4 || [llength $pins] == 0} {
    error $message
  }
  foreach {line pin} $pins {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    set net NULL
    if {$inst ne "NULL" && [set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]] ne "NULL"} {
      set net [$iterm getNet]
    }
    if {$net eq "NULL"} {
      utl::error FLW 977 "Cannot find the net of pin $pin, which has no access point."
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    utl::warn FLW 978 "Routing [$net getName] again, since its pin $pin had no access point."
  }
}

# Repair antennas once, if the new wires broke the rule
if {[check_antennas] > 0} {
  repair_antennas
  detailed_route {*}$route_args
  check_antennas
}

# Fill and write the database
if {![design_is_routed]} {
  utl::error FLW 976 "The ECO left unrouted nets."
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# Extract the result and report its slack
extract_corners 6_1_fill $::env(RESULTS_DIR)/6_1_fill.odb
source $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]
report_corner_slack "ECO end"

# Fail on a routing marker only now, so that the slack of the round is seen
if {![file exists $drc_report]} {
  utl::error FLW 979 "Detailed-route report $drc_report is missing."
}
set stream [open $drc_report]
set markers [regexp -all {violation type:} [read $stream]]
close $stream
if {$markers > 0} {
  utl::error FLW 970 "ECO routing left $markers markers, see $drc_report."
}
utl::info FLW 971 "ECO routing left no marker."
