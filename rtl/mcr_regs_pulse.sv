module mcr_regs_pulse #(
  parameter int WIDTH = 8
) (
  input  logic             core_clk,
  input  logic             core_rst,
  input  logic [WIDTH-1:0] lite_pulse,
  output logic [WIDTH-1:0] core_pulse
);

  // A lite pulse is seen on two core edges. The bit fires on the first of
  // them and is blocked on the second by its own previous value, so each
  // lite cycle gives at most one core pulse and a reset can only drop one.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_pulse <= '0;
    end else begin
      core_pulse <= lite_pulse & ~core_pulse;
    end
  end

endmodule
