# Setup repair after detailed placement

# Read the constraints again, with the bounds on the chains' clock hops
read_sdc $::env(FUNC_SDC_FILE)

# Restore the kit's fitted wire RC, since the detailed placement step reads
# the platform's figures again just ahead of this hook
if {[info exists ::env(LAYER_PARASITICS_FILE)] && $::env(LAYER_PARASITICS_FILE) ne ""} {
  source $::env(LAYER_PARASITICS_FILE)
}
estimate_parasitics -placement

# Size up and buffer the drivers of long nets. Placement runs only the
# electrical repair, which leaves weak gates on the nets that cross the rows.
repair_timing -setup -skip_pin_swap

# Remove the chains of rebuffer cells that the repair strings along some
# paths (20 in a row on the IHP fill bus), then size again without buffering.
# remove_buffers with no argument would strip every buffer, so it runs only
# when there are rebuffer cells.
set rebuffers [get_cells -quiet rebuffer*]
utl::info FLW 932 "Removing [llength $rebuffers] rebuffer cells."
if { [llength $rebuffers] > 0 } {
  remove_buffers {*}$rebuffers
}
repair_timing -setup -skip_pin_swap -skip_buffering
detailed_placement
estimate_parasitics -placement

source $::env(FLOW_COMMON_DIR)/place_report.tcl
