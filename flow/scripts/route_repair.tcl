# Repair of the markers that detailed routing leaves against the power grid
#
# Sourced after detailed routing (POST_DETAIL_ROUTE_TCL). For each marker
# between a signal and a supply net, this removes the grid's vias whose shape
# on the marker's layer touches the marker, and routes again. The removed vias
# are listed in the log (FLW 961). On ASAP7 the markers are M3 spacing between
# the grid's M2-M7 via stacks and scan flops' SE pins under the straps, but
# removing the stacks' M2-M3 and M3-M4 vias there doubled them in run F3 (29
# to 58, with no wire changed by the second route), so the flow uses this on
# IHP only.

# Markers of a detailed-route report: {type {nets} layer xl yl xh yh}
proc vtx_read_markers {file} {
  if {![file exists $file]} {
    utl::error FLW 960 "Detailed-route report $file is missing."
  }
  set stream [open $file]
  set text [read $stream]
  close $stream
  set markers {}
  set pattern {violation type: ([^\n]*)\n\s*srcs:([^\n]*)\n\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)}
  foreach {all type srcs xl yl xh yh layer} [regexp -all -inline $pattern $text] {
    set nets {}
    foreach {src name} [regexp -all -inline {net:(\S+)} $srcs] {
      lappend nets $name
    }
    lappend markers [list $type $nets $layer $xl $yl $xh $yh]
  }
  set count [regexp -all {violation type:} $text]
  if {$count != [llength $markers]} {
    utl::error FLW 962 "Read [llength $markers] of $count markers in $file."
  }
  return $markers
}

# Bottom and top routing layers of a via shape
proc vtx_via_layers {sbox} {
  set via [$sbox getTechVia]
  if {$via eq "NULL"} {
    set via [$sbox getBlockVia]
  }
  return [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
}

# Remove the supply vias next to the markers; returns how many went
proc vtx_remove_grid_vias {markers} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round(0.05 * $dbu)}]
  set removed 0
  foreach marker $markers {
    lassign $marker type nets layer xl yl xh yh
    set xl [expr {round($xl * $dbu) - $margin}]
    set yl [expr {round($yl * $dbu) - $margin}]
    set xh [expr {round($xh * $dbu) + $margin}]
    set yh [expr {round($yh * $dbu) + $margin}]
    foreach name $nets {
      set net [$block findNet $name]
      if {$net eq "NULL" || ![$net isSpecial]} {
        continue
      }
      set found 0
      foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
          if {![$sbox isVia] || $layer ni [vtx_via_layers $sbox]} {
            continue
          }
          if {[$sbox xMax] < $xl || [$sbox xMin] > $xh || [$sbox yMax] < $yl || [$sbox yMin] > $yh} {
            continue
          }
          utl::info FLW 961 [format "Removing %s via %s-%s at (%.3f, %.3f) beside a %s marker on %s." \
            $name {*}[vtx_via_layers $sbox] [expr {([$sbox xMin] + [$sbox xMax]) / 2.0 / $dbu}] \
            [expr {([$sbox yMin] + [$sbox yMax]) / 2.0 / $dbu}] $type $layer]
          odb::dbSBox_destroy $sbox
          incr removed
          incr found
        }
      }
      if {$found == 0} {
        utl::warn FLW 963 "No $name grid via beside the $type marker on $layer at ([expr {$xl + $margin}], [expr {$yl + $margin}]) dbu."
      }
    }
  }
  return $removed
}

set report $::env(REPORTS_DIR)/5_route_drc.rpt
for {set round 1} {$round <= 3} {incr round} {
  set markers [vtx_read_markers $report]
  utl::info FLW 964 "Detailed routing round $round starts with [llength $markers] markers."
  if {[llength $markers] == 0} {
    break
  }
  set removed [vtx_remove_grid_vias $markers]
  utl::info FLW 965 "Round $round removed $removed grid vias."
  if {$removed == 0} {
    break
  }
  detailed_route {*}$::all_args
}
set markers [vtx_read_markers $report]
utl::info FLW 966 "Detailed routing ends with [llength $markers] markers."
