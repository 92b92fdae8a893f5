# Global route of the placed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)

# Route once for overflow and the congestion map. The database is not saved,
# because the flow routes only after the clock tree.
global_route -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/3_congestion.rpt

# Save the congestion map when the GUI is up
if {[gui::enabled]} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Heat Maps/Routing Congestion" visible true
  gui::set_heatmap Routing rebuild
  set die [[ord::get_db_block] getDieArea]
  set area [lmap coordinate [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $coordinate}]
  save_image -area $area -width 500 $::env(REPORTS_DIR)/3_congestion.png
}
