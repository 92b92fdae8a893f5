# Route stage of the functional ECO: routes the nets that the patch touched,
# fills, and writes the routed database for the timing repair

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_eco_place.odb 5_1_eco_place.sdc
set block [ord::get_db_block]
set ::clock_tree_built 1

set stream [open $::env(RESULTS_DIR)/5_1_eco_touched.txt]
set touched {}
foreach name [split [string trim [read $stream]] \n] {
  dict set touched $name 1
}
close $stream
if {[dict size $touched] == 0} {
  utl::error FLW 824 "The patch names no net to route."
}

# Nets whose pins had no access point in an earlier attempt of this stage
if {[env_var_exists_and_non_empty VTX_ECO_STRIP_FILE] && [file exists $::env(VTX_ECO_STRIP_FILE)]} {
  set stream [open $::env(VTX_ECO_STRIP_FILE)]
  foreach name [split [string trim [read $stream]] \n] {
    if {$name ne ""} {
      dict set touched $name 1
      utl::info FLW 827 "Routing $name again, since a pin of it had no access point in an earlier attempt."
    }
  }
  close $stream
}

# The patch stage stripped the touched nets and closed the global route
set ::eco_stripped 1
source $::env(FLOW_COMMON_DIR)/eco_route.tcl

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
utl::info FLW 808 "ECO: patch routed with $markers markers."
