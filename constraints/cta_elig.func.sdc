source /opt/signoff/sdc.tcl

# clock
set period 1066.666
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 32 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan shift is off in functional mode
set_case_analysis 0 [get_ports scan_en]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set outside [at_mean_arrival clk]
set registered [expr {$period - 300}]

# descriptors from the input stations
set descriptors [get_ports {desc_valid[*] desc_port[*] desc_iport[*] desc_len[*]}]
set_input_delay {*}$outside -max $registered $descriptors
set_input_delay {*}$outside -min 0 $descriptors

# decisions to the ingress pipelines
set decisions [get_ports {dec_valid[*] dec_data[*]}]
set_output_delay {*}$outside -max 580 $decisions
set_output_delay {*}$outside -min 0 $decisions

# decision notices and release notices
set notices [get_ports {dn_valid[*] dn_port[*] dn_ct[*] dn_len[*]}]
set_output_delay {*}$outside -max $registered $notices
set_output_delay {*}$outside -min 0 $notices
set releases [get_ports {rel_arrive_valid[*] rel_arrive_port[*] rel_leave_valid[*] rel_leave_port[*] rel_leave_ct[*]}]
set_input_delay {*}$outside -max $registered $releases
set_input_delay {*}$outside -min 0 $releases

# buffer state, configuration, reset and scan; the top's registers drive buffer state, configuration and
# reset straight, and change no earlier than their fast clock-to-output
set control [get_ports {bst_queued[*] bst_occupancy[*] cfg_ct_enable cfg_threshold[*] cfg_ig_speed[*] cfg_eg_speed[*] rst_n}]
set_input_delay {*}$outside -max $registered $control
set_input_delay {*}$outside -min 20 $control
set scan [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max $registered $scan
set_input_delay {*}$outside -min 0 $scan
set_output_delay {*}$outside -max $registered [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
