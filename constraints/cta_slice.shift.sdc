source /opt/signoff/sdc.tcl

# clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 32 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# shift mode, so scan_en stays high
set_case_analysis 1 [get_ports scan_en]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]
# the top carries the egress bus and the requests over the strips, and fans the station handshake out
set_load 40 [get_ports {eg_valid eg_data[*] eg_sb[*] bf_req_valid bf_req_port[*]}]
set_load 20 [get_ports {ct_ready ct_hungry[*]}]

set outside [at_mean_arrival clk]

# every port, with the scan chains
set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 2500 $inputs
set_input_delay {*}$outside -min 0 $inputs
# the landing data leave the station's FIFO registers in this mode too, and configuration and reset
# leave the top's registers, as in the functional mode
set_input_delay {*}$outside -min 20 [get_ports {ct_data[*] ct_sb[*]}]
set_input_delay {*}$outside -min 20 [get_ports {cfg_eg_speed[*] rst_n}]
set_output_delay {*}$outside -max 2500 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]
