# Vertex tagger scan shift mode, IHP SG13G2

# Set the kit's figures, in ns and pF. Both clocks shift at 25 MHz.
set core_period 40.0
set apb_period 40.0
set setup_uncertainty 0.150
set hold_uncertainty 0.050
set port_driver sg13g2_buf_4
set port_load 0.030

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
