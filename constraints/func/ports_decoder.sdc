# DECODER STREAM
# dec_ready pops the output skid buffer directly, so its budget covers the pin to the skid enables.
set_input_delay {*}$core_arrival -max 271 [get_ports dec_ready]
set_input_delay {*}$core_arrival -min 0 [get_ports dec_ready]

set decoder_outputs [get_ports {dec_valid dec_llr* dec_desc* dec_last dec_pass_done}]
set_output_delay {*}$core_arrival -max 271 $decoder_outputs
set_output_delay {*}$core_arrival -min 0 $decoder_outputs
