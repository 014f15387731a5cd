module mcr_prefilter_fir #(
  parameter int IN_WIDTH  = 16,
  parameter bit IN_SIGNED = 1'b0,
  parameter int SHIFT     = 8,
  parameter int OUT_WIDTH = 17
) (
  input  logic                      clk,
  input  logic [8:0][IN_WIDTH-1:0]  taps,
  output logic signed [OUT_WIDTH-1:0] result
);

  localparam int WIDTH = IN_WIDTH + 10;
  localparam logic signed [WIDTH-1:0] ROUND = WIDTH'(1) <<< (SHIFT - 1);

  // taps to the working width
  logic signed [8:0][WIDTH-1:0] wide;

  for (genvar k = 0; k < 9; k++) begin : g_extend
    assign wide[k] = {{(WIDTH - IN_WIDTH){IN_SIGNED & taps[k][IN_WIDTH-1]}}, taps[k]};
  end

  // symmetric pre-add
  logic signed [WIDTH-1:0] pair0;
  logic signed [WIDTH-1:0] pair1;
  logic signed [WIDTH-1:0] pair2;
  logic signed [WIDTH-1:0] pair3;
  logic signed [WIDTH-1:0] pair4;

  always_ff @(posedge clk) begin
    pair0 <= wide[4];
    pair1 <= wide[3] + wide[5];
    pair2 <= wide[2] + wide[6];
    pair3 <= wide[1] + wide[7];
    pair4 <= wide[0] + wide[8];
  end

  // coefficient magnitudes as csd shift-add, in units of 2^-8
  logic signed [WIDTH-1:0] prod0;
  logic signed [WIDTH-1:0] prod1;
  logic signed [WIDTH-1:0] prod2;
  logic signed [WIDTH-1:0] prod3;
  logic signed [WIDTH-1:0] prod4;

  always_ff @(posedge clk) begin
    prod0 <= (pair0 <<< 7) + (pair0 <<< 4) - (pair0 <<< 2);
    prod1 <= (pair1 <<< 5) + (pair1 <<< 2);
    prod2 <= (pair2 <<< 6) - pair2;
    prod3 <= (pair3 <<< 5) + pair3;
    prod4 <= (pair4 <<< 3) + (pair4 <<< 1);
  end

  // tap adders, taps 2 to 4 are negative and enter complemented with the carry set
  logic signed [WIDTH-1:0] partial_a;
  logic signed [WIDTH-1:0] partial_b;

  always_ff @(posedge clk) begin
    partial_a <= prod0 + prod1 + ~prod2 + WIDTH'(1);
    partial_b <= ~prod3 + ~prod4 + WIDTH'(2);
  end

  // sum, round half up, shift
  logic signed [WIDTH-1:0] total;

  assign total = partial_a + partial_b + ROUND;

  always_ff @(posedge clk) begin
    result <= total[SHIFT +: OUT_WIDTH];
  end

endmodule
