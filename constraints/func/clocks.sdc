# CORE CLOCK
create_clock -name clk -period 678.168 [get_ports clk]

# RING CLOCK
create_clock -name ring_clk -period 16276 [get_ports ring_clk]

# MARGINS
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
