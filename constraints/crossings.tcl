# Ring to core: the configuration toggle, the status request and the ring
# reset end on synchronizers, and the shadow is held while they settle.
# Bound every such path to one core period.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# no hold relation between the asynchronous clocks
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Core to ring: the status acknowledge ends on a synchronizer and the status
# snapshot is held behind it. Bound every such path to one core period.
set_max_delay 12.5 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# no hold relation between the asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# The port resets are asserted asynchronously and released through the reset
# synchronizers (in scan_mode they bypass them). Bound them like a crossing.
set_max_delay 12.5 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# an asynchronous reset has no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
