# Port budget and insertion delay check of the hand-off views

set kit $::env(VIEWS_KIT)
set corner $::env(VIEWS_CORNER)
set folder $::env(VIEWS_DIR)
set abstract $folder/vtx_tagger_$kit.lef
set model $folder/vtx_tagger_${kit}_$corner.lib
set clock_log $::env(VIEW_CLOCK_LOG)
set tolerance $::env(VIEW_INSERTION_TOLERANCE)
set constraint_dir [file dirname [file dirname $::env(VIEWS_SDC)]]
set bad_input [expr {[info exists ::env(BAD_INPUT)] ? $::env(BAD_INPUT) : ""}]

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

proc give_up {message} {
  puts "FAIL  $message"
  puts "view_check: FAIL"
  exit 1
}

proc read_text {path} {
  if {![file readable $path]} {
    give_up "$path is missing"
  }
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

proc some {names} {
  if {[llength $names] == 0} {
    return ""
  }
  return " ([join [lrange $names 0 3] {, }][expr {[llength $names] > 4 ? ", ..." : ""}])"
}

puts "Checking the views in $folder at the $corner corner"

# Read the kit's figures from the functional constraints
set figures [read_text $::env(VIEWS_SDC)]
foreach name {core_period apb_period setup_uncertainty hold_uncertainty port_driver port_load} {
  if {![regexp -line "^set $name (\\S+)\$" $figures -> $name]} {
    give_up "no 'set $name' in $::env(VIEWS_SDC)"
  }
}
if {![regexp -line {^set_timing_derate -late ([0-9.]+) -cell_delay$} [read_text $constraint_dir/clocks.sdc] -> late_derate]} {
  give_up "no late cell derate in $constraint_dir/clocks.sdc"
}

# Take the view of another corner where BAD_INPUT=corner asks for it, and
# a view whose ready input needs a whole period more where BAD_INPUT=arc
# asks for it, to show that the check fails
if {$bad_input eq "corner"} {
  set other [dict get {slow fast typical slow fast slow} $corner]
  set model $folder/vtx_tagger_${kit}_$other.lib
  puts "note: BAD_INPUT=corner reads the $other view at the $corner corner"
} elseif {$bad_input eq "arc"} {
  set text [read_text $model]
  set start [string first {pin("m_tag_ready")} $text]
  set setup [string first {timing_type : setup_rising;} $text $start]
  if {$start < 0 || $setup < 0} {
    give_up "no setup arc of m_tag_ready in $model to slow down"
  }
  set head [string range $text 0 $setup-1]
  set tail [string range $text $setup end]
  foreach edge {rise fall} {
    regexp "${edge}_constraint\\(scalar\\) \{\\s*values\\(\"(\[-0-9.\]+)\"\\)" $tail -> value
    set tail [regsub "(${edge}_constraint\\(scalar\\) \{\\s*values\\(\")\[-0-9.\]+" $tail "\\1[expr {$value + $core_period}]"]
  }
  set model $::env(OBJECTS_DIR)/view_check_slow_arc.lib
  set output [open $model w]
  puts -nonewline $output $head$tail
  close $output
  puts "note: BAD_INPUT=arc adds $core_period to the setup arcs of m_tag_ready"
} elseif {$bad_input ne ""} {
  give_up "BAD_INPUT=$bad_input is neither corner nor arc"
}

# Read the view's clock tree paths, as the chip's tree builder will
set text [read_text $model]
foreach clock {clk pclk} {
  set start [string first "pin(\"$clock\")" $text]
  if {$start < 0} {
    give_up "no pin $clock in $model"
  }
  foreach side {min max} {
    if {![regexp -start $start "timing_type : ${side}_clock_tree_path;\\s*cell_rise\\(scalar\\) \{\\s*values\\(\"(\[-0-9.\]+)\"\\)" \
      $text -> tree_path($clock,$side)]} {
      give_up "no $side clock tree path of $clock in $model"
    }
  }
}

# Read the technology, the abstract, the corner's cells and the view
suppress_message STA 1212
read_lef $::env(TECH_LEF)
read_lef $abstract
foreach library $::env($::env(VIEWS_LIBRARY_VARIABLE)) {
  read_liberty $library
}
read_liberty $model

# Place the block alone in a wrapper, every pin on a port of its own name
set master [[ord::get_db] findMaster vtx_tagger]
if {$master eq "NULL"} {
  give_up "$abstract has no macro vtx_tagger"
}
set names {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  set index -1
  regexp {^(.*)\[(\d+)\]$} $name -> name index
  if {$name ni $names} {
    lappend names $name
    set high($name) -1
  }
  set direction($name) [string tolower [$mterm getIoType]]
  set high($name) [expr {max($high($name), $index)}]
}
set declarations {}
set connections {}
foreach name $names {
  lappend declarations "  $direction($name) [expr {$high($name) >= 0 ? "\[$high($name):0\] " : ""}]$name;"
  lappend connections ".$name\($name\)"
}
set wrapper $::env(OBJECTS_DIR)/view_check_wrapper.v
set output [open $wrapper w]
puts $output "module vtx_tagger_view ([join $names {, }]);"
puts $output [join $declarations "\n"]
puts $output "  vtx_tagger u_block ([join $connections {, }]);"
puts $output "endmodule"
close $output
read_verilog $wrapper
link_design vtx_tagger_view

# Every pin of the abstract has a pin in the view, and the other way round
set view_pins {}
set ports [[lindex [get_lib_cells */vtx_tagger] 0] liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  if {[$port is_bus]} {
    set bits [$port member_iterator]
    while {[$bits has_next]} {
      lappend view_pins [[$bits next] bus_name]
    }
    $bits finish
  } elseif {![$port is_pwr_gnd]} {
    lappend view_pins [$port bus_name]
  }
}
$ports finish
set abstract_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    lappend abstract_pins [$mterm getName]
  }
}
set unmatched {}
foreach name $abstract_pins {
  if {$name ni $view_pins} {
    lappend unmatched "$name not in the view"
  }
}
foreach name $view_pins {
  if {$name ni $abstract_pins} {
    lappend unmatched "$name not in the abstract"
  }
}
verdict [expr {[llength $unmatched] == 0}] "$corner: [llength $abstract_pins] pins of the abstract, each in the view[some $unmatched]"

# Clock the block and drive and load its ports as the constraints do. The
# neighbours' clocks come first, so that the uncertainty and derates of the
# constraints reach them too.
create_clock -name clk_neighbour -period $core_period
create_clock -name pclk_neighbour -period $apb_period
source $constraint_dir/clocks.sdc
set_propagated_clock [get_clocks {clk pclk}]
set_driving_cell -lib_cell $port_driver [all_inputs]
set_load $port_load [all_outputs]

# Report the latency at the block's clock pins, which also updates the
# timing, because an arrival queried before any report crashes OpenROAD 26Q2
set unit "[sta::unit_scale_abbreviation time][sta::unit_suffix time]"
report_clock_latency -clock [get_clocks {clk pclk}]

# Clock the neighbours at the middle of the block's clock tree paths, which
# stands in for the mean arrival at its registers that the budgets count from
foreach clock {clk pclk} {
  set pin [get_pins u_block/$clock]
  set port_delay($clock) [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
  set middle($clock) [expr {$port_delay($clock) + ($tree_path($clock,min) + $tree_path($clock,max)) / 2}]
  set_clock_latency $middle($clock) [get_clocks ${clock}_neighbour]
  puts [format "note: %s clock tree paths %.3f to %.3f %s in the view, %.3f %s from the port driver, neighbours at %.3f %s" \
    $clock $tree_path($clock,min) $tree_path($clock,max) $unit $port_delay($clock) $unit $middle($clock) $unit]
}

# Apply the budgets of the stream and APB ports
set core_reference {-clock clk_neighbour}
set apb_reference {-clock pclk_neighbour}
source $constraint_dir/stream_ports.sdc
source $constraint_dir/apb_ports.sdc

# Ports that no register reads have no arc, as the sign-off configuration lists them
set unread {}
set configuration [read_text $::env(VIEW_SIGNOFF_CONFIG)]
if {[regexp -line {what = "unread_input"\s*\nnames = \[(.*)\]\s*$} $configuration -> names]} {
  foreach {quoted name} [regexp -all -inline {"([^"]+)"} $names] {
    lappend unread $name
  }
}
if {[llength $unread] == 0} {
  give_up "no unread inputs listed in $::env(VIEW_SIGNOFF_CONFIG)"
}

# Judge the worst setup and hold path of every port in each group
set groups {
  "shower input" shower_inputs from
  "vertex input" vertex_inputs from
  "tag output" tag_outputs to
  "ready input" ready_input from
  "ready output" ready_outputs to
  "APB input" apb_inputs from
  "APB output" apb_outputs to
}
foreach {label variable way} $groups {
  foreach check {max min} {
    set worst ""
    set missing {}
    set timed 0
    set skipped 0
    foreach port [get_ports [set $variable]] {
      set name [get_full_name $port]
      if {$name in $unread} {
        incr skipped
        continue
      }
      set path [find_timing_paths -$way $port -path_delay $check -group_path_count 1]
      if {[llength $path] == 0} {
        lappend missing $name
        continue
      }
      incr timed
      set slack [get_property [lindex $path 0] slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
        set worst_port $name
      }
    }
    set kind [expr {$check eq "max" ? "setup" : "hold"}]
    if {$worst eq ""} {
      verdict 0 "$corner $kind, $label: no port timed[some $missing]"
      continue
    }
    verdict [expr {$worst >= 0 && [llength $missing] == 0}] [format "%s %s, %s: %d timed, worst slack %.3f %s at %s%s%s" \
      $corner $kind $label $timed $worst $unit $worst_port \
      [expr {$skipped > 0 ? ", $skipped unread left out" : ""}] \
      [expr {[llength $missing] > 0 ? ", [llength $missing] without a path[some $missing]" : ""}]]
  }
}

# Compare the latest clock arrival with the clock check of the final layout
# at this corner. The view's paths carry no derate, and the check's arrivals
# count the port driver and the late derate, so the view's are scaled alike.
set log [read_text $clock_log]
set database $::env(VIEWS_SOURCE)/6_final.odb
if {![regexp -line "^Checking (\\S+) at the (\\S+) corner\$" $log -> checked checked_corner]} {
  verdict 0 "$corner insertion delay: no database and corner in $clock_log"
} elseif {$checked ne $database || $checked_corner ne $corner} {
  verdict 0 "$corner insertion delay: $clock_log checked $checked at the $checked_corner corner"
} elseif {[regexp -line {BAD_INPUT} $log]} {
  verdict 0 "$corner insertion delay: $clock_log is a run on a bad input"
} elseif {![regexp -line {^\d+ registers on clk, late arrival \S+ to (\S+) (\S+), earliest early arrival} $log -> latest log_unit]} {
  verdict 0 "$corner insertion delay: no late arrival in $clock_log"
} elseif {$log_unit ne $unit} {
  verdict 0 "$corner insertion delay: $clock_log gives $log_unit, the view $unit"
} else {
  set view_latest [expr {$port_delay(clk) + $late_derate * $tree_path(clk,max)}]
  set difference [expr {abs($view_latest - $latest)}]
  verdict [expr {$difference <= $tolerance * $latest}] \
    [format "%s insertion delay %.3f %s in the view (%.3f + %.2f x %.3f), %.3f %s in the clock check, %.3f apart, at most %.3f" \
      $corner $view_latest $unit $port_delay(clk) $late_derate $tree_path(clk,max) $latest $unit $difference \
      [expr {$tolerance * $latest}]]
}

puts "view_check: [expr {$failures == 0 ? "pass" : "FAIL"}]"
exit [expr {$failures > 0}]
