// the input port register hangs behind six clock buffers, the other registers take the clock directly
module port_skew_bad(clk, data_in, data_out);
  input clk;
  input data_in;
  output data_out;
  wire [5:0] late;
  wire captured;
  wire middle;
  wire last;
  BUFx2_ASAP7_75t_L u_late_0 (.A(clk), .Y(late[0]));
  BUFx2_ASAP7_75t_L u_late_1 (.A(late[0]), .Y(late[1]));
  BUFx2_ASAP7_75t_L u_late_2 (.A(late[1]), .Y(late[2]));
  BUFx2_ASAP7_75t_L u_late_3 (.A(late[2]), .Y(late[3]));
  BUFx2_ASAP7_75t_L u_late_4 (.A(late[3]), .Y(late[4]));
  BUFx2_ASAP7_75t_L u_late_5 (.A(late[4]), .Y(late[5]));
  DFFHQNx1_ASAP7_75t_L u_input (.CLK(late[5]), .D(data_in), .QN(captured));
  DFFHQNx1_ASAP7_75t_L u_middle (.CLK(clk), .D(captured), .QN(middle));
  DFFHQNx1_ASAP7_75t_L u_last (.CLK(clk), .D(middle), .QN(last));
  DFFHQNx1_ASAP7_75t_L u_output (.CLK(clk), .D(last), .QN(data_out));
endmodule
