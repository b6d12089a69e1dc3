# EQUALIZER STREAM
set equalizer_inputs [get_ports {eq_valid eq_data*}]
set_input_delay {*}$core_arrival -max 305 $equalizer_inputs
set_input_delay {*}$core_arrival -min 0 $equalizer_inputs

set_output_delay {*}$core_arrival -max 305 [get_ports eq_ready]
set_output_delay {*}$core_arrival -min 0 [get_ports eq_ready]
