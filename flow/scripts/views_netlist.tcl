# Netlists of the final layout

set kit $::env(VIEWS_KIT)
set folder $::env(VIEWS_DIR)

read_db $::env(VIEWS_SOURCE)/6_final.odb

# Leave out fill, decap, tap and antenna cells, as the flow's final netlist does
source $::env(SCRIPTS_DIR)/util.tcl
set physical [find_physical_only_masters]
set used {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {$name in $physical} {
    dict incr used $name
  }
}
dict for {name count} $used {
  puts "Leaving out $count $name"
}

# Write the netlist without and with supply pins
write_verilog -remove_cells $physical $folder/vtx_tagger_$kit.v.new
write_verilog -include_pwr_gnd -remove_cells $physical $folder/vtx_tagger_$kit.pg.v.new
file rename -force $folder/vtx_tagger_$kit.v.new $folder/vtx_tagger_$kit.v
file rename -force $folder/vtx_tagger_$kit.pg.v.new $folder/vtx_tagger_$kit.pg.v
puts "Wrote $folder/vtx_tagger_$kit.v and $folder/vtx_tagger_$kit.pg.v"
