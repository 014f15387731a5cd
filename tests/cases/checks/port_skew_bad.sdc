create_clock -name core_clk -period 714 [get_ports clk]
set_input_delay 100 -clock core_clk [get_ports data_in]
set_output_delay 100 -clock core_clk [get_ports data_out]
