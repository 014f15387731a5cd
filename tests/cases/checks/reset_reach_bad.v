// a core reset whose synchronizer output enables a register that the reset keeps
module mcr(core_clk, core_rst_n, data_in, enable_in, kept_out, cleared_out);
  input core_clk;
  input core_rst_n;
  input data_in;
  input enable_in;
  output kept_out;
  output cleared_out;
  wire one;
  wire stage_n;
  wire running;
  wire take;
  wire hold;
  wire kept;
  wire kept_n;
  wire kept_next;
  wire cleared_next;
  TIEHIx1_ASAP7_75t_L tie (.H(one));
  DFFASRHQNx1_ASAP7_75t_L \u_core_reset.stage_n[0]  (.QN(stage_n), .CLK(core_clk), .D(one), .RESETN(core_rst_n), .SETN(one));
  INVx1_ASAP7_75t_L running_inv (.A(stage_n), .Y(running));
  AND2x2_ASAP7_75t_L take_and (.A(enable_in), .B(running), .Y(take));
  INVx1_ASAP7_75t_L hold_inv (.A(take), .Y(hold));
  INVx1_ASAP7_75t_L kept_inv (.A(kept_n), .Y(kept));
  AO22x1_ASAP7_75t_L kept_mux (.A1(take), .A2(data_in), .B1(hold), .B2(kept), .Y(kept_next));
  DFFHQNx1_ASAP7_75t_L \kept_q  (.QN(kept_n), .CLK(core_clk), .D(kept_next));
  AND2x2_ASAP7_75t_L cleared_and (.A(running), .B(data_in), .Y(cleared_next));
  DFFHQNx1_ASAP7_75t_L \cleared_q  (.QN(cleared_out), .CLK(core_clk), .D(cleared_next));
  INVx1_ASAP7_75t_L out_inv (.A(kept_n), .Y(kept_out));
endmodule
