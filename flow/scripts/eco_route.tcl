# Route of changed nets on a routed database

# The caller starts the incremental global route, then strips or changes the
# nets and lists their names in the dict touched; or, with ::eco_stripped set,
# has already stripped them and closed the global route. Leaves the database
# routed, and the number of markers in markers.
#
# VTX_ECO_ROUTE_GUIDES chooses which nets the detailed router may move:
#   touched  only the touched nets keep their guides, every other net keeps
#            its wires as a fixed obstacle; the guides are cleared at the end
#   all      every net keeps its guides, so the router may move neighbours
#            (the released flow's timing ECO routes so)
set block [ord::get_db_block]
set guide_mode touched
if {[env_var_exists_and_non_empty VTX_ECO_ROUTE_GUIDES]} {
  set guide_mode $::env(VTX_ECO_ROUTE_GUIDES)
}
if {$guide_mode ni {touched all}} {
  utl::error FLW 825 "VTX_ECO_ROUTE_GUIDES is $guide_mode, not touched or all."
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
  puts "eco: route $name"
}
if {![info exists ::eco_stripped]} {
  global_route -end_incremental
}
utl::info FLW 809 "ECO: $rerouted nets to route, guides kept on $guide_mode nets."

# Keep the global-route guides of the touched nets alone. The routed database
# keeps every net's guides, and the detailed router routes every net that has
# guides again from them, so with all guides kept a route of a few changed
# nets became a new route of the whole block (ASAP7: 46 markers and a lost
# access point on an unchanged database).
set kept 0
set saved_guides {}
foreach net [expr {$guide_mode eq "touched" ? [$block getNets] : {}}] {
  if {[dict exists $touched [$net getName]]} {
    incr kept
  } elseif {[llength [$net getGuides]] > 0} {
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
    }
    dict set saved_guides [$net getName] $guides
    $net clearGuides
  }
}
if {$guide_mode eq "touched"} {
  utl::info FLW 810 "ECO: guides kept on $kept touched nets only."
}

# Take the tree's non-default rule off the clock nets that keep their wires.
# In a new session the router checks the rule's double spacing against the
# neighbours that the first route placed at the normal spacing, and reports
# markers that it cannot clear on nets without guides (IHP: 108 Metal2
# spacing markers and shorts beside CTS_NDR nets).
set ndr_cleared 0
foreach net [expr {$guide_mode eq "touched" ? [$block getNets] : {}}] {
  if {![dict exists $touched [$net getName]] && [$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_cleared
  }
}
if {$guide_mode eq "touched"} {
  utl::info FLW 811 "ECO: non-default rule taken off $ndr_cleared routed clock nets."
}
if {[env_var_exists_and_non_empty VTX_ECO_ROUTE_TCL]} {
  source $::env(VTX_ECO_ROUTE_TCL)
}
set additional_args ""
append_env_var additional_args dbProcessNode -db_process_node 1
append_env_var additional_args OR_SEED -or_seed 1
append_env_var additional_args OR_K -or_k 1
append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var additional_args DISABLE_VIA_GEN -disable_via_gen 0
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt

# Markers of a report
proc marker_count {report} {
  set stream [open $report]
  set count [regexp -all {violation type:} [read $stream]]
  close $stream
  return $count
}

# Nets of the layout named in a marker report
proc marker_nets {report} {
  set stream [open $report]
  set text [read $stream]
  close $stream
  set names {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    dict set names $name 1
  }
  return [dict keys $names]
}

# Route the touched nets. Where markers remain beside nets that kept their
# wires, those nets get their wires stripped and their guides back, and the
# route runs again, up to VTX_ECO_ROUTE_ROUNDS times. The first route cannot
# move a neighbour without guides, and IHP's first ECO route left 52 shorts
# and 12 spacing markers between touched nets and their neighbours, which 64
# iterations did not clear. Rounds that hand neighbours on stop after
# VTX_ECO_EARLY_ITERATIONS, and the last route runs the flow's full count.
set rounds 3
if {[env_var_exists_and_non_empty VTX_ECO_ROUTE_ROUNDS]} {
  set rounds $::env(VTX_ECO_ROUTE_ROUNDS)
}
set full_iterations 64
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  set full_iterations $::env(DETAILED_ROUTE_END_ITERATION)
}
set iterations [expr {min($full_iterations, 8)}]
if {[env_var_exists_and_non_empty VTX_ECO_EARLY_ITERATIONS]} {
  set iterations [expr {min($full_iterations, $::env(VTX_ECO_EARLY_ITERATIONS))}]
}
# With every guide kept there is no neighbour to hand on: one route of the
# flow's full count
if {$guide_mode eq "all"} {
  set rounds 1
  set iterations $full_iterations
}
# Strip a net that kept its wires and give it its guides back, so that the
# next route takes it too
proc hand_on {name} {
  set block [ord::get_db_block]
  if {$::guide_mode eq "all"} {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $::touched $name]} {
      return 0
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set ::touched $name 1
    return 1
  }
  if {[dict exists $::touched $name] || ![dict exists $::saved_guides $name]} {
    return 0
  }
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    return 0
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  foreach guide [dict get $::saved_guides $name] {
    lassign $guide layer via_layer x0 y0 x1 y1 congested
    odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested
  }
  dict set ::touched $name 1
  return 1
}

# Route, and where the router stops on a pin without an access point
# (DRT-1231), strip that pin's net and route again. In a new session the
# router's pin access can find no access point on a pin whose net keeps its
# wires (ASAP7: the scan-enable pin of u_config.g_path[28].entry[6], which
# the first route reached), and it stops when a neighbour's repair reaches it.
proc eco_detailed_route {route_args} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $log]
    if {$attempt == 4 || [llength $pins] == 0} {
      error $message
    }
    # With VTX_ECO_STRIP_FILE set, name the pins' nets there and stop, so that
    # the stage routes again in a new session with those nets stripped. A
    # route started again in the session of the failed one stood still from
    # its fourth iteration on, with no worker run (ASAP7, K1-E5: 370 markers).
    if {[env_var_exists_and_non_empty VTX_ECO_STRIP_FILE]} {
      set stream [open $::env(VTX_ECO_STRIP_FILE) a]
      foreach {line pin} $pins {
        set split [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
        if {$inst eq "NULL" || [set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]] eq "NULL"
            || [$iterm getNet] eq "NULL"} {
          close $stream
          utl::error FLW 821 "Pin $pin has no access point, and its net cannot be routed again."
        }
        puts $stream [[$iterm getNet] getName]
      }
      close $stream
      utl::error FLW 826 "Pins without access point; their nets are named in $::env(VTX_ECO_STRIP_FILE) for a route in a new session."
    }
    foreach {line pin} $pins {
      set split [string last / $pin]
      set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      set net NULL
      if {$inst ne "NULL" && [set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]] ne "NULL"} {
        set net [$iterm getNet]
      }
      if {$net eq "NULL" || ![hand_on [$net getName]]} {
        utl::error FLW 821 "Pin $pin has no access point, and its net cannot be routed again."
      }
      utl::warn FLW 822 "Routing [$net getName] again, since its pin $pin had no access point."
    }
  }
}

for {set round 1} {1} {incr round} {
  set route_args [concat [list -output_drc $drc_report -verbose 1 -droute_end_iter $iterations] $additional_args]
  eco_detailed_route $route_args
  if {[check_antennas] > 0} {
    repair_antennas
    eco_detailed_route $route_args
    check_antennas
  }
  set markers [marker_count $drc_report]
  if {$markers == 0} {
    utl::info FLW 812 "ECO route round $round: no marker after $iterations iterations."
    break
  }

  # Hand the neighbours on to the next round
  set added 0
  if {$round < $rounds} {
    foreach name [marker_nets $drc_report] {
      if {[hand_on $name]} {
        incr added
        puts "eco: route round [expr {$round + 1}]: $name beside a marker"
      }
    }
  }
  utl::info FLW 820 "ECO route round $round: $markers markers after $iterations iterations, $added neighbours to route again."
  if {$added == 0} {
    if {$iterations >= $full_iterations} {
      break
    }
    set iterations $full_iterations
  }
}
if {[env_var_exists_and_non_empty VTX_ECO_ROUTE_DONE_TCL]} {
  source $::env(VTX_ECO_ROUTE_DONE_TCL)
}
set markers [marker_count $drc_report]
if {![design_is_routed]} {
  write_db $::env(RESULTS_DIR)/5_route_unrouted.odb
  utl::error FLW 813 "The ECO route left unrouted nets."
}
if {$markers > 0} {
  utl::warn FLW 814 "The ECO route left $markers markers, see $drc_report."
}

# Clear the remaining guides too, so that a later route in a new session
# routes only the nets that its own change touches
if {$guide_mode eq "touched"} {
  foreach net [$block getNets] {
    $net clearGuides
  }
}

