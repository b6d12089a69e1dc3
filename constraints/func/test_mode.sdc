# scan_en is low in functional operation, so every scan flop takes its functional input.
set_case_analysis 0 [get_ports scan_en]
# test_mode is low in functional operation, which selects the synchronized resets over the reset pins.
set_case_analysis 0 [get_ports test_mode]
