# completion interface, west edge
set completion_inputs [get_ports {cmp_valid cmp_data[*]}]
set_input_delay {*}$clk_arrival -max 3.9 $completion_inputs
set_input_delay {*}$clk_arrival -min 0.0 $completion_inputs
set_output_delay {*}$clk_arrival -max 3.9 [get_ports cmp_ready]
set_output_delay {*}$clk_arrival -min 0.0 [get_ports cmp_ready]

# dispatch interface, east edge
set dispatch_outputs [get_ports {dsp_valid dsp_data[*]}]
set_input_delay {*}$clk_arrival -max 4.35 [get_ports dsp_ready]
set_input_delay {*}$clk_arrival -min 0.0 [get_ports dsp_ready]
set_output_delay {*}$clk_arrival -max 4.35 $dispatch_outputs
set_output_delay {*}$clk_arrival -min 0.0 $dispatch_outputs

# test interface, south edge
# the scan pins are idle in functional use and scan_en at 0 keeps scan_in
# from every register, so only scan_out, which follows the last register of
# each chain, carries a path; both get the dispatch port's half period
set_input_delay {*}$clk_arrival -max 4.35 [get_ports scan_in[*]]
set_input_delay {*}$clk_arrival -min 0.0 [get_ports scan_in[*]]
set_output_delay {*}$clk_arrival -max 4.35 [get_ports scan_out[*]]
set_output_delay {*}$clk_arrival -min 0.0 [get_ports scan_out[*]]
