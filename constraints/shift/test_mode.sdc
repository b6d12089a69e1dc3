# test_mode is high for the whole test session and bypasses both reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
# The tester holds the core reset released while it shifts, because with test_mode high the pin drives the reset net directly.
set_case_analysis 1 [get_ports rst_n]
# The tester holds the ring reset released while it shifts, for the same reason as the core reset.
set_case_analysis 1 [get_ports ring_rst_n]
