# Scan ports

# Time scan_en on clk
set scan_enable [get_ports scan_en]
set_input_delay {*}$core_reference -max [expr {0.50 * $core_period}] $scan_enable
set_input_delay {*}$core_reference -min 0.0 $scan_enable

# Time each chain port on the clock of the register at its end of the chain,
# since a chain may begin or end on either clock. Ports of unstitched chains
# reach no register and stay on clk.
foreach port [get_ports {scan_in* scan_out*}] {
  if {[get_property $port direction] eq "input"} {
    set ends [get_fanout -from $port -endpoints_only -flat]
  } else {
    set ends [get_fanin -to $port -startpoints_only -flat]
  }
  set ends [get_pins -quiet $ends -filter "is_port == 0"]
  set clock clk
  foreach pin [get_pins -quiet -of_objects [get_cells -quiet -of_objects $ends] -filter "is_register_clock == 1"] {
    set clock [get_name [lindex [get_property $pin clocks] 0]]
  }
  if {$clock eq "pclk"} {
    set reference $apb_reference
    set period $apb_period
  } else {
    set reference $core_reference
    set period $core_period
  }
  if {[get_property $port direction] eq "input"} {
    set_input_delay {*}$reference -max [expr {0.50 * $period}] $port
    set_input_delay {*}$reference -min 0.0 $port
  } else {
    set_output_delay {*}$reference -max [expr {0.40 * $period}] $port
    set_output_delay {*}$reference -min 0.0 $port
  }
}
