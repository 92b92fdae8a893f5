# Vertex tagger functional mode, IHP SG13G2

# Set the kit's figures, in ns and pF
set core_period 5.0761
set apb_period 20.0
set setup_uncertainty 0.150
set hold_uncertainty 0.050
set port_driver sg13g2_buf_4
set port_load 0.030
set shift_period 40.0
set scan_data_pin SCD

# Read the shared pieces from the folder above this one
set constraint_dir [file dirname [file dirname [file normalize [info script]]]]
source $constraint_dir/clocks.sdc

# Leave scan_en free where the flow sets VTX_SCAN_EN_FREE to 1, so that no
# shift path is hidden from its repair
if {![info exists ::env(VTX_SCAN_EN_FREE)] || $::env(VTX_SCAN_EN_FREE) ne "1"} {
  # Hold scan_en low, as in functional operation
  set_case_analysis 0 [get_ports scan_en]
} else {
  # scan_en changes only between shift and capture, while the tester waits at
  # least a shift cycle. Bound it by one shift period, so that its paths into
  # pclk registers are not timed as core paths.
  set_max_delay $shift_period -ignore_clock_latency -from [get_ports scan_en]
  # Drop its hold check for the same reason
  set_false_path -hold -from [get_ports scan_en]
}

# Drive and load every port as the neighbouring block does. The timing
# views are written with VTX_NO_DRIVING_CELL set to 1, because
# write_timing_model would count the clock port's driver into every arc.
if {![info exists ::env(VTX_NO_DRIVING_CELL)] || $::env(VTX_NO_DRIVING_CELL) ne "1"} {
  set_driving_cell -lib_cell $port_driver [all_inputs]
}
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
source $constraint_dir/func/scan_hops.sdc
