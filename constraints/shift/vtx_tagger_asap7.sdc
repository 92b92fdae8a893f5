# Vertex tagger scan shift mode, ASAP7

# Set the kit's figures, in ps and fF. Both clocks shift at 100 MHz.
set core_period 10000.0
set apb_period 10000.0
set setup_uncertainty 28.0
set hold_uncertainty 8.0
set port_driver BUFx4_ASAP7_75t_R
set port_load 8.0

# Read the shared pieces from the folder above this one
set constraint_dir [file dirname [file dirname [file normalize [info script]]]]
source $constraint_dir/clocks.sdc

# Hold scan_en high for shift
set_case_analysis 1 [get_ports scan_en]

# Drive and load every port as the neighbouring block does
set_driving_cell -lib_cell $port_driver [all_inputs]
set_load $port_load [all_outputs]

# Count port delays from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_reference [at_mean_arrival clk]
set apb_reference [at_mean_arrival pclk]

source $constraint_dir/stream_ports.sdc
source $constraint_dir/apb_ports.sdc
source $constraint_dir/scan_ports.sdc
source $constraint_dir/resets.sdc
source $constraint_dir/apb_crossing.sdc
