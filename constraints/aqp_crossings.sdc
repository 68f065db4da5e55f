# Clock domain crossings and asynchronous resets

# Ring to core
# Ring registers cross as held data behind a toggle that aqp_sync takes in, so one core period bounds the data.
set_max_delay 841.7 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# The synchroniser decides the capture cycle, so there is no hold relation between the clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Core to ring
# Status snapshots cross as held data behind a request that aqp_sync takes in, bounded like the ring data.
set_max_delay 841.7 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The synchroniser decides the capture cycle, so there is no hold relation between the clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]

# Resets
# Each reset is anchored to its own clock at zero, so that the bound below has a start point.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock ring_clk [get_ports ring_rst_n]
# rst_n is asynchronous and enters through aqp_sync, so only its wire to the first stage is bounded.
set_max_delay 841.7 -ignore_clock_latency -from [get_ports rst_n]
# An asynchronous input has no hold relation to clk.
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n is asynchronous and enters through aqp_sync, so only its wire to the first stage is bounded.
set_max_delay 841.7 -ignore_clock_latency -from [get_ports ring_rst_n]
# An asynchronous input has no hold relation to ring_clk.
set_false_path -hold -from [get_ports ring_rst_n]
