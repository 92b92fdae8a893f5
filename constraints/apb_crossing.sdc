# APB handshake between pclk and clk

# Find the first flops of the request, acknowledge and core reset synchronizers
set request_first [get_pins {u_config?u_req_sync?stage1*/D}]
set acknowledge_first [get_pins {u_apb_bridge?u_ack_sync?stage1*/D}]
set core_reset_seen_first [get_pins {u_apb_bridge?u_core_reset_sync?stage1*/D}]

# Find the registers that hold the access and the read data while they cross
set held_access [get_cells {u_apb_bridge?req_addr* u_apb_bridge?req_write* u_apb_bridge?req_wdata*}]
set held_read_data [get_cells {u_config?rdata*}]

# The request level enters clk through a two-flop synchronizer. Bound it by one
# clk period, so that it settles before the second flop samples.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to $request_first
# The synchronizer takes the request at any phase of clk, so it has no hold check
set_false_path -hold -from [get_clocks pclk] -to $request_first

# The acknowledge level enters pclk through a two-flop synchronizer. Bound it
# by one pclk period, as for the request.
set_max_delay $apb_period -ignore_clock_latency -from [get_clocks clk] -to $acknowledge_first
# The synchronizer takes the acknowledge at any phase of pclk
set_false_path -hold -from [get_clocks clk] -to $acknowledge_first

# The bridge sees the synchronized core reset through its own two flops on
# pclk. Bound the wire by one pclk period, as for the acknowledge.
set_max_delay $apb_period -ignore_clock_latency -from [get_clocks clk] -to $core_reset_seen_first
# The synchronizer takes the reset at any phase of pclk
set_false_path -hold -from [get_clocks clk] -to $core_reset_seen_first

# Address, write flag and write data load on the pclk edge that raises the
# request, and stay unchanged until the acknowledge returns. The first
# synchronizer flop takes the request at the first clk edge after that pclk
# edge at the earliest, the second flop one edge later, and the strobe loads a
# register on the edge after that. Two clk periods therefore bound them, which
# the read multiplexer of the path-length table and counters needs on IHP.
set_max_delay [expr {2.0 * $core_period}] -ignore_clock_latency -from $held_access -to [get_clocks clk]
# The core samples the held access only once the request has crossed, so it has no hold check
set_false_path -hold -from $held_access -to [get_clocks clk]

# Read data loads on the clk edge that raises the acknowledge, and stays
# unchanged until the next read strobe. The bridge samples it two pclk edges
# after the acknowledge reaches its first flop at the earliest, so one pclk
# period bounds it with a period to spare.
set_max_delay $apb_period -ignore_clock_latency -from $held_read_data -to [get_clocks pclk]
# The bridge samples the read data only once the acknowledge has crossed
set_false_path -hold -from $held_read_data -to [get_clocks pclk]
