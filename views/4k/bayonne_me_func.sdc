# Generated from constraints/func.sdc on the final layout by make views, and committed by make views-update. Do not edit.
# Units are ps and fF, as in the ASAP7 libraries.

# TEST PORTS
# functional mode, scan shift off
set_case_analysis 0 [get_ports scan_en]
# functional mode, reset synchronizers in use
set_case_analysis 0 [get_ports test_mode]

# CLOCKS
# The 1.2 GHz grade of the block. Port budgets and the setup uncertainty stay
# as absolute figures.
create_clock -name clk_core -period 833 [get_ports clk_core]
create_clock -name fwd_clk -period 1250 [get_ports fwd_clk]
create_clock -name hclk -period 2500 [get_ports hclk]

set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 37.5 [get_clocks fwd_clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [all_clocks]

set_propagated_clock [all_clocks]

# VARIATION
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so they take 10% both ways.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
# typical-only SRAM views, late side
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# LINK
# The lane budget counts from the fwd_clk pin, so no reference pin is taken.
set_input_delay -clock fwd_clk -max 900 [get_ports {link_lane0[*] link_lane1[*]}]
set_input_delay -clock fwd_clk -min 300 [get_ports {link_lane0[*] link_lane1[*]}]

# AXI4 MASTER
# clk_core budgets count from u_axi_master.g_buffer[13].word[37]$_DFF_P_/CLK, the register nearest the mean clk_core arrival (260.6 ps at SS)
set_input_delay -clock clk_core -reference_pin [get_pins {u_axi_master.g_buffer[13].word[37]$_DFF_P_/CLK}] -max 450 [get_ports {axi_awready axi_wready axi_bid[*] axi_bresp[*] axi_bvalid axi_arready axi_rid[*] axi_rdata[*] axi_rresp[*] axi_rlast axi_rvalid}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_axi_master.g_buffer[13].word[37]$_DFF_P_/CLK}] -min 0 [get_ports {axi_awready axi_wready axi_bid[*] axi_bresp[*] axi_bvalid axi_arready axi_rid[*] axi_rdata[*] axi_rresp[*] axi_rlast axi_rvalid}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_axi_master.g_buffer[13].word[37]$_DFF_P_/CLK}] -max 450 [get_ports {axi_awid[*] axi_awaddr[*] axi_awlen[*] axi_awqos[*] axi_awvalid axi_wdata[*] axi_wstrb[*] axi_wlast axi_wvalid axi_bready axi_arid[*] axi_araddr[*] axi_arlen[*] axi_arqos[*] axi_arvalid axi_rready}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_axi_master.g_buffer[13].word[37]$_DFF_P_/CLK}] -min 0 [get_ports {axi_awid[*] axi_awaddr[*] axi_awlen[*] axi_awqos[*] axi_awvalid axi_wdata[*] axi_wstrb[*] axi_wlast axi_wvalid axi_bready axi_arid[*] axi_araddr[*] axi_arlen[*] axi_arqos[*] axi_arvalid axi_rready}]

# RESULTS
set_input_delay -clock clk_core -reference_pin [get_pins {u_axi_master.g_buffer[13].word[37]$_DFF_P_/CLK}] -max 400 [get_ports res_ready]
set_input_delay -clock clk_core -reference_pin [get_pins {u_axi_master.g_buffer[13].word[37]$_DFF_P_/CLK}] -min 0 [get_ports res_ready]
set_output_delay -clock clk_core -reference_pin [get_pins {u_axi_master.g_buffer[13].word[37]$_DFF_P_/CLK}] -max 400 [get_ports {res_valid res_data[*]}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_axi_master.g_buffer[13].word[37]$_DFF_P_/CLK}] -min 0 [get_ports {res_valid res_data[*]}]

# AHB-LITE SLAVE AND INTERRUPT
# hclk budgets count from u_cfg_handshake.held[55]$_DFFE_PP_/CLK, the register nearest the mean hclk arrival (187.5 ps at SS)
set_input_delay -clock hclk -reference_pin [get_pins {u_cfg_handshake.held[55]$_DFFE_PP_/CLK}] -max 1250 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set_input_delay -clock hclk -reference_pin [get_pins {u_cfg_handshake.held[55]$_DFFE_PP_/CLK}] -min 0 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set_output_delay -clock hclk -reference_pin [get_pins {u_cfg_handshake.held[55]$_DFFE_PP_/CLK}] -max 1250 [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_output_delay -clock hclk -reference_pin [get_pins {u_cfg_handshake.held[55]$_DFFE_PP_/CLK}] -min 0 [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_output_delay -clock hclk -reference_pin [get_pins {u_cfg_handshake.held[55]$_DFFE_PP_/CLK}] -max 1000 [get_ports irq]
set_output_delay -clock hclk -reference_pin [get_pins {u_cfg_handshake.held[55]$_DFFE_PP_/CLK}] -min 0 [get_ports irq]

# SCAN PORTS
# Chain 0 holds the fwd_clk flops, chain 1 the hclk flops, chains 2 to 7 the
# clk_core flops, so each scan port is timed against its chain's clock.
# fwd_clk budgets count from u_link_capture.lane0_q[9]$_DFF_P_/CLK, the register nearest the mean fwd_clk arrival (136.6 ps at SS)
set_input_delay -clock fwd_clk -reference_pin [get_pins {u_link_capture.lane0_q[9]$_DFF_P_/CLK}] -max 500 [get_ports {scan_in[0]}]
set_input_delay -clock fwd_clk -reference_pin [get_pins {u_link_capture.lane0_q[9]$_DFF_P_/CLK}] -min 0 [get_ports {scan_in[0]}]
set_output_delay -clock fwd_clk -reference_pin [get_pins {u_link_capture.lane0_q[9]$_DFF_P_/CLK}] -max 500 [get_ports {scan_out[0]}]
set_output_delay -clock fwd_clk -reference_pin [get_pins {u_link_capture.lane0_q[9]$_DFF_P_/CLK}] -min 0 [get_ports {scan_out[0]}]
set_input_delay -clock hclk -reference_pin [get_pins {u_cfg_handshake.held[55]$_DFFE_PP_/CLK}] -max 1000 [get_ports {scan_in[1]}]
set_input_delay -clock hclk -reference_pin [get_pins {u_cfg_handshake.held[55]$_DFFE_PP_/CLK}] -min 0 [get_ports {scan_in[1]}]
set_output_delay -clock hclk -reference_pin [get_pins {u_cfg_handshake.held[55]$_DFFE_PP_/CLK}] -max 1000 [get_ports {scan_out[1]}]
set_output_delay -clock hclk -reference_pin [get_pins {u_cfg_handshake.held[55]$_DFFE_PP_/CLK}] -min 0 [get_ports {scan_out[1]}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_axi_master.g_buffer[13].word[37]$_DFF_P_/CLK}] -max 400 [get_ports {scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay -clock clk_core -reference_pin [get_pins {u_axi_master.g_buffer[13].word[37]$_DFF_P_/CLK}] -min 0 [get_ports {scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_axi_master.g_buffer[13].word[37]$_DFF_P_/CLK}] -max 400 [get_ports {scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay -clock clk_core -reference_pin [get_pins {u_axi_master.g_buffer[13].word[37]$_DFF_P_/CLK}] -min 0 [get_ports {scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

# RESETS
# core_rst_n and axi_aresetn are asynchronous and enter through reset_sync, bounded by the clk_core period
set_max_delay 833 -ignore_clock_latency -from [get_ports {core_rst_n axi_aresetn}]
# no hold or removal check on these asynchronous pins
set_false_path -hold -from [get_ports {core_rst_n axi_aresetn}]
# fwd_rst_n is asynchronous and enters through reset_sync, bounded by the fwd_clk period
set_max_delay 1250 -ignore_clock_latency -from [get_ports fwd_rst_n]
# no hold or removal check on this asynchronous pin
set_false_path -hold -from [get_ports fwd_rst_n]
# hrst_n is asynchronous and enters through reset_sync, bounded by the hclk period
set_max_delay 2500 -ignore_clock_latency -from [get_ports hrst_n]
# no hold or removal check on this asynchronous pin
set_false_path -hold -from [get_ports hrst_n]

# CROSSINGS
# The three clocks are asynchronous, and every crossing ends in a synchronizer,
# a Gray pointer or data held behind a handshake. Each is bounded by the
# shorter of its two periods, so that the bits of a Gray pointer settle
# within one step of the launching clock, and has no hold check. Every
# crossing has clk_core on one side: fwd_clk and hclk share no path.
# fwd_clk and hclk into clk_core, bounded by the clk_core period
set_max_delay 833 -ignore_clock_latency -from [get_clocks {fwd_clk hclk}] -to [get_clocks clk_core]
# asynchronous into clk_core, no hold check
set_false_path -hold -from [get_clocks {fwd_clk hclk}] -to [get_clocks clk_core]
# clk_core into fwd_clk and hclk, bounded by the clk_core period
set_max_delay 833 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks {fwd_clk hclk}]
# asynchronous into fwd_clk, no hold check
set_false_path -hold -from [get_clocks {clk_core hclk}] -to [get_clocks fwd_clk]
# asynchronous into hclk, no hold check
set_false_path -hold -from [get_clocks {clk_core fwd_clk}] -to [get_clocks hclk]
