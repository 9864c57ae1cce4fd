# Scan shift mode: both clocks at 10 ns, scan on

# Clocks
create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name ctrl_clk -period 10000 [get_ports ctrl_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# Scan shift is on, so every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses the reset synchronizers, so the reset pins drive the registers directly.
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM views are typical only, so they get twice the cells' derate.
set sram_cells [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64 */fakeregfile_128x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ctrl [at_mean_arrival ctrl_clk]

# Core clock ports
set core_in [get_ports {req_valid req_data[*] vrd_ready lin_valid lin_hdr[*] lin_data[*] lin_tx_up rsp_credit rsp_rx_up scan_in[*]}]
set core_out [get_ports {req_ready vrd_valid vrd_data[*] lin_credit lin_rx_up rsp_valid rsp_hdr[*] rsp_data[*] rsp_tx_up scan_out[*]}]
set_input_delay {*}$core -max 2000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 2000 $core_out
set_output_delay {*}$core -min 0 $core_out

# Control clock ports
set axi_in [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_out [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_input_delay {*}$ctrl -max 2000 $axi_in
set_input_delay {*}$ctrl -min 0 $axi_in
set_output_delay {*}$ctrl -max 2000 $axi_out
set_output_delay {*}$ctrl -min 0 $axi_out

# Resets
# Both resets stay asynchronous at the pin; behind the test mode bypass they reach every register
# of their domain, so the path is bounded to half the shift period instead of timed against a clock.
set reset_in [get_ports {core_rst_n ctrl_rst_n}]
set_max_delay -ignore_clock_latency -from $reset_in 5000
# The tester holds the reset still through the shift, so there is no hold check to keep.
set_false_path -hold -from $reset_in
