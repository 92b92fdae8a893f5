# V1 keep-outs beside the cells' own cuts

# The deck wants 23 nm corner to corner between two V1 cuts on neighbouring
# M2 tracks (V1.S.2), and the router knows only the technology LEF's 18 nm.
# Run H1 had one such pair on the whole die, a router cut on a pin of an
# ICGx8DC cell beside the cell's own internal cut. Router cuts on V1 stand
# only on M1 pins, so block the places on the signal pins of the cells named
# by VTX_V1_KEEPOUT_CELLS where a cut would stand diagonally that close to one
# of the cell's own V1 cuts. Blocking them on every cell with internal cuts
# (65,281 blockages, most on the scan flops) left 2,495 markers after
# iteration 3, against 57 without. v1_release.tcl removes the blockages after
# detailed routing.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set v1 [$tech findLayer V1]
set m1 [$tech findLayer M1]
set m2 [$tech findLayer M2]
set nm [expr {[$block getDbUnitsPerMicron] / 1000.0}]
set corner [expr {23 * $nm}]

# M2 tracks, whose spacing varies within a row (36 and 45 nm)
set tracks [[$block findTrackGrid $m2] getGridY]

# Own V1 cuts and M1 signal pin shapes of a master, in its frame
proc master_shapes {master v1 m1} {
  set cuts {}
  set pins {}
  foreach obs [$master getObstructions] {
    if {[$obs getTechLayer] eq $v1} {
      lappend cuts [list [$obs xMin] [$obs yMin] [$obs xMax] [$obs yMax]]
    }
  }
  foreach mterm [$master getMTerms] {
    set signal [expr {[$mterm getSigType] ni {POWER GROUND}}]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        if {[$box getTechLayer] eq $v1} {
          lappend cuts $rect
        } elseif {$signal && [$box getTechLayer] eq $m1} {
          lappend pins $rect
        }
      }
    }
  }
  return [list $cuts $pins]
}

# Place a master's rectangle in the layout
proc place_rect {rect inst} {
  lassign $rect x0 y0 x1 y1
  set master [$inst getMaster]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  if {$orient in {MX R180}} {
    lassign [list [expr {[$master getHeight] - $y1}] [expr {[$master getHeight] - $y0}]] y0 y1
  }
  if {$orient in {MY R180}} {
    lassign [list [expr {[$master getWidth] - $x1}] [expr {[$master getWidth] - $x0}]] x0 x1
  }
  return [list [expr {[$box xMin] + $x0}] [expr {[$box yMin] + $y0}] [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

set shapes_of {}
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $shapes_of $name]} {
    dict set shapes_of $name [master_shapes $master $v1 $m1]
  }
  lassign [dict get $shapes_of $name] cuts pins
  if {![string match $::env(VTX_V1_KEEPOUT_CELLS) $name] || [llength $cuts] == 0 || [llength $pins] == 0} {
    continue
  }
  set placed_pins {}
  foreach pin $pins {
    lappend placed_pins [place_rect $pin $inst]
  }
  foreach cut $cuts {
    lassign [place_rect $cut $inst] x0 y0 x1 y1
    set size [expr {$y1 - $y0}]
    set centre [expr {($y0 + $y1) / 2.0}]

    # Tracks whose cuts would sit diagonally closer than the rule
    set first [lsearch -sorted -integer -bisect $tracks [expr {int(floor($centre - $size - $corner))}]]
    for {set k [expr {max($first, 0)}]} {$k < [llength $tracks]} {incr k} {
      set track [lindex $tracks $k]
      if {$track > $centre + $size + $corner} {
        break
      }
      set gap [expr {abs($track - $centre) - $size}]
      if {$gap < 0 || $gap >= $corner} {
        continue
      }
      set reach [expr {int(floor(sqrt($corner * $corner - $gap * $gap)))}]
      if {$reach <= 0 || $reach >= $size} {
        continue
      }

      # Every cut that leaves a gap of less than reach beside this one covers
      # the strip between reach and the cut's own width
      set low [expr {int($track - $size / 2)}]
      set high [expr {int($track + $size / 2)}]
      foreach strip [list [list [expr {$x1 + $reach}] $low [expr {$x1 + $size}] $high] \
                          [list [expr {$x0 - $size}] $low [expr {$x0 - $reach}] $high]] {
        set reachable 0
        foreach pin $placed_pins {
          if {[overlaps [list [expr {[lindex $strip 0] - $size}] $low [expr {[lindex $strip 2] + $size}] $high] $pin]} {
            set reachable 1
            break
          }
        }
        if {$reachable} {
          odb::dbObstruction_create $block $v1 {*}$strip
          incr count
        }
      }
    }
  }
}
utl::info FLW 940 "V1 keep-outs: $count beside the cells' own cuts."
