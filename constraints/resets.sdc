# Reset ports

# Find the first flops of the two reset synchronizers
set core_reset_first [get_pins {u_core_reset_sync?stage1*/D}]
set apb_reset_first [get_pins {u_apb_reset_sync?stage1*/D}]

# Start each reset at its clock's edge, so that the timer counts its paths as
# clocked. The bounds below replace the setup check and drop the hold check,
# so the value is no budget.
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_input_delay 0.0 -clock pclk [get_ports presetn]

# rst_n is asynchronous and reaches only its two-flop synchronizer on clk.
# Bound the wire to the first flop by one clk period, which the synchronizer
# allows for settling.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n] -to $core_reset_first
# The synchronizer resolves any timing of rst_n, so it has no hold check
set_false_path -hold -from [get_ports rst_n] -to $core_reset_first

# presetn is asynchronous and reaches only its two-flop synchronizer on pclk.
# Bound the wire to the first flop by one pclk period.
set_max_delay $apb_period -ignore_clock_latency -from [get_ports presetn] -to $apb_reset_first
# The synchronizer resolves any timing of presetn, so it has no hold check
set_false_path -hold -from [get_ports presetn] -to $apb_reset_first
