# scan shift mode, times in ps and capacitances in fF

# clocks
# The tester drives all three clock ports at 200 MHz from one source, so the domains are timed together and
# the lockup latches between them are checked.
create_clock -name core_clk -period 5000 [get_ports core_clk]
create_clock -name lite_clk -period 5000 [get_ports lite_clk]
create_clock -name pix_clk -period 5000 [get_ports pix_clk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# shift with the resets held inactive
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports {core_rst_n pix_rst_n lite_rst_n}]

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

# scan chains
# A chain may start or end in any of the three domains, so the scan ports are timed against each clock.
# A scan input's hold is then met against the earliest of the three, by hold buffers on its path to the
# chain's first flop.
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set first_clock 1
foreach clock {core_clk pix_clk lite_clk} {
  set outside [at_mean_arrival $clock]
  set add [expr {$first_clock ? {} : {-add_delay}}]
  set_input_delay {*}$outside -max 1000 {*}$add $scan_inputs
  set_input_delay {*}$outside -min 0 -add_delay $scan_inputs
  set_output_delay {*}$outside -max 1000 {*}$add $scan_outputs
  set_output_delay {*}$outside -min 0 -add_delay $scan_outputs
  set first_clock 0
}

# pixel to core crossing
# Under shift the scan enable selects SI, so the D inputs of the flops that take the pixel FIFO's words,
# its write pointer and its overrun level into the core domain capture nothing, and their hold from the
# pixel clock is not a path of this mode. The cell's view has no condition on the scan enable for that
# check, so it is removed here. The SI inputs of the same flops keep their hold check.
set crossing_inputs [get_pins {u_pixel_input.u_fifo.rd_data*/D u_pixel_input.u_fifo.u_wr_gray_sync.first*/D u_pixel_input.u_overrun_sync.first*/D}]
set_false_path -hold -from [get_clocks pix_clk] -to $crossing_inputs

# functional ports, held to the same tester budget
set pixel_inputs [get_ports {s_pix_tdata[*] s_pix_tuser[*] s_pix_tlast s_pix_tvalid}]
set outside [at_mean_arrival pix_clk]
set_input_delay {*}$outside -max 1000 $pixel_inputs
set_input_delay {*}$outside -min 0 $pixel_inputs

set lite_inputs [get_ports {s_axil_awaddr[*] s_axil_awprot[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arprot[*] s_axil_arvalid s_axil_rready}]
set lite_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set outside [at_mean_arrival lite_clk]
set_input_delay {*}$outside -max 1000 $lite_inputs
set_input_delay {*}$outside -min 0 $lite_inputs
set_output_delay {*}$outside -max 1000 $lite_outputs
set_output_delay {*}$outside -min 0 $lite_outputs

set core_inputs [get_ports {m_axi_arready m_axi_rdata[*] m_axi_rresp[*] m_axi_rlast m_axi_rvalid m_ovl_tready s_req_valid s_req_x[*] s_req_y[*] s_req_first}]
set core_outputs [get_ports {m_axi_araddr[*] m_axi_arlen[*] m_axi_arsize[*] m_axi_arburst[*] m_axi_arvalid m_axi_rready m_ovl_tdata[*] m_ovl_tlast m_ovl_tvalid s_req_ready}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 1000 $core_inputs
set_input_delay {*}$outside -min 0 $core_inputs
set_output_delay {*}$outside -max 1000 $core_outputs
set_output_delay {*}$outside -min 0 $core_outputs
