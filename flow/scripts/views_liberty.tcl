# Timing view at one corner

set kit $::env(VIEWS_KIT)
set corner $::env(VIEWS_CORNER)
set source $::env(VIEWS_SOURCE)
set view $::env(VIEWS_DIR)/vtx_tagger_${kit}_$corner.lib

# Read this corner's cells, the final layout and its parasitics
suppress_message STA 1212
foreach library $::env($::env(VIEWS_LIBRARY_VARIABLE)) {
  read_liberty $library
}
read_db $source/6_final.odb
set parasitics $source/6_final.$corner.spef
read_spef $parasitics

# Read the functional constraints as sign-off does, after the parasitics
set ::clock_tree_built 1
source $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# Read the parasitics again, as sign-off does, because the timer keeps the
# nets that it reduced for the arrivals that the constraints asked for
read_spef $parasitics

# Stop if any input still has a driving cell, which would then sit in every
# arc of the view
set written $::env(OBJECTS_DIR)/views_${corner}_constraints.sdc
write_sdc -no_timestamp $written
set constraints [open $written]
set driven [regexp -all -line {^set_driving_cell } [read $constraints]]
close $constraints
if {$driven > 0} {
  puts "Error: $driven set_driving_cell commands remain, so the view of the $corner corner is not written"
  exit 1
}

# Write the view under the block's own name
write_timing_model -library_name vtx_tagger_${kit}_$corner -cell_name vtx_tagger $view.new
set model [open $view.new]
set text [read $model]
close $model

# Declare the supply ports as supply pins at the library's voltage, since
# the model gives them as plain inputs, which the chip would take for signals
regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage
set supplies {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set type [$bterm getSigType]
  if {$type ni {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pin "\n    pin(\"$name\") {\n      direction : input;\n      capacitance : 0.0000;\n    }"
  set supply "\n    pg_pin(\"$name\") {\n      pg_type : [expr {$type eq "POWER" ? "primary_power" : "primary_ground"}];\n      voltage_name : \"$name\";\n    }"
  if {[string first $pin $text] < 0} {
    puts "Error: the model has no plain pin $name to declare as a supply"
    exit 1
  }
  set text [string map [list $pin $supply] $text]
  lappend supplies "  voltage_map($name, [expr {$type eq "POWER" ? $voltage : 0.0}]);"
}
regsub {(\n  nom_voltage[^\n]*\n)} $text "\\1[join $supplies "\n"]\n" text

# Put the generator's line at the top
set output [open $view.new w]
puts $output "/* Generated file, do not edit: vtx_tagger at the $corner corner, built by make views (flow/views.mk,
   flow/scripts/views_liberty.tcl) with write_timing_model of OpenROAD [ord::openroad_version] from 6_final.odb
   and 6_final.$corner.spef */"
puts -nonewline $output $text
close $output
file rename -force $view.new $view
puts "Wrote $view"
