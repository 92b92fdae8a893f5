# Abstract of the final layout

set kit $::env(VIEWS_KIT)
set abstract $::env(VIEWS_DIR)/vtx_tagger_$kit.lef
set supply_layer $::env(VTX_TOP_SUPPLY_LAYER)

read_db $::env(VIEWS_SOURCE)/6_final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# Write the abstract, with each layer that the block uses blocked over its whole area
write_abstract_lef -bloat_occupied_layers $abstract.new

set failures 0
proc verdict {ok message} {
  global failures
  if {$ok} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

proc some {names} {
  if {[llength $names] == 0} {
    return ""
  }
  return " ([join [lrange $names 0 3] {, }][expr {[llength $names] > 4 ? ", ..." : ""}])"
}

# Drop one supply shape from the abstract where BAD_INPUT asks for it, to
# show that the check below fails
set file [open $abstract.new]
set text [read $file]
close $file
if {[info exists ::env(BAD_INPUT)] && $::env(BAD_INPUT) eq "strap"} {
  regsub {(PIN VDD\n.*?LAYER \S+ ;\n)\s*RECT [^\n]*\n} $text {\1} text
  puts "note: BAD_INPUT=strap dropped one VDD shape from the abstract"
}

# Read the macro, its pins and its blocked layers back from the abstract
proc to_dbu {values} {
  global dbu
  lmap value $values {expr {round($value * $dbu)}}
}
regexp -line {^MACRO (\S+)$} $text -> macro
regexp -line {^\s*SIZE (\S+) BY (\S+) ;$} $text -> width height
set pin ""
set in_obstruction 0
set obstructed {}
array set pin_shapes {}
array set pin_use {}
array set pin_direction {}
foreach line [split $text "\n"] {
  if {[regexp {^\s*PIN (\S+)} $line -> pin]} {
    set pin_shapes($pin) {}
  } elseif {$pin ne "" && [regexp {^\s*END (\S+)} $line -> name] && $name eq $pin} {
    set pin ""
  } elseif {$pin ne "" && [regexp {^\s*DIRECTION (\S+) ;} $line -> direction]} {
    set pin_direction($pin) $direction
  } elseif {$pin ne "" && [regexp {^\s*USE (\S+) ;} $line -> use]} {
    set pin_use($pin) $use
  } elseif {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {[regexp {^\s*LAYER (\S+) ;} $line -> layer]} {
    if {$in_obstruction} {
      lappend obstructed $layer
    }
  } elseif {$pin ne "" && [regexp {^\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> x0 y0 x1 y1]} {
    lappend pin_shapes($pin) [list $layer {*}[to_dbu [list $x0 $y0 $x1 $y1]]]
  }
}
if {![info exists macro] || ![info exists width]} {
  puts "Error: $abstract.new has no macro or no size"
  exit 1
}

# Outline
verdict [expr {$macro eq [$block getName]}] "macro $macro"
verdict [expr {[to_dbu [list $width $height]] eq [list [$die dx] [$die dy]]}] "size $width by $height um, as the die"

# Each signal pin as in the layout, on the die edge, on the layer of its edge
set edge_layer(west) $::env(PIN_LAYER_EDGE_WE)
set edge_layer(east) $::env(PIN_LAYER_EDGE_WE)
set edge_layer(south) $::env(PIN_LAYER_EDGE_NS)
set edge_layer(north) $::env(PIN_LAYER_EDGE_NS)
set signals 0
set wrong {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signals
  set layout {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layout [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {![info exists pin_shapes($name)] || [lsort $pin_shapes($name)] ne [lsort $layout]} {
    lappend wrong "$name differs from the layout"
    continue
  }
  if {$pin_direction($name) ne [$bterm getIoType]} {
    lappend wrong "$name is $pin_direction($name) in the abstract"
  }
  foreach shape $pin_shapes($name) {
    lassign $shape layer x0 y0 x1 y1
    set edges {}
    if {$x0 == [$die xMin]} { lappend edges west }
    if {$x1 == [$die xMax]} { lappend edges east }
    if {$y0 == [$die yMin]} { lappend edges south }
    if {$y1 == [$die yMax]} { lappend edges north }
    if {[llength $edges] != 1 || $layer ne $edge_layer([lindex $edges 0])} {
      lappend wrong "$name on $layer at the edges '$edges'"
    }
  }
}
set extra {}
foreach name [array names pin_shapes] {
  if {[$block findBTerm $name] eq "NULL"} {
    lappend extra $name
  }
}
verdict [expr {[llength $wrong] == 0}] "$signals signal pins as in the layout, each on its edge and that edge's layer[some $wrong]"
verdict [expr {[llength $extra] == 0}] "no pin that the layout lacks[some $extra]"

# Supply pins: every strap of the top supply layer, and nothing else
foreach net_name {VDD VSS} use {POWER GROUND} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq $supply_layer} {
        lappend straps [list $supply_layer [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
  set shapes [expr {[info exists pin_shapes($net_name)] ? $pin_shapes($net_name) : {}}]
  set same [expr {[llength $straps] > 0 && [lsort -unique $shapes] eq [lsort -unique $straps]}]
  set use_ok [expr {[info exists pin_use($net_name)] && $pin_use($net_name) eq $use}]
  verdict [expr {$same && $use_ok}] \
    "$net_name pin of [llength $shapes] shapes, the grid's [llength [lsort -unique $straps]] $supply_layer shapes"
}

# Layers above the top supply layer stay free for the chip
set above {}
set seen_supply 0
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} {
    continue
  }
  if {$seen_supply && [lsearch -exact $obstructed [$layer getName]] >= 0} {
    lappend above [$layer getName]
  }
  if {[$layer getName] eq $supply_layer} {
    set seen_supply 1
  }
}
verdict [expr {$seen_supply && [lsearch -exact $obstructed $supply_layer] >= 0 && [llength $above] == 0}] \
  "blocked up to $supply_layer, free above[some $above]"

if {$failures > 0} {
  puts "Error: the abstract disagrees with the layout in $failures items, so it is not written"
  file delete $abstract.new
  exit 1
}

# Put the generator's line at the top
set output [open $abstract.new w]
puts $output "# Generated file, do not edit: vtx_tagger abstract, built by make views (flow/views.mk,\n# flow/scripts/views_abstract.tcl) with write_abstract_lef of OpenROAD [ord::openroad_version] from 6_final.odb"
puts -nonewline $output $text
close $output
file rename -force $abstract.new $abstract
puts "Wrote $abstract"
