# New-session route of the released routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set ::clock_tree_built 1
remove_fillers
global_route -start_incremental

# Strip the nets of the scan flop whose scan-enable pin lost its access point
# in the first such route (trial H1-N), and every 2000th signal net
set touched {}
set inst NULL
foreach candidate [$block getInsts] {
  if {[string first $::env(VTX_ROUTE_CHECK_INST) [string map {\\ {}} [$candidate getName]]] == 0} {
    set inst $candidate
    break
  }
}
if {$inst eq "NULL"} {
  utl::error FLW 815 "No instance name starts with $::env(VTX_ROUTE_CHECK_INST)."
}
utl::info FLW 819 "Route check: nets of [$inst getName]."
foreach iterm [$inst getITerms] {
  set net [$iterm getNet]
  if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
    dict set touched [$net getName] 1
  }
}
set step 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
    continue
  }
  incr step
  if {$step % 2000 == 0} {
    dict set touched [$net getName] 1
  }
}
utl::info FLW 816 "Route check: [dict size $touched] nets stripped and routed again."

source $::env(FLOW_COMMON_DIR)/eco_route.tcl
if {$markers > 0} {
  utl::error FLW 817 "Route check: $markers markers after the new-session route."
}
utl::info FLW 818 "Route check: no marker after the new-session route."
