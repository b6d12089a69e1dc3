# ASYNCHRONOUS RESETS
# rst_n and ring_rst_n are asynchronous to both clocks and reach only the clear pins of their reset synchronizers,
# so each is bounded to one core period there. The bound names those pins because the clear-to-output arc would
# otherwise carry it on to the output ports, whose delays are far longer than the bound.
set_max_delay 678 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}] \
  -to [get_pins *reset_sync.stage*/RESETN]
# An asynchronous reset has no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}] \
  -to [get_pins *reset_sync.stage*/RESETN]
