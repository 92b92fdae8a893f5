# Layout picture

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(LAYOUT_STAGE).odb $::env(LAYOUT_STAGE).sdc

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/StdCells/Sequential" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Show the routing and the grid of a routed layout
if {$::env(LAYOUT_STAGE) ne "3_place"} {
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Nets/Power" visible true
  gui::set_display_controls "Nets/Ground" visible true
}

# Colour the units of the top level, largest first
set sizes {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^([a-z][a-z_]*)(\.|\\)} [$inst getName] -> unit]} {
    dict incr sizes $unit
  }
}
set colour 0
foreach unit [dict keys [lsort -integer -decreasing -stride 2 -index 1 $sizes]] {
  if {$colour > 7} {
    break
  }
  select -name "${unit}*" -type Inst -highlight $colour
  puts "Highlight $colour: $unit ([dict get $sizes $unit] cells)"
  incr colour
}

set die [[ord::get_db_block] getDieArea]
set area [lmap coordinate [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $coordinate}]
save_image -area $area -width 360 $::env(LAYOUT_IMAGE)
