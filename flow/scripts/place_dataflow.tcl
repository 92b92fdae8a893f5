# Data-flow placement of the match array registers

source $::env(FLOW_KIT_DIR)/scan_cells.tcl

set block [ord::get_db_block]
set units [[$block getDb] getDbuPerMicron]
set row [lindex [$block getRows] 0]
set row_height [[$row getSite] getHeight]
set grid [dict create units $units row_height $row_height site_width [[$row getSite] getWidth] \
  row_origin [lindex [$row getOrigin] 1]]
set scan_data [dict get $scan_pins data]
set scan_enable [dict get $scan_pins enable]

# Return the centre of an instance in database units
proc cell_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Return the mean of a list of points
proc mean_point {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    lassign $point x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $points]
  list [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# Return the signal input pins of an instance
proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# Return the signal output nets of an instance
proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# Return the logic cells that a net drives, passing through buffers and
# inverters. Registers are left out, because a register reached here is a
# scan chain neighbour.
proc logic_loads {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential]} {
          continue
        }
        if {[llength [signal_inputs $inst]] == 1} {
          lappend next {*}[output_nets $inst]
        } else {
          lappend loads $inst
        }
      }
    }
    set nets $next
  }
  return $loads
}

# Return the combinational cells behind a net, back to the registers
proc fanin_cone {net} {
  set cone {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$inst getMaster] isSequential] || [dict exists $cone $inst]} {
          continue
        }
        dict set cone $inst 1
        foreach input [signal_inputs $inst] {
          lappend next [$input getNet]
        }
      }
    }
    set nets $next
  }
  dict keys $cone
}

# Return the tie cells that hold pins of a register and nothing else
proc register_ties {inst} {
  set ties {}
  foreach iterm [signal_inputs $inst] {
    set net [$iterm getNet]
    if {[llength [$net getITerms]] != 2} {
      continue
    }
    foreach other [$net getITerms] {
      set driver [$other getInst]
      if {[$other isOutputSignal] && [llength [signal_inputs $driver]] == 0} {
        lappend ties $driver
      }
    }
  }
  return $ties
}

# Move a cell so that its centre lands on a point of the row grid, and
# return the distance in microns
proc move_cell {inst x y grid} {
  dict with grid {}
  lassign [cell_centre $inst] old_x old_y
  set box [$inst getBBox]
  set left [expr {$x - [$box getDX] / 2}]
  set bottom [expr {$y - $row_height / 2}]
  set left [expr {round(double($left) / $site_width) * $site_width}]
  set bottom [expr {$row_origin + round(double($bottom - $row_origin) / $row_height) * $row_height}]
  $inst setLocation $left $bottom
  lassign [cell_centre $inst] new_x new_y
  expr {(abs($new_x - $old_x) + abs($new_y - $old_y)) / double($units)}
}

# Find the z0 and t0 copies, one group of registers (flops and their clock
# gate) for each copy of each lane
set copies {}
foreach inst [$block getInsts] {
  if {[regexp {^(.*\.g_copy\\?\[[0-9]+\\?\]\.u_copy)\.} [$inst getName] -> copy] && [[$inst getMaster] isSequential]} {
    dict lappend copies $copy $inst
  }
}
if {[dict size $copies] == 0} {
  utl::error FLW 991 "Data-flow placement: no z0 or t0 copy register found."
}

# Follow every copy into the vertex rows' compare logic, up to the match
# registers, which are the flops whose data pin the logic reaches
set match_registers {}
set nets [lmap inst [concat {*}[dict values $copies]] {
  set iterm [$inst findITerm [dict get $scan_pins output]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    continue
  }
  $iterm getNet
}]
set visited {}
while {[llength $nets] > 0} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential]} {
        set pin [[$iterm getMTerm] getName]
        if {[$master findMTerm $scan_data] ne "NULL" && $pin ne $scan_data && $pin ne $scan_enable} {
          dict set match_registers $inst $iterm
        }
        continue
      }
      if {[dict exists $visited $inst]} {
        continue
      }
      dict set visited $inst 1
      lappend next {*}[output_nets $inst]
    }
  }
  set nets $next
}
if {[dict size $match_registers] == 0} {
  utl::error FLW 992 "Data-flow placement: no match register found behind the z0 and t0 copies."
}
utl::info FLW 993 "Data-flow placement: [dict size $copies] z0 and t0 copies of [llength [concat {*}[dict values $copies]]] registers, [dict size $visited] compare cells, [dict size $match_registers] match registers."

# Move each copy to the centre of the compare logic that it drives. Its
# registers form a block there, ordered by where each one's own loads are,
# so that the legalizer keeps them together.
set copy_moves {}
set tie_moves 0
dict for {copy members} $copies {
  set all_loads {}
  set entries {}
  foreach inst $members {
    set iterm [$inst findITerm [dict get $scan_pins output]]
    set own {}
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      set own [lmap load [logic_loads [$iterm getNet]] {cell_centre $load}]
    }
    lappend all_loads {*}$own
    lappend entries [list $inst $own]
  }
  if {[llength $all_loads] == 0} {
    utl::warn FLW 994 "Data-flow placement: $copy drives no compare logic, left in place."
    continue
  }
  lassign [mean_point $all_loads] centre_x centre_y

  # Order the registers by the centre of their own loads, top to bottom and
  # then west to east. The clock gate has no loads here, so it takes the
  # middle.
  set ordered {}
  foreach entry $entries {
    lassign $entry inst own
    if {[llength $own] > 0} {
      lassign [mean_point $own] x y
    } else {
      set x $centre_x
      set y $centre_y
    }
    lappend ordered [list $inst $x $y]
  }
  set ordered [lsort -integer -decreasing -index 2 $ordered]

  # Stack the block in about as many rows as its width in rows
  set widths [lmap entry $ordered {[[lindex $entry 0] getBBox] getDX}]
  set mean_width [expr {[tcl::mathop::+ {*}$widths] / double([llength $widths])}]
  set rows [expr {max(1, round(sqrt([llength $ordered] * $mean_width / $row_height)))}]
  set columns [expr {int(ceil([llength $ordered] / double($rows)))}]
  set width [expr {$columns * $mean_width}]
  set height [expr {$rows * $row_height}]
  for {set row_index 0} {$row_index < $rows} {incr row_index} {
    set members_of_row [lsort -integer -increasing -index 1 [lrange $ordered [expr {$row_index * $columns}] [expr {($row_index + 1) * $columns - 1}]]]
    set y [expr {round($centre_y + $height / 2 - ($row_index + 0.5) * $row_height)}]
    set column 0
    foreach entry $members_of_row {
      set inst [lindex $entry 0]
      set x [expr {round($centre_x - $width / 2 + ($column + 0.5) * $mean_width)}]
      lappend copy_moves [move_cell $inst $x $y $grid]
      foreach tie [register_ties $inst] {
        move_cell $tie {*}[cell_centre $inst] $grid
        incr tie_moves
      }
      incr column
    }
  }
}

# Move each match register beside the centre of the compare logic that
# drives its data pin
set match_moves {}
dict for {inst iterm} $match_registers {
  set cone [fanin_cone [$iterm getNet]]
  if {[llength $cone] == 0} {
    continue
  }
  lappend match_moves [move_cell $inst {*}[mean_point [lmap cell $cone {cell_centre $cell}]] $grid]
  foreach tie [register_ties $inst] {
    move_cell $tie {*}[cell_centre $inst] $grid
    incr tie_moves
  }
}

# Report the moves for the legalizer to finish
foreach {kind moves} [list "copy registers" $copy_moves "match registers" $match_moves] {
  if {[llength $moves] == 0} {
    continue
  }
  utl::info FLW 995 [format "Data-flow placement: %d %s moved by %.0f um on average, at most %.0f um." \
    [llength $moves] $kind [expr {[tcl::mathop::+ {*}$moves] / [llength $moves]}] [tcl::mathfunc::max {*}$moves]]
}
utl::info FLW 996 "Data-flow placement: $tie_moves tie cells moved with their registers."
