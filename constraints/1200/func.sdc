# Functional mode of the 1.2 GHz grade: both clocks at speed, scan off

# Clocks
create_clock -name core_clk -period 833 [get_ports core_clk]
create_clock -name ctrl_clk -period 1666 -waveform {0 833} [get_ports ctrl_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Mode
# Scan shift is off in this mode, so the scan enable and test mode are held low.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off, so the reset synchronizers are in the path.
set_case_analysis 0 [get_ports test_mode]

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

# Request
set req_in [get_ports {req_valid req_data[*]}]
set_input_delay {*}$core -max 292 $req_in
set_input_delay {*}$core -min 0 $req_in
set_output_delay {*}$core -max 292 [get_ports req_ready]
set_output_delay {*}$core -min 0 [get_ports req_ready]

# Verdict
set vrd_out [get_ports {vrd_valid vrd_data[*]}]
set_output_delay {*}$core -max 334 $vrd_out
set_output_delay {*}$core -min 0 $vrd_out
set_input_delay {*}$core -max 334 [get_ports vrd_ready]
set_input_delay {*}$core -min 0 [get_ports vrd_ready]

# Line data
set lin_in [get_ports {lin_valid lin_hdr[*] lin_data[*] lin_tx_up}]
set lin_out [get_ports {lin_credit lin_rx_up}]
set_input_delay {*}$core -max 334 $lin_in
set_input_delay {*}$core -min 0 $lin_in
set_output_delay {*}$core -max 334 $lin_out
set_output_delay {*}$core -min 0 $lin_out

# Response
set rsp_out [get_ports {rsp_valid rsp_hdr[*] rsp_data[*] rsp_tx_up}]
set rsp_in [get_ports {rsp_credit rsp_rx_up}]
set_output_delay {*}$core -max 350 $rsp_out
set_output_delay {*}$core -min 0 $rsp_out
set_input_delay {*}$core -max 350 $rsp_in
set_input_delay {*}$core -min 0 $rsp_in

# Control (AXI4-Lite)
set axi_in [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_out [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_input_delay {*}$ctrl -max 753 $axi_in
set_input_delay {*}$ctrl -min 0 $axi_in
set_output_delay {*}$ctrl -max 753 $axi_out
set_output_delay {*}$ctrl -min 0 $axi_out

# Scan data
# The chain ends are idle in this mode but still reach flops and a port, so they are timed
# against the core clock at half its period rather than cut by an exception.
set scan_data_in [get_ports {scan_in[*]}]
set scan_data_out [get_ports {scan_out[*]}]
set_input_delay {*}$core -max 417 $scan_data_in
set_input_delay {*}$core -min 0 $scan_data_in
set_output_delay {*}$core -max 417 $scan_data_out
set_output_delay {*}$core -min 0 $scan_data_out

# Resets
# Both resets are asynchronous at the pin and enter only the first stage of their synchronizer,
# so the path is bounded to half a core cycle instead of timed against a clock.
set reset_in [get_ports {core_rst_n ctrl_rst_n}]
set_max_delay -ignore_clock_latency -from $reset_in 417
# The synchronizer samples the reset at any phase, so there is no hold check to keep.
set_false_path -hold -from $reset_in
