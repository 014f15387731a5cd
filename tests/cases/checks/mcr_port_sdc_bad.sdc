# core clock with a source latency, which the written port delays count a second time
create_clock -name core_clk -period 714 [get_ports core_clk]
set_clock_latency -source 50 [get_clocks core_clk]
set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_case_analysis 0 [get_ports scan_en]

source /opt/signoff/sdc.tcl

# roadmap read port
set read_inputs [get_ports {m_axi_arready m_axi_rdata[*] m_axi_rresp[*] m_axi_rlast m_axi_rvalid}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 290 $read_inputs
set_input_delay {*}$outside -min 0 $read_inputs
