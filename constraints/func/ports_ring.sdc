# CONFIGURATION RING
set ring_inputs [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring_arrival -max 8000 $ring_inputs
set_input_delay {*}$ring_arrival -min 0 $ring_inputs

set ring_outputs [get_ports {ring_out_valid ring_out_data*}]
set_output_delay {*}$ring_arrival -max 8000 $ring_outputs
set_output_delay {*}$ring_arrival -min 0 $ring_outputs
