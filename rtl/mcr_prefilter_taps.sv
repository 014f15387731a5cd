module mcr_prefilter_taps (
  input  logic [7:0][63:0] lines,
  input  logic [63:0]      current,
  input  logic [2:0]       rotate,
  input  logic [2:0]       top_reach,
  input  logic [2:0]       bottom_reach,
  output logic [8:0][63:0] taps
);

  // tap k (0 to 7) is line (rotate + k + 4) mod 8, tap 8 is the incoming beat
  logic [8:0][63:0] ordered;

  for (genvar k = 0; k < 8; k++) begin : g_rotate
    logic [2:0] select;

    assign select = rotate + 3'(k + 4);
    assign ordered[k] = lines[select];
  end

  assign ordered[8] = current;

  // rows beyond the frame repeat its first or last row
  assign taps[4] = ordered[4];

  for (genvar k = 3; k >= 0; k--) begin : g_top
    assign taps[k] = (3'(4 - k) > top_reach) ? taps[k + 1] : ordered[k];
  end

  for (genvar k = 5; k < 9; k++) begin : g_bottom
    assign taps[k] = (3'(k - 4) > bottom_reach) ? taps[k - 1] : ordered[k];
  end

endmodule
