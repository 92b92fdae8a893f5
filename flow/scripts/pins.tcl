# Pin placement

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Return the bits of a bus in index order, or a scalar port by itself
proc bus {block name} {
  set bits {}
  foreach bterm [$block getBTerms] {
    if {[regexp "^${name}\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
      lappend bits [list $index [$bterm getName]]
    }
  }
  if {$bits ne ""} {
    return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
  }
  if {[$block findBTerm $name] eq "NULL"} {
    utl::error FLW 911 "Port $name not found."
  }
  return [list $name]
}

# Return the track positions of a layer across the pin's edge
proc tracks {block layer edge} {
  set grid [$block findTrackGrid $layer]
  if {$edge in {north south}} {
    return [$grid getGridX]
  }
  return [$grid getGridY]
}

# Place a pin on the free track nearest to a position along its edge
proc place_on_edge {block layer edge name position} {
  global taken
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set best ""
  foreach track [tracks $block $layer $edge] {
    if {[info exists taken($edge,$track)]} {
      continue
    }
    if {$best eq "" || abs($track - $position) < abs($best - $position)} {
      set best $track
    }
  }
  set taken($edge,$best) $name
  switch $edge {
    north {set location [list $best [$die yMax]]}
    south {set location [list $best [$die yMin]]}
    east  {set location [list [$die xMax] $best]}
    west  {set location [list [$die xMin] $best]}
  }
  place_pin -pin_name $name -layer [$layer getName] -force_to_die_boundary \
    -location [lmap coordinate $location {expr {double($coordinate) / $dbu}}]
}

# Spread pins evenly along the core's span of an edge, in the order given
proc spread_on_edge {block layer edge names} {
  set core [$block getCoreArea]
  if {$edge in {north south}} {
    set low [$core xMin]
    set high [$core xMax]
  } else {
    set low [$core yMin]
    set high [$core yMax]
  }
  set step [expr {double($high - $low) / [llength $names]}]
  set index 0
  foreach name $names {
    place_on_edge $block $layer $edge $name [expr {$low + ($index + 0.5) * $step}]
    incr index
  }
}

global taken
set edge_layer(west) [$tech findLayer $::env(PIN_LAYER_EDGE_WE)]
set edge_layer(east) $edge_layer(west)
set edge_layer(north) [$tech findLayer $::env(PIN_LAYER_EDGE_NS)]
set edge_layer(south) $edge_layer(north)
array set taken {}

# Shower input on the west edge, record by record from the south end, each
# record's keep bits beside its data, so that lane r lies at one height from
# its shower pins to its tag pins
set shower_data [bus $block s_shower_tdata]
set shower_keep [bus $block s_shower_tkeep]
set west {}
for {set record 0} {$record < [llength $shower_data] / 64} {incr record} {
  lappend west {*}[lrange $shower_data [expr {64 * $record}] [expr {64 * $record + 63}]]
  lappend west {*}[lrange $shower_keep [expr {8 * $record}] [expr {8 * $record + 7}]]
}
lappend west s_shower_tlast s_shower_tvalid s_shower_tready
spread_on_edge $block $edge_layer(west) west $west

# Tag output and ready on the east edge, in the same record order
set tag_data [bus $block m_tag_data]
set tag_keep [bus $block m_tag_keep]
set east {}
for {set record 0} {$record < [llength $tag_keep]} {incr record} {
  lappend east {*}[lrange $tag_data [expr {48 * $record}] [expr {48 * $record + 47}]]
  lappend east [lindex $tag_keep $record]
}
lappend east m_tag_last {*}[bus $block m_tag_untagged] m_tag_valid m_tag_ready
spread_on_edge $block $edge_layer(east) east $east

# Vertex input, then APB, on the south edge from the west end
set vertex_data [bus $block s_vertex_tdata]
set vertex_keep [bus $block s_vertex_tkeep]
set south {}
for {set entry 0} {$entry < [llength $vertex_data] / 24} {incr entry} {
  lappend south {*}[lrange $vertex_data [expr {24 * $entry}] [expr {24 * $entry + 23}]]
  lappend south {*}[lrange $vertex_keep [expr {3 * $entry}] [expr {3 * $entry + 2}]]
}
lappend south s_vertex_tlast s_vertex_tvalid s_vertex_tready
lappend south pclk presetn {*}[bus $block paddr] psel penable pwrite
lappend south {*}[bus $block pwdata] {*}[bus $block prdata] pready pslverr
spread_on_edge $block $edge_layer(south) south $south

# Clock on the north edge, on the last track that leaves the pin inside the
# die at the east end
set north_tracks [tracks $block $edge_layer(north) north]
set half_width [expr {[$edge_layer(north) getWidth] / 2 + [$edge_layer(north) getSpacing]}]
foreach track $north_tracks {
  if {$track + $half_width <= [$die xMax]} {
    set clock_track $track
  }
}
place_on_edge $block $edge_layer(north) north clk $clock_track

# Core reset beside the clock, scan enable at the west end
place_on_edge $block $edge_layer(north) north rst_n [expr {$clock_track - 4 * [$edge_layer(north) getPitch]}]
place_on_edge $block $edge_layer(north) north scan_en [$core xMin]

# Each chain's ports above its stripe of the core, input over the stripe's
# west half and output over its east half, as the chains are stitched
set scan_inputs [bus $block scan_in]
set scan_outputs [bus $block scan_out]
set stripe [expr {double([$core dx]) / [llength $scan_inputs]}]
for {set chain 0} {$chain < [llength $scan_inputs]} {incr chain} {
  set centre [expr {[$core xMin] + ($chain + 0.5) * $stripe}]
  place_on_edge $block $edge_layer(north) north [lindex $scan_inputs $chain] [expr {$centre - $stripe / 4}]
  place_on_edge $block $edge_layer(north) north [lindex $scan_outputs $chain] [expr {$centre + $stripe / 4}]
}

# Every port must now be placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 912 "Port [$bterm getName] has no place on an edge."
  }
}
utl::info FLW 913 "Pins placed: [llength $west] west, [llength $south] south, [llength $east] east, [expr {3 + 2 * [llength $scan_inputs]}] north."
