module mcr_reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst
);

  // asserted at once, released after two clock edges
  logic [1:0] stage_n;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage_n <= 2'b00;
    end else begin
      stage_n <= {stage_n[0], 1'b1};
    end
  end

  assign rst = ~stage_n[1];

endmodule
