source /opt/signoff/sdc.tcl

set clk_period 1066.666
set hclk_period 2000.0

# core clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 32 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# fabric clock
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 32 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# scan_en is held low in functional mode, so the scan muxes pass functional data only
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register files have a typical view only, so their arcs take 10% instead of 5%.
# They are seen only where the partitions are read as netlists (flat timing).
set register_files [get_lib_cells -quiet {*/fakeregfile_128x64 */fakeregfile_64x64}]
if {[llength $register_files]} {
  set_timing_derate -early 0.90 -cell_delay $register_files
  set_timing_derate -late 1.10 -cell_delay $register_files
}

set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# ingress cells and descriptors
set ingress_in [get_ports {ig*_cell_valid ig*_cell_data[*] ig*_cell_sb[*] ig*_desc_valid ig*_desc[*]}]
set_input_delay {*}$core -max 427 $ingress_in
set_input_delay {*}$core -min 0 $ingress_in

# decisions and ingress cell credits
set ingress_out [get_ports {ig*_cell_credit ig*_dec_valid ig*_dec[*]}]
set_output_delay {*}$core -max 480 $ingress_out
set_output_delay {*}$core -min 0 $ingress_out

# egress cells and credits
set egress_in [get_ports {eg*_credit}]
set_input_delay {*}$core -max 480 $egress_in
set_input_delay {*}$core -min 0 $egress_in
set egress_out [get_ports {eg*_cell_valid eg*_cell_data[*] eg*_cell_sb[*]}]
set_output_delay {*}$core -max 480 $egress_out
set_output_delay {*}$core -min 0 $egress_out

# buffer returns, requests and state
set buffer_in [get_ports {bf*_rd_valid bf*_rd_data[*] bf*_rd_sb[*] bf_state[*]}]
set_input_delay {*}$core -max 587 $buffer_in
set_input_delay {*}$core -min 0 $buffer_in
set buffer_out [get_ports {bf*_req_valid bf*_req_addr[*]}]
set_output_delay {*}$core -max 587 $buffer_out
set_output_delay {*}$core -min 0 $buffer_out

# scan ports in functional mode
# chains 0 to 23 hold clk registers, chain 24 the hclk registers of the AHB-Lite slave
set core_chains {}
for {set chain 0} {$chain < 24} {incr chain} {
  lappend core_chains $chain
}
set scan_in [get_ports [concat scan_en [lmap chain $core_chains {string cat "scan_in\[$chain\]"}]]]
set_input_delay {*}$core -max 427 $scan_in
set_input_delay {*}$core -min 0 $scan_in
set scan_out [get_ports [lmap chain $core_chains {string cat "scan_out\[$chain\]"}]]
set_output_delay {*}$core -max 480 $scan_out
set_output_delay {*}$core -min 0 $scan_out
set_input_delay {*}$fabric -max 1000 [get_ports {scan_in[24]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[24]}]
set_output_delay {*}$fabric -max 1000 [get_ports {scan_out[24]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[24]}]

# AHB-Lite
set fabric_in [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
set_input_delay {*}$fabric -max 1000 $fabric_in
set_input_delay {*}$fabric -min 0 $fabric_in
set fabric_out [get_ports {hrdata[*] hreadyout hresp}]
set_output_delay {*}$fabric -max 1000 $fabric_out
set_output_delay {*}$fabric -min 0 $fabric_out


# register crossing
# The AHB-Lite slave holds the register index, direction and data from before it raises the request until the
# acknowledge returns, and the request reaches clk through two synchronizer stages. These paths only need to
# settle within one core period, whatever the phase of the two clocks.
set fabric_held [get_cells {u_ahb_slave.request$* u_ahb_slave.request_index* u_ahb_slave.request_write* u_ahb_slave.request_data*}]
# bound on the request and the held registers into clk
set_max_delay $clk_period -ignore_clock_latency -from $fabric_held -to [get_clocks clk]
# the held registers do not change near a clk edge that samples them, so hold is not checked
set_false_path -hold -from $fabric_held -to [get_clocks clk]

# The acknowledge returns through two synchronizer stages in hclk, and the read data, loaded on the edge that
# raises it, is taken only after them.
set core_held [get_cells {u_register_file.acknowledge* u_register_file.read_data*}]
# bound on the acknowledge and the read data into hclk
set_max_delay $clk_period -ignore_clock_latency -from $core_held -to [get_clocks hclk]
# the read data is still when hclk samples it, so hold is not checked
set_false_path -hold -from $core_held -to [get_clocks hclk]

# resets
# rst_n and hresetn are asserted asynchronously and released through the reset synchronizers of both clocks,
# so they are bounded rather than timed against either clock.
set async_resets [get_ports {rst_n hresetn}]
# bound on the reset assertion
set_max_delay $clk_period -ignore_clock_latency -from $async_resets
# the synchronizers absorb a release near the clock edge, so removal is not checked
set_false_path -hold -from $async_resets
