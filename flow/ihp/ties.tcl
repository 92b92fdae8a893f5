# Reset ties on IHP SG13G2

# Every flop has a reset pin, and the floorplan gave each unused one a tie
# cell of its own. Share each tie among up to eight neighbouring pins, the
# kit's fanout limit, once global placement has put them near each other.
set block [ord::get_db_block]
set tie_cell sg13g2_tiehi
set tie_port L_HI
set max_fanout 8

# Bands ten rows high keep each group of eight within about 40 um
set band [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

# Collect the tie cells and the pins that they hold, with the pins' places
set ties {}
set loads {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tie_cell} {
    continue
  }
  lappend ties $inst
  foreach iterm [[[$inst findITerm $tie_port] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend loads [list [expr {[$box yMin] / $band}] [$box xMin] $iterm]
    }
  }
}

# Regroup the pins band by band, eight to a tie, and remove the ties left idle
set loads [lsort -integer -index 0 [lsort -integer -index 1 $loads]]
for {set start 0} {$start < [llength $loads]} {incr start $max_fanout} {
  set group [lrange $loads $start [expr {$start + $max_fanout - 1}]]
  set net [[lindex $group 0 2] getNet]
  foreach load [lrange $group 1 end] {
    set iterm [lindex $load 2]
    $iterm disconnect
    $iterm connect $net
  }
}
set removed 0
foreach inst $ties {
  set net [[$inst findITerm $tie_port] getNet]
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
  }
}
utl::info FLW 941 "Reset ties: [llength $loads] pins on [expr {[llength $ties] - $removed}] tie cells, $removed removed."
