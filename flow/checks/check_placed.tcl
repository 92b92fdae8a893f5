# Placed design check

source $::env(FLOW_KIT_DIR)/scan_cells.tcl
source $::env(FLOW_COMMON_DIR)/scan_query.tcl

# Floorplan targets of the specification. The outline is fixed from the final
# cell area, and the clock tree and repair add 5 to 10 points after
# placement, so a placed design lies in a window below the target.
set target_utilization 58.0
set placed_lowest 46.0
set target_aspect 1.2
set aspect_tolerance 0.01

set failures 0
proc verdict {ok message} {
  global failures
  if {$ok} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

set database $::env(RESULTS_DIR)/3_place.odb
if {[info exists ::env(CHECK_DATABASE)]} {
  set database $::env(CHECK_DATABASE)
}
puts "Checking $database"
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Read the layer limits from the level's locked limits
set file [open $::env(LIMITS_TOML)]
set limits [read $file]
close $file
regexp {\ntop_layer\s*=\s*"([^"]+)"} $limits -> top_layer
regexp {\ntop_supply_layer\s*=\s*"([^"]+)"} $limits -> top_supply_layer
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set supply_level [[$tech findLayer $top_supply_layer] getRoutingLevel]

# Flow settings
set fixed [expr {[info exists ::env(CORE_AREA)] && [llength $::env(CORE_AREA)] == 4}]
verdict $fixed "CORE_AREA gives the frozen outline ([expr {$fixed ? $::env(CORE_AREA) : "unset"}])"
if {$fixed} {
  lassign $::env(CORE_AREA) x0 y0 x1 y1
  set aspect [expr {($y1 - $y0) / ($x1 - $x0)}]
  verdict [expr {abs($aspect - $target_aspect) <= $aspect_tolerance}] \
    [format "CORE_AREA is %.3f tall to 1 wide (target %.2f)" $aspect $target_aspect]
}
foreach setting {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER} {
  if {[info exists ::env($setting)] && $::env($setting) ne ""} {
    set level [[$tech findLayer $::env($setting)] getRoutingLevel]
    verdict [expr {$level <= $top_level}] "$setting is $::env($setting) (signals up to $top_layer)"
  }
}

# Utilization and aspect of the core
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set utilization [expr {100.0 * $cell_area / $core_area}]
verdict [expr {$utilization >= $placed_lowest && $utilization <= $target_utilization}] \
  [format "placed utilization %.1f%% (from %.0f%% to the final target of %.0f%%)" $utilization $placed_lowest $target_utilization]
set aspect [expr {double([$core dy]) / [$core dx]}]
verdict [expr {abs($aspect - $target_aspect) <= $aspect_tolerance}] \
  [format "core aspect %.3f, height over width (target %.2f)" $aspect $target_aspect]

# Edge of each port
set die [$block getDieArea]
set edges {
  s_shower_* west
  s_vertex_* south
  p* south
  m_tag_* east
  scan_* north
  rst_n north
  clk north
}
set misplaced {}
set pin_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  dict set pin_layers [[$box getTechLayer] getName] 1
  set edge ""
  if {[$box yMax] == [$die yMax]} {
    set edge north
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } elseif {[$box xMin] == [$die xMin]} {
    set edge west
  }
  set expected ""
  foreach {pattern side} $edges {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  if {$edge ne $expected} {
    lappend misplaced "$name on '$edge' (wants $expected)"
  }
  set pin_edge($name) $edge
  set position($name) [expr {$edge in {north south} ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
}
verdict [expr {[llength $misplaced] == 0}] "every port on its edge [lrange $misplaced 0 4]"
set pin_top [tcl::mathfunc::max {*}[lmap layer [dict keys $pin_layers] {[$tech findLayer $layer] getRoutingLevel}]]
verdict [expr {$pin_top <= $top_level}] "signal pins on [lsort [dict keys $pin_layers]] (up to $top_layer)"

# Bits of each bus in order along its edge
set disordered {}
foreach bus {s_shower_tdata s_shower_tkeep s_vertex_tdata s_vertex_tkeep m_tag_data m_tag_untagged paddr pwdata prdata} {
  set previous ""
  for {set bit 0} {[info exists position($bus\[$bit\])]} {incr bit} {
    if {$previous ne "" && $position($bus\[$bit\]) <= $previous} {
      lappend disordered $bus
      break
    }
    set previous $position($bus\[$bit\])
  }
}
verdict [expr {[llength $disordered] == 0}] "buses in bit order along their edges $disordered"

# Clock at the northeast corner: the easternmost pin of the north edge, within
# 2% of the die's width of its east end
set clock_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set east_of_clock 0
foreach name [array names position] {
  if {$pin_edge($name) eq "north" && $position($name) > $position(clk)} {
    incr east_of_clock
  }
}
set corner_distance [expr {double([$die xMax] - [$clock_box xMax]) / [$block getDbUnitsPerMicron]}]
verdict [expr {$east_of_clock == 0 && [$clock_box yMax] == [$die yMax] && [$die xMax] - [$clock_box xMax] <= 0.02 * [$die dx]}] \
  [format "clk at the northeast corner, %.2f um from the east edge" $corner_distance]

# Power grid: supply pins on the top supply layer, no supply metal above it
set supply_layers {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        dict set supply_layers [[$wire getTechLayer] getName] 1
      }
    }
  }
  set pin_layer_names {}
  foreach bpin [[$block findBTerm $net_name] getBPins] {
    foreach box [$bpin getBoxes] {
      dict set pin_layer_names [[$box getTechLayer] getName] 1
    }
  }
  verdict [expr {[dict keys $pin_layer_names] eq [list $top_supply_layer]}] \
    "$net_name pins on [dict keys $pin_layer_names] (wants $top_supply_layer)"
}
set supply_top [tcl::mathfunc::max {*}[lmap layer [dict keys $supply_layers] {[$tech findLayer $layer] getRoutingLevel}]]
verdict [expr {$supply_top == $supply_level}] \
  "grid on [lsort [dict keys $supply_layers]] (up to $top_supply_layer)"

# Every flop swapped to its scan twin
set scan_masters [dict values $scan_twins]
set plain 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $scan_twins $master]} {
    incr plain
  } elseif {$master in $scan_masters} {
    incr scan_flops
  }
}
verdict [expr {$plain == 0 && $scan_flops > 0}] "$scan_flops scan flops, $plain flops without scan"

# Follow a chain net through buffers and lockup latches to the next scan
# data pins or scan output ports
proc chain_stops {net lockup_cell lockup_pins scan_in_pin} {
  set stops {}
  set lockup 0
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out*} [$bterm getName]]} {
        lappend stops [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq $scan_in_pin} {
        lappend stops [list flop $inst]
      } elseif {[[$inst getMaster] getName] eq $lockup_cell && $pin eq [dict get $lockup_pins data]} {
        set lockup 1
        lappend pending [[$inst findITerm [dict get $lockup_pins output]] getNet]
      } else {
        set inputs 0
        set outputs {}
        foreach term [$inst getITerms] {
          incr inputs [$term isInputSignal]
          if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            lappend outputs [$term getNet]
          }
        }
        if {$inputs == 1 && [llength $outputs] == 1} {
          lappend pending [lindex $outputs 0]
        }
      }
    }
  }
  return [list $stops $lockup]
}

# Scan chains, traced from each scan input port
set clock_pin [dict get $scan_pins clock]
set scan_in_pin [dict get $scan_pins data]
set scan_out_pin [dict get $scan_pins output]
set resets [reset_ports $::env(DESIGN_JSON)]
set lengths {}
set chain_faults {}
for {set chain 0} {[$block findBTerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
  set length 0
  set previous ""
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while 1 {
    lassign [chain_stops $net $lockup_cell $lockup_pins $scan_in_pin] stops lockup
    if {[llength $stops] != 1} {
      lappend chain_faults "chain $chain forks or breaks after $length flops ([llength $stops] stops)"
      break
    }
    lassign [lindex $stops 0] kind target
    if {$kind eq "port"} {
      if {$target ne "scan_out\[$chain\]"} {
        lappend chain_faults "chain $chain ends at $target"
      }
      if {$previous ne "" && [is_crossing_capture $previous D $clock_pin $resets]} {
        lappend chain_faults "chain $chain ends on crossing capture [$previous getName]"
      }
      break
    }
    incr length
    if {$previous ne ""} {
      set changes [expr {[clock_domain $previous $clock_pin] ne [clock_domain $target $clock_pin]}]
      if {$changes != $lockup} {
        lappend chain_faults "chain $chain at [$target getName]: clock change $changes, lockup latch $lockup"
      }
    }
    set previous $target
    set net [[$target findITerm $scan_out_pin] getNet]
  }
  lappend lengths $length
}
verdict [expr {[llength $chain_faults] == 0}] "chains run from scan_in to scan_out, lockup latches at clock changes [lrange $chain_faults 0 3]"
set total [tcl::mathop::+ {*}$lengths]
verdict [expr {[llength $lengths] == 8 && $total == $scan_flops && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= 1}] \
  "[llength $lengths] chains of $lengths flops, $total of $scan_flops scan flops"

if {$failures > 0} {
  puts "CHECK FAIL: $failures failed"
  exit 1
}
puts "CHECK PASS"
