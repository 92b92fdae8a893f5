# Clock skew and insertion delay check

# Targets of the specification, in the kit's time unit, from the environment
set target_skew $::env(VTX_TARGET_SKEW)
set target_insertion $::env(VTX_TARGET_INSERTION)
set corner $::env(CORNERS)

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

# Load the database with one corner, so that every arrival is that corner's
source $::env(SCRIPTS_DIR)/load.tcl
set database [expr {[info exists ::env(CHECK_DATABASE)] ? $::env(CHECK_DATABASE) : "$::env(RESULTS_DIR)/6_final.odb"}]
set constraints [file rootname $database].sdc
if {![file exists $database] || ![file exists $constraints]} {
  puts "FAIL  $database or its constraints are missing"
  exit 1
}
puts "Checking $database at the $corner corner"
load_design [file tail $database] [file tail $constraints]
set_propagated_clock [all_clocks]
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
  if {![file exists $::env(SPEF_FILE)]} {
    puts "FAIL  $::env(SPEF_FILE) is missing"
    exit 1
  }
  read_spef $::env(SPEF_FILE)
  puts "note: parasitics from $::env(SPEF_FILE)"
} else {
  estimate_parasitics -placement
  puts "note: parasitics estimated from placement, no SPEF given"
}

# Delay one register's clock by a chain of buffers where BAD_INPUT asks for
# it, to show that the skew check fails
set clock_pins {}
foreach pin [all_registers -clock_pins -clock $::env(VTX_CORE_CLOCK)] {
  if {![string match scan_lockup_* [get_full_name [get_cells -of_objects $pin]]]} {
    lappend clock_pins $pin
  }
}
if {[info exists ::env(BAD_INPUT)] && $::env(BAD_INPUT) eq "skew"} {
  set victim [lindex $clock_pins 0]
  for {set index 0} {$index < 10} {incr index} {
    insert_buffer -buffer_cell $::env(VTX_TRUNK_BUFFER) -load_pins $victim -buffer_name bad_input_delay_$index \
      -net_name bad_input_delay_net_$index
  }
  estimate_parasitics -placement
  puts "note: BAD_INPUT=skew put 10 buffers ahead of [get_full_name $victim]"
}

# Collect the late and early arrival of the rising edge at every register
set late_max -1e30
set late_min 1e30
set early_min 1e30
foreach pin $clock_pins {
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq ""} {
    puts "FAIL  no clock arrival at [get_full_name $pin]"
    incr failures
    continue
  }
  if {$late > $late_max} {
    set late_max $late
    set latest [get_full_name $pin]
  }
  if {$late < $late_min} {
    set late_min $late
    set earliest [get_full_name $pin]
  }
  set early_min [expr {min($early_min, $early)}]
}
if {[llength $clock_pins] == 0} {
  puts "FAIL  no register on $::env(VTX_CORE_CLOCK)"
  exit 1
}

# Judge the spread of arrivals and the latest arrival from the corner pin
set unit "[sta::unit_scale_abbreviation time][sta::unit_suffix time]"
set skew [expr {$late_max - $late_min}]
puts [format "%d registers on %s, late arrival %.3f to %.3f %s, earliest early arrival %.3f %s" \
  [llength $clock_pins] $::env(VTX_CORE_CLOCK) $late_min $late_max $unit $early_min $unit]
puts "  earliest: $earliest"
puts "  latest:   $latest"
verdict [expr {$skew <= $target_skew}] [format "%s skew %.3f %s, at most %s %s" $corner $skew $unit $target_skew $unit]
verdict [expr {$late_max <= $target_insertion}] \
  [format "%s insertion delay %.3f %s, at most %s %s" $corner $late_max $unit $target_insertion $unit]

puts "clock_tree: [expr {$failures == 0 ? "pass" : "FAIL"}]"
exit [expr {$failures > 0}]
