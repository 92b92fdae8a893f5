# Layout picture of an ECO: the patch's cells and the registers that they
# feed highlighted on the final layout

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# New cells of the patch (buffers that became gates keep their names and are
# not highlighted)
set patch {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match "$::env(VTX_ECO_PREFIX)*" [$inst getName]]} {
    lappend patch [$inst getName]
  }
}
select -name "$::env(VTX_ECO_PREFIX)*" -type Inst -highlight 0
select -name "*u_stage7.g_group*value*" -type Inst -highlight 1
puts "Highlight 0: [llength $patch] cells of the patch; highlight 1: the S7 tag registers"

set die [[ord::get_db_block] getDieArea]
set area [lmap coordinate [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $coordinate}]
save_image -area $area -width 480 $::env(LAYOUT_IMAGE)
