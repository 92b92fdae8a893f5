# Constraints of one mode, resolved on the final layout

set kit $::env(VIEWS_KIT)
set mode $::env(VIEWS_MODE)
set source $::env(VIEWS_SOURCE)
set view $::env(VIEWS_DIR)/vtx_tagger_$kit.$mode.sdc

# Read the slow corner's cells, the final layout and its parasitics
suppress_message STA 1212
foreach library $::env($::env(VIEWS_LIBRARY_VARIABLE)) {
  read_liberty $library
}
read_db $source/6_final.odb
read_spef $source/6_final.slow.spef

# Read the mode's constraints as sign-off does, then write them out with
# every variable, sourced file and mean clock arrival resolved
set ::clock_tree_built 1
source $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $view.new

set file [open $view.new]
set text [read $file]
close $file
set output [open $view.new w]
puts $output "# vtx_tagger $mode mode, written by write_sdc of OpenROAD [ord::openroad_version] from the project's $mode constraints on 6_final.odb at the slow corner"
puts -nonewline $output $text
close $output
file rename -force $view.new $view
puts "Wrote $view"
