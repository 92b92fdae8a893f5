# Scan flop swap

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_KIT_DIR)/scan_cells.tcl
load_design 1_synth.odb 1_synth.sdc

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable_net [[$block findBTerm scan_en] getNet]
set enable_pin [dict get $scan_pins enable]

# Replace every flop by its scan twin under the same name, on the synthesized
# database, so that the floorplan sizes the core from the scan netlist and
# reads the constraints onto the scan flops. The odb edit stands in for
# scan_replace, which crashes on ASAP7.
set swapped 0
foreach register [all_registers -edge_triggered -cells] {
  set inst [sta::sta_to_db_inst $register]
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master_name]} {
    utl::error FLW 901 "Flop $name is a $master_name, which has no scan twin."
  }
  set twin [$db findMaster [dict get $scan_twins $master_name]]

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm $enable_pin] connect $scan_enable_net
  incr swapped
}

utl::info FLW 902 "Scan swap: $swapped flops replaced by their scan twins."
if {$swapped == 0} {
  utl::error FLW 903 "Scan swap found no flops."
}

write_db $::env(RESULTS_DIR)/1_synth.odb
