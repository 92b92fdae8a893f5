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

# Remove the fillers. Each round notes each cell's master and each net's
# pins to find what its repair changes.
remove_fillers
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/[$inst getLocation]"
  }
  return [lsort $pins]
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

# Size cells and swap pins only in the setup repair, unless
# VTX_ECO_SETUP_SEQUENCE names other moves. A buffering move stops the repair
# (RSZ-0074) at a net whose global route reaches only one of its two pins, as
# on IHP run G2 and on a small ASAP7 test block.
set ::env(SETUP_MOVE_SEQUENCE) sizeup,swap
if {[env_var_exists_and_non_empty VTX_ECO_SETUP_SEQUENCE]} {
  set ::env(SETUP_MOVE_SEQUENCE) $::env(VTX_ECO_SETUP_SEQUENCE)
}

# Detailed-route settings of the flow
set additional_args ""
append_env_var additional_args dbProcessNode -db_process_node 1
append_env_var additional_args OR_SEED -or_seed 1
append_env_var additional_args OR_K -or_k 1
append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var additional_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var additional_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
set drc_report $::env(REPORTS_DIR)/6_eco_drc.rpt
set ::eco_route_args [concat [list -output_drc $drc_report -verbose 1] $additional_args]

# Route the nets without wires. The router can stop on a pin that has lost
# its access point (DRT-1231), on a net that the repair did not touch
# (ASAP7). Strip the named nets' wires too and route again.
proc eco_detailed_route {} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$::eco_route_args} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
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
}

# Count the markers of the last detailed route; a missing report fails
proc eco_markers {report} {
  if {![file exists $report]} {
    utl::error FLW 979 "Detailed-route report $report is missing."
  }
  set stream [open $report]
  set markers [regexp -all {violation type:} [read $stream]]
  close $stream
  return $markers
}

# Delay the clock of each register that still misses setup by the ECO's
# margin while the paths that it launches have room, by up to VTX_SKEW_LIMIT
# buffers of VTX_SKEW_BUFFER, each counted as VTX_SKEW_STEP, keeping
# VTX_SKEW_MARGIN on the launching side. On IHP the shower input's claim
# register (shower_ok) missed from run G2 on, with its clock 0.21 ns ahead of
# the mean arrival that its port budget counts from. Hold repair follows.
proc eco_useful_skew {round target} {
  set step $::env(VTX_SKEW_STEP)
  set margin $::env(VTX_SKEW_MARGIN)
  set done {}
  set buffers 0

  # Take the endpoints and their slacks before any other search, which frees
  # the paths
  set ends {}
  foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max $target] {
    lappend ends [get_property $path endpoint] [get_property $path slack]
  }
  foreach {pin slack_in} $ends {
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    set clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock"]
    if {[dict exists $done $name] || [llength $clock_pin] != 1} {
      continue
    }
    dict set done $name 1
    set slack_out 1e30
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
      set slack [get_property $output slack_max]
      if {$slack ne "" && $slack < $slack_out} {
        set slack_out $slack
      }
    }
    set count 0
    while {$count < $::env(VTX_SKEW_LIMIT) && $slack_in < $target && $slack_out - $margin >= $step} {
      insert_buffer -buffer_cell $::env(VTX_SKEW_BUFFER) -load_pins $clock_pin \
        -buffer_name eco_skew_${round}_$buffers -net_name eco_skew_${round}_${buffers}_net
      set slack_in [expr {$slack_in + $step}]
      set slack_out [expr {$slack_out - $step}]
      incr count
      incr buffers
    }
    if {$count > 0} {
      utl::info FLW 984 "ECO round $round: clock of $name delayed by $count buffers."
    }
  }
  return $buffers
}

# Capacitance limit and load of each driver pin on a net, as the parasitics
# read last give them
proc net_loads {net} {
  utl::redirectStringBegin
  report_check_types -max_capacitance -net $net
  set text [utl::redirectStringEnd]
  set loads {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)} $line -> pin limit load slack]} {
      dict set loads $pin [list $limit $load]
    }
  }
  return $loads
}

# Downsize cells with room to spare until the core's utilization falls to
# VTX_ECO_UTILIZATION percent. Each step keeps setup room of VTX_AREA_SLACK
# through the cell and 10% of capacitance room at every driver it touches.
# The room is wide because the changed nets are routed again afterwards.
# With 0.25 ns, IHP paths through downsized cells read -0.11 ns once their
# nets were routed again and extracted (trial H1-A).
proc eco_recover_area {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isFiller]} {
      set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set goal [expr {$::env(VTX_ECO_UTILIZATION) / 100.0 * $core_area}]
  set room [sta::time_ui_sta $::env(VTX_AREA_SLACK)]
  set start_wns [worst_slack -max]

  # Candidates with a smaller drive of the same function, largest saving first
  set candidates {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[regexp {^(clock_|clkbuf|clkload|hold|eco_|ANTENNA|TAP|tap)} $name]
        || ![regexp {^(.*_)(\d+)$} [$master getName] -> stem drive] || $drive < 2} {
      continue
    }
    set smaller ""
    foreach size {16 12 8 6 4 3 2 1} {
      if {$size < $drive && [set lib_cell [get_lib_cells -quiet */$stem$size]] ne ""
          && ![get_property [lindex $lib_cell 0] dont_use]} {
        set smaller [get_name [lindex $lib_cell 0]]
        set smaller_master [[ord::get_db] findMaster $smaller]
        break
      }
    }
    if {$smaller eq ""} {
      continue
    }
    set saving [expr {double([$master getWidth] - [$smaller_master getWidth]) * [$master getHeight]}]
    lappend candidates [list $saving $name [$master getName] $smaller]
  }
  set candidates [lsort -real -decreasing -index 0 $candidates]

  set swapped 0
  foreach candidate $candidates {
    if {$used <= $goal} {
      break
    }
    lassign $candidate saving name original smaller
    set cell [get_cells $name]
    set pins [get_pins -of_objects $cell]
    if {[llength [get_pins -quiet -of_objects $cell -filter "is_clock"]] > 0} {
      continue
    }
    set worst 1e30
    foreach pin $pins {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst < 2 * $room} {
      continue
    }
    set nets [get_nets -quiet -of_objects $pins]
    set loads_before {}
    foreach net $nets {
      set loads_before [dict merge $loads_before [net_loads $net]]
    }
    replace_cell $cell $smaller
    set worst 1e30
    foreach pin $pins {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack < $worst} {
        set worst $slack
      }
    }
    set ok [expr {$worst >= $room && [worst_slack -max] >= $start_wns}]
    foreach net $nets {
      dict for {pin figures} [net_loads $net] {
        lassign $figures limit load
        if {[dict exists $loads_before $pin]} {
          set load [expr {max($load, [lindex [dict get $loads_before $pin] 1])}]
        }
        if {$limit > 0 && $load > 0.9 * $limit} {
          set ok 0
        }
      }
    }
    if {!$ok} {
      replace_cell $cell $original
      continue
    }
    set used [expr {$used - $saving}]
    incr swapped
  }
  utl::info FLW 988 "Area recovery: $swapped cells downsized, utilization [format %.2f [expr {100.0 * $used / $core_area}]]%."
  return $swapped
}

# Find the cells under each marker of a detailed-route report. The router
# cannot clear a marker between the pins of two cells that stand too close
# (ASAP7, closing build: the same M2 short and end-of-line markers survived
# the whole route, an ECO route and a route of every net), so the round moves
# them apart.
proc eco_marker_cells {report} {
  set block [ord::get_db_block]
  set stream [open $report]
  set text [read $stream]
  close $stream
  set reach [ord::microns_to_dbu 0.1]
  set boxes {}
  foreach {match x0 y0 x1 y1} [regexp -all -inline {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $text] {
    lappend boxes [list [expr {[ord::microns_to_dbu $x0] - $reach}] [expr {[ord::microns_to_dbu $y0] - $reach}] \
      [expr {[ord::microns_to_dbu $x1] + $reach}] [expr {[ord::microns_to_dbu $y1] + $reach}]]
  }
  set cells {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isFiller]} {
      continue
    }
    set bbox [$inst getBBox]
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if {[$bbox xMin] <= $x1 && [$bbox xMax] >= $x0 && [$bbox yMin] <= $y1 && [$bbox yMax] >= $y0} {
        lappend cells $inst
        break
      }
    }
  }
  return $cells
}

# Rounds: repair on the parasitics read last, legalize, route the changed
# nets again, extract the routed result and read its parasitics. Another
# round follows while setup or hold misses remain, up to VTX_ECO_ROUNDS.
set rounds 1
if {[env_var_exists_and_non_empty VTX_ECO_ROUNDS]} {
  set rounds $::env(VTX_ECO_ROUNDS)
}
set routed 0
set marker_report $::env(REPORTS_DIR)/5_route_drc.rpt
set markers [eco_markers $marker_report]
if {$markers > 0} {
  utl::warn FLW 985 "The routed database has $markers markers."
}
for {set round 1} {$round <= $rounds} {incr round} {
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  set before {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set before [$net getName] [net_pins $net]
    }
  }

  # Repair slew and capacitance in the first round where
  # VTX_ECO_REPAIR_DESIGN is set, then setup, then hold. Run G2 left five
  # ASAP7 scan-enable pins 1.4 ps over the slew limit. On IHP the same step
  # buffered 33 nets over the fan-out limit of the routed G2 layout, and setup
  # fell from -0.099 ns to -1.741 ns on 544 endpoints.
  global_route -start_incremental
  if {$round == 1 && [env_var_exists_and_non_empty VTX_ECO_REPAIR_DESIGN] && $::env(VTX_ECO_REPAIR_DESIGN)} {
    repair_design -slew_margin 5 -cap_margin 5
  }
  repair_timing_helper -setup
  if {[env_var_exists_and_non_empty VTX_SKEW_BUFFER]} {
    eco_useful_skew $round $::env(SETUP_SLACK_MARGIN)
  }

  # Recover area in the first round where VTX_ECO_UTILIZATION is set. The
  # slew and capacitance margins of the placement and tree repairs left IHP
  # run H1 at 59.1% of the core in cells.
  if {$round == 1 && [env_var_exists_and_non_empty VTX_ECO_UTILIZATION]} {
    eco_recover_area
  }
  repair_timing_helper -hold

  # Give the cells under the last route's markers a site of room on each
  # side, so that legalization moves them apart
  set marker_cells {}
  set marker_places {}
  if {$markers > 0} {
    set marker_cells [eco_marker_cells $marker_report]
    foreach inst $marker_cells {
      set_placement_padding -instances [get_cells [$inst getName]] -left 1 -right 1
      lappend marker_places [$inst getLocation]
    }
  }

  # Legalize the new, resized and padded cells around the others, which stay
  # put
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
        && [dict get $masters $name] eq [[$inst getMaster] getName] && [lsearch -exact $marker_cells $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set moved 0
  foreach inst $marker_cells place $marker_places {
    set_placement_padding -instances [get_cells [$inst getName]] -left 0 -right 0
    if {[$inst getLocation] ne $place} {
      incr moved
    }
  }
  if {$markers > 0} {
    utl::info FLW 986 "ECO round $round: $moved of [llength $marker_cells] cells under $markers markers moved apart."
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
  utl::info FLW 975 "ECO round $round: $touched nets to route again."
  global_route -end_incremental
  if {$touched == 0 && $markers == 0} {
    utl::info FLW 980 "ECO round $round changed nothing."
    break
  }

  # Route them with the flow's detailed-route settings, and repair antennas
  # once if the new wires broke the rule
  eco_detailed_route
  set routed 1
  if {[check_antennas] > 0} {
    repair_antennas
    eco_detailed_route
    check_antennas
  }

  # Where markers remain, strip every signal net's wires and route the
  # whole block again on the global route that it keeps
  set markers [eco_markers $drc_report]
  if {$markers > 0 && [env_var_exists_and_non_empty VTX_ECO_FULL_ROUTE] && $::env(VTX_ECO_FULL_ROUTE)} {
    utl::warn FLW 981 "ECO round $round left $markers markers; routing every signal net again."
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    eco_detailed_route
    set markers [eco_markers $drc_report]
  }
  set marker_report $drc_report
  if {$markers > 0} {
    utl::warn FLW 987 "ECO round $round left $markers markers."
    continue
  }

  # Write the round's result with fillers, then extract it and read its
  # parasitics
  if {![design_is_routed]} {
    utl::error FLW 976 "ECO round $round left unrouted nets."
  }
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  write_db $::env(RESULTS_DIR)/6_1_eco_$round.odb
  remove_fillers
  extract_corners 6_1_eco_$round $::env(RESULTS_DIR)/6_1_eco_$round.odb
  source $::env(FUNC_SDC_FILE)
  set_propagated_clock [all_clocks]
  report_corner_slack "ECO round $round"
  set setup {}
  set hold {}
  foreach corner $::env(CORNERS) {
    lappend setup [worst_slack -max -corner $corner]
    lappend hold [worst_slack -min -corner $corner]
  }
  set setup [tcl::mathfunc::min {*}$setup]
  set hold [tcl::mathfunc::min {*}$hold]

  # Keep the best round: no hold miss first, then the best setup slack. A
  # round can end worse than the one before it, since routing the resized
  # cells' nets again moves their wires.
  set score [expr {$hold >= 0 ? $setup : $hold - 1e9}]
  if {![info exists best_score] || $score > $best_score} {
    set best_score $score
    set best_round $round
  }
  if {$setup >= 0 && $hold >= 0} {
    utl::info FLW 982 "ECO round $round meets setup and hold at every corner."
    break
  }
}

# Write the database: the best routed round's, else this session's, which
# fails on its routing markers once written
if {[info exists best_round]} {
  utl::info FLW 983 "ECO: keeping the database of round $best_round."
  file copy -force $::env(RESULTS_DIR)/6_1_eco_$best_round.odb $::env(RESULTS_DIR)/6_1_fill.odb
} else {
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  if {$routed && $markers > 0} {
    utl::error FLW 970 "ECO routing left $markers markers, see $drc_report."
  }
  if {![design_is_routed]} {
    utl::error FLW 976 "The ECO left unrouted nets."
  }
}
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
utl::info FLW 971 "ECO left no routing marker."
