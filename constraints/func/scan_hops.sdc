# Scan chain hops between clk and pclk

# Collect the scan data pins of each clock's registers
set scan_capture(clk) [get_pins -quiet -of_objects [all_registers -clock clk -cells] -filter "name == $scan_data_pin"]
set scan_capture(pclk) [get_pins -quiet -of_objects [all_registers -clock pclk -cells] -filter "name == $scan_data_pin"]

foreach {launch capture} {clk pclk pclk clk} {
  if {![llength $scan_capture($capture)]} continue
  if {![llength [find_timing_paths -from [get_clocks $launch] -to $scan_capture($capture)]]} continue
  # A chain changes clock through a lockup latch, and only shift uses that
  # hop. Shift times it with both clocks on one waveform, while here the clocks
  # are unrelated, so bound the hop by one core period and leave hold to shift.
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks $launch] -to $scan_capture($capture)
  # Leave the hop's hold to the shift constraints, as above
  set_false_path -hold -from [get_clocks $launch] -to $scan_capture($capture)
}
