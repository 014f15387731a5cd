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

  // pairs hold 17 magnitude bits and a sign, products 24, sums 25
  localparam int PAIR_WIDTH    = 18;
  localparam int PRODUCT_WIDTH = 25;
  localparam int WIDTH         = 26;
  localparam logic signed [WIDTH-1:0] ROUND = WIDTH'(1) <<< (SHIFT - 1);

  // taps to the working width
  logic signed [8:0][PAIR_WIDTH-1:0] wide;

  for (genvar k = 0; k < 9; k++) begin : g_extend
    assign wide[k] = {{(PAIR_WIDTH - IN_WIDTH){IN_SIGNED & taps[k][IN_WIDTH-1]}}, taps[k]};
  end

  // symmetric pre-add
  logic signed [PAIR_WIDTH-1:0] pair0;
  logic signed [PAIR_WIDTH-1:0] pair1;
  logic signed [PAIR_WIDTH-1:0] pair2;
  logic signed [PAIR_WIDTH-1:0] pair3;
  logic signed [PAIR_WIDTH-1:0] pair4;

  always_ff @(posedge clk) begin
    pair0 <= wide[4];
    pair1 <= wide[3] + wide[5];
    pair2 <= wide[2] + wide[6];
    pair3 <= wide[1] + wide[7];
    pair4 <= wide[0] + wide[8];
  end

  // coefficient magnitudes as csd shift-add, in units of 2^-8
  logic signed [PRODUCT_WIDTH-1:0] prod0;
  logic signed [PRODUCT_WIDTH-1:0] prod1;
  logic signed [PRODUCT_WIDTH-1:0] prod2;
  logic signed [PRODUCT_WIDTH-1:0] prod3;
  logic signed [PRODUCT_WIDTH-1:0] prod4;

  always_ff @(posedge clk) begin
    prod0 <= (PRODUCT_WIDTH'(pair0) <<< 7) + (PRODUCT_WIDTH'(pair0) <<< 4) - (PRODUCT_WIDTH'(pair0) <<< 2);
    prod1 <= (PRODUCT_WIDTH'(pair1) <<< 5) + (PRODUCT_WIDTH'(pair1) <<< 2);
    prod2 <= (PRODUCT_WIDTH'(pair2) <<< 6) - PRODUCT_WIDTH'(pair2);
    prod3 <= (PRODUCT_WIDTH'(pair3) <<< 5) + PRODUCT_WIDTH'(pair3);
    prod4 <= (PRODUCT_WIDTH'(pair4) <<< 3) + (PRODUCT_WIDTH'(pair4) <<< 1);
  end

  // positive and negative taps summed apart
  logic signed [WIDTH-1:0] positive;
  logic signed [WIDTH-1:0] negative;

  always_ff @(posedge clk) begin
    positive <= WIDTH'(prod0) + WIDTH'(prod1);
    negative <= WIDTH'(prod2) + WIDTH'(prod3) + WIDTH'(prod4);
  end

  // tap adder: the negative sum enters complemented with the carry set, then rounding
  logic signed [WIDTH-1:0] total;

  assign total = positive + ~negative + WIDTH'(1) + ROUND;

  always_ff @(posedge clk) begin
    result <= total[SHIFT +: OUT_WIDTH];
  end

endmodule
