# THROUGH-BUS
set bus_inputs [get_ports {tb_in_valid tb_in_data*}]
set_input_delay {*}$core_arrival -max 373 $bus_inputs
set_input_delay {*}$core_arrival -min 0 $bus_inputs

set bus_outputs [get_ports {tb_out_valid tb_out_data*}]
set_output_delay {*}$core_arrival -max 373 $bus_outputs
set_output_delay {*}$core_arrival -min 0 $bus_outputs
