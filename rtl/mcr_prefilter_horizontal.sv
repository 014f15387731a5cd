module mcr_prefilter_horizontal (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    kill,

  input  logic                    in_valid,
  input  logic [3:0][16:0]        in_pixels,
  input  logic                    in_first,
  input  logic                    in_last,
  input  logic                    in_sof,

  output logic                    out_valid,
  output logic [31:0]             out_data,
  output logic                    out_sof,
  output logic                    out_last,
  output logic                    out_next_valid,
  output logic                    out_next_sof,
  output logic                    out_next_first
);

  // beat before and beat under the window centre
  logic [3:0][16:0] prev;
  logic [3:0][16:0] cur;
  logic             cur_first;
  logic             cur_sof;
  logic             pad;
  logic             emit;

  assign emit = (in_valid && !in_first) || pad;

  always_ff @(posedge clk) begin
    if (rst || kill) begin
      pad <= 1'b0;
    end else begin
      pad <= in_valid && in_last;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      prev      <= cur;
      cur       <= in_pixels;
      cur_first <= in_first;
      cur_sof   <= in_sof;
    end
  end

  // twelve pixels, the edges of a row repeat its first or last pixel
  logic [11:0][16:0] window;

  for (genvar i = 0; i < 4; i++) begin : g_window
    assign window[i]     = cur_first ? cur[0] : prev[i];
    assign window[i + 4] = cur[i];
    assign window[i + 8] = pad ? cur[3] : in_pixels[i];
  end

  // four filters
  logic [3:0][13:0] filtered;

  for (genvar i = 0; i < 4; i++) begin : g_fir
    logic [8:0][16:0] taps;

    for (genvar k = 0; k < 9; k++) begin : g_tap
      assign taps[k] = window[i + k];
    end

    mcr_prefilter_fir #(
      .IN_WIDTH  (17),
      .IN_SIGNED (1'b1),
      .SHIFT     (12),
      .OUT_WIDTH (14)
    ) u_fir (
      .clk    (clk),
      .taps   (taps),
      .result (filtered[i])
    );
  end

  // start of frame, first and last beat of a row, alongside the four filter stages
  logic [3:0]      stage_valid;
  logic [3:0][2:0] stage_flags;

  always_ff @(posedge clk) begin
    if (rst || kill) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[2:0], emit};
    end
  end

  always_ff @(posedge clk) begin
    stage_flags <= {stage_flags[2:0], {cur_sof, cur_first, pad}};
  end

  assign out_next_valid = stage_valid[3];
  assign out_next_sof = stage_flags[3][2];
  assign out_next_first = stage_flags[3][1];

  // offset binary with saturation
  always_ff @(posedge clk) begin
    if (rst || kill) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage_valid[3];
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_saturate
    logic signed [14:0] biased;

    assign biased = 15'(signed'(filtered[i])) + 15'sd128;

    always_ff @(posedge clk) begin
      if (biased < 0) begin
        out_data[8 * i +: 8] <= 8'd0;
      end else if (biased > 15'sd255) begin
        out_data[8 * i +: 8] <= 8'd255;
      end else begin
        out_data[8 * i +: 8] <= biased[7:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    out_sof  <= stage_flags[3][2];
    out_last <= stage_flags[3][0];
  end

endmodule
