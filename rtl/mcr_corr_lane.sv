module mcr_corr_lane (
  input  logic        clk,
  input  logic        rst,
  input  logic [7:0]  template_pixel,
  input  logic [7:0]  window_pixel,
  input  logic        pixel_valid,
  input  logic        pixel_drain,
  input  logic [25:0] next_sum_tw,
  input  logic [17:0] next_sum_w,
  input  logic [25:0] next_sum_ww,
  output logic [25:0] sum_tw,
  output logic [17:0] sum_w,
  output logic [25:0] sum_ww
);

  // multiply stage, with the lane's own copy of the flags to keep their fan-out short
  logic [15:0] product_tw;
  logic [15:0] product_ww;
  logic [7:0]  pixel_w;
  logic        add;
  logic        shift;

  always_ff @(posedge clk) begin
    product_tw <= template_pixel * window_pixel;
    product_ww <= window_pixel * window_pixel;
    pixel_w    <= window_pixel;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      add   <= 1'b0;
      shift <= 1'b0;
    end else begin
      add   <= pixel_valid;
      shift <= pixel_drain;
    end
  end

  // accumulate stage; a drain shifts every sum one lane towards lane 0 and
  // zeros in at the far end, so a full drain also clears the lanes
  always_ff @(posedge clk) begin
    if (shift) begin
      sum_tw <= next_sum_tw;
      sum_w  <= next_sum_w;
      sum_ww <= next_sum_ww;
    end else if (add) begin
      sum_tw <= sum_tw + 26'(product_tw);
      sum_w  <= sum_w + 18'(pixel_w);
      sum_ww <= sum_ww + 26'(product_ww);
    end
  end

endmodule
