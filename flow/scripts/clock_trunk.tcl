# Clock trunk

# Set the clock wires' RC to the trunk's layer, because the platform's figure
# stands for a thin lower layer and overstates the tree's wire delay
set_wire_rc -clock -layer $::env(VTX_CLOCK_LAYER)

# Find the centre of the core clock's loads
set block [ord::get_db_block]
set clock_port [$block findBTerm $::env(VTX_CORE_CLOCK)]
set clock_net [$clock_port getNet]
set sum_x 0
set sum_y 0
set loads 0
foreach iterm [$clock_net getITerms] {
  if {[$iterm getIoType] ne "INPUT"} {
    continue
  }
  set box [[$iterm getInst] getBBox]
  set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
  set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  incr loads
}
set units [$block getDbUnitsPerMicron]
set centre_x [expr {$sum_x / $loads / $units}]
set centre_y [expr {$sum_y / $loads / $units}]

# Find the clock pin at the northeast corner
set pin_box [$clock_port getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $units}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $units}]

# Place the trunk's buffers from the centre back to the pin, one every
# VTX_TRUNK_STEP microns. Each insertion takes the loads of the port's net, so
# the buffer nearest the pin comes last and drives the rest.
set length [expr {abs($centre_x - $pin_x) + abs($centre_y - $pin_y)}]
set stages [expr {max(2, int(ceil($length / $::env(VTX_TRUNK_STEP))) + 1)}]
for {set stage [expr {$stages - 1}]} {$stage >= 0} {incr stage -1} {
  set fraction [expr {double($stage) / ($stages - 1)}]
  set x [expr {$pin_x + $fraction * ($centre_x - $pin_x)}]
  set y [expr {$pin_y + $fraction * ($centre_y - $pin_y)}]
  insert_buffer -buffer_cell $::env(VTX_TRUNK_BUFFER) -net [$clock_net getName] -location [list $x $y] \
    -buffer_name clock_trunk_$stage -net_name clock_trunk_net_$stage
}
utl::info FLW 941 [format "Clock trunk: %d buffers over %.1f um from the pin (%.1f, %.1f) to the centre of %d loads (%.1f, %.1f)." \
  $stages $length $pin_x $pin_y $loads $centre_x $centre_y]
