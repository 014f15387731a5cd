# functional mode, times in ps and capacitances in fF

# core clock
create_clock -name core_clk -period 714 [get_ports core_clk]

# lite_clk is core_clk divided by two outside the block, its rising edges on every other core_clk rising edge.
# Declared as a second clock from the same origin, so lite to core paths are timed as synchronous.
create_clock -name lite_clk -period 1428 -waveform {0 714} [get_ports lite_clk]

# pixel clock, recovered from the detector link and asynchronous to the core
create_clock -name pix_clk -period 5710 [get_ports pix_clk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# lite_clk against core_clk
# The two clocks reach their pins through separate chip trees, and the block must tolerate 30 ps of skew
# between the pins either way. The skew is added to the uncertainty of every path between them, so that
# each corner times the whole window.
set_clock_uncertainty -setup 50 -from [get_clocks lite_clk] -to [get_clocks core_clk]
set_clock_uncertainty -setup 50 -from [get_clocks core_clk] -to [get_clocks lite_clk]
set_clock_uncertainty -hold 38 -from [get_clocks lite_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold 38 -from [get_clocks core_clk] -to [get_clocks lite_clk]

# scan enable is 0 in this mode; shift is timed in its own mode
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the SRAM has a typical view only, so it takes twice the cells' derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# pixel stream
set pixel_inputs [get_ports {s_pix_tdata[*] s_pix_tuser[*] s_pix_tlast s_pix_tvalid}]
set outside [at_mean_arrival pix_clk]
set_input_delay {*}$outside -max 2600 $pixel_inputs
set_input_delay {*}$outside -min 0 $pixel_inputs

# register port
set lite_inputs [get_ports {s_axil_awaddr[*] s_axil_awprot[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arprot[*] s_axil_arvalid s_axil_rready}]
set lite_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set outside [at_mean_arrival lite_clk]
set_input_delay {*}$outside -max 720 $lite_inputs
set_input_delay {*}$outside -min 0 $lite_inputs
set_output_delay {*}$outside -max 720 $lite_outputs
set_output_delay {*}$outside -min 0 $lite_outputs

# roadmap read port
set read_inputs [get_ports {m_axi_arready m_axi_rdata[*] m_axi_rresp[*] m_axi_rlast m_axi_rvalid}]
set read_outputs [get_ports {m_axi_araddr[*] m_axi_arlen[*] m_axi_arsize[*] m_axi_arburst[*] m_axi_arvalid m_axi_rready}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 290 $read_inputs
set_input_delay {*}$outside -min 0 $read_inputs
set_output_delay {*}$outside -max 290 $read_outputs
set_output_delay {*}$outside -min 0 $read_outputs

# overlay stream and tile requests
set display_inputs [get_ports {m_ovl_tready s_req_valid s_req_x[*] s_req_y[*] s_req_first}]
set display_outputs [get_ports {m_ovl_tdata[*] m_ovl_tlast m_ovl_tvalid s_req_ready}]
set_input_delay {*}$outside -max 320 $display_inputs
set_input_delay {*}$outside -min 0 $display_inputs
set_output_delay {*}$outside -max 320 $display_outputs
set_output_delay {*}$outside -min 0 $display_outputs

# resets
# Each reset port asserts asynchronously and is released through two-flop synchronizers in every domain that it
# clears, so it has no clock. The wire to the synchronizers is bounded to one core period instead, and the
# removal check is left to the synchronizers.
set reset_inputs [get_ports {core_rst_n pix_rst_n lite_rst_n}]
set_max_delay 714 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs

# pixel to core crossings
# The FIFO pointers cross in Gray code and the resets through two-flop synchronizers, so only the wire skew
# between bits matters. It is bounded to one core period, and hold has no meaning across the two clocks.
set_max_delay 714 -ignore_clock_latency -from [get_clocks pix_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks pix_clk] -to [get_clocks core_clk]
set_max_delay 714 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks pix_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks pix_clk]

# scan ports
# Scan data has no function while scan_en is 0, and the specification budgets these ports in shift only, so
# they get no port delay here. Like the resets, they keep a bound of one core period on their wires, with no
# hold check, so that no stitched path is left untimed.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_max_delay 714 -ignore_clock_latency -from $scan_inputs
set_false_path -hold -from $scan_inputs
set_max_delay 714 -ignore_clock_latency -to $scan_outputs
set_false_path -hold -to $scan_outputs
