# CORE AND RING CLOCKS
# clk and ring_clk come from unrelated sources. Every path between them ends on a synchronizer or on a register
# that a synchronized handshake loads from held data, so setup is bounded to one core period and hold has no relation.
set_max_delay 678 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# Ring to core, bounded for the same reason as core to ring.
set_max_delay 678 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# No hold relation between unrelated clocks.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# No hold relation between unrelated clocks.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
