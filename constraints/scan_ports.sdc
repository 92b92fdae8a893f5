# Scan ports on clk

# Enable and chain inputs
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_reference -max [expr {0.50 * $core_period}] $scan_inputs
set_input_delay {*}$core_reference -min 0.0 $scan_inputs

# Chain outputs
set scan_outputs [get_ports scan_out*]
set_output_delay {*}$core_reference -max [expr {0.40 * $core_period}] $scan_outputs
set_output_delay {*}$core_reference -min 0.0 $scan_outputs
