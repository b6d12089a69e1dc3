# CORE CHAINS AND STREAMS
set core_inputs [get_ports {eq_valid eq_data* dec_ready tb_in_valid tb_in_data* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core_arrival -max 2000 $core_inputs
set_input_delay {*}$core_arrival -min 0 $core_inputs

set core_outputs [get_ports {eq_ready dec_valid dec_llr* dec_desc* dec_last dec_pass_done tb_out_valid tb_out_data* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_arrival -max 2000 $core_outputs
set_output_delay {*}$core_arrival -min 0 $core_outputs

# RING CHAIN AND RING
set ring_inputs [get_ports {ring_in_valid ring_in_data* scan_in[7]}]
set_input_delay {*}$ring_arrival -max 2000 $ring_inputs
set_input_delay {*}$ring_arrival -min 0 $ring_inputs

set ring_outputs [get_ports {ring_out_valid ring_out_data* scan_out[7]}]
set_output_delay {*}$ring_arrival -max 2000 $ring_outputs
set_output_delay {*}$ring_arrival -min 0 $ring_outputs

# SCAN ENABLE
# scan_en selects shift or capture at the scan flops and opens the clock gates in both domains, so it has the
# tester budget against each clock.
set_input_delay {*}$core_arrival -max 2000 [get_ports scan_en]
set_input_delay {*}$core_arrival -min 0 [get_ports scan_en]
set_input_delay {*}$ring_arrival -max 2000 -add_delay [get_ports scan_en]
set_input_delay {*}$ring_arrival -min 0 -add_delay [get_ports scan_en]
