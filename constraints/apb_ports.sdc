# APB ports on pclk

# Address, control and write data
set apb_inputs [get_ports {paddr* psel penable pwrite pwdata*}]
set_input_delay {*}$apb_reference -max [expr {0.40 * $apb_period}] $apb_inputs
set_input_delay {*}$apb_reference -min 0.0 $apb_inputs

# Read data and response
set apb_outputs [get_ports {prdata* pready pslverr}]
set_output_delay {*}$apb_reference -max [expr {0.40 * $apb_period}] $apb_outputs
set_output_delay {*}$apb_reference -min 0.0 $apb_outputs
