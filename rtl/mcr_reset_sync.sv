module mcr_reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst,
  output logic rst_port,
  output logic rst_async
);

  // release after two clock edges
  logic [1:0] stage_n;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage_n <= 2'b00;
    end else begin
      stage_n <= {stage_n[0], 1'b1};
    end
  end

  // The logic takes the assertion through a register of its own clock, so state
  // that the reset keeps never sees the asynchronous edge. It is released one
  // edge after the synchronizer. A copy of the register with few loads keeps the
  // port outputs off the reset's tree.
  logic rst_q;
  logic port_q;

  always_ff @(posedge clk) begin
    rst_q  <= ~stage_n[1];
    port_q <= ~stage_n[1];
  end

  assign rst = rst_q;

  // port handshakes stop at once and resume with the logic
  assign rst_port = ~stage_n[1] | port_q;

  // for logic that the reset clears entirely
  assign rst_async = ~stage_n[1];

endmodule
