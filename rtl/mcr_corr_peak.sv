module mcr_corr_peak #(
  parameter int LANES_X = 48,
  parameter int LANES_Y = 1
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     job_start,

  // scores in drain order
  input  logic                     in_valid,
  input  logic                     in_first,
  input  logic [1:0]               in_kind,
  input  logic                     in_eligible,
  input  logic signed [22:0]       in_key,
  input  logic [5:0]               drain_column,
  input  logic [5:0]               drain_row,

  output logic                     peak_done,
  output logic                     template_flat,
  output logic                     best_valid,
  output logic [5:0]               best_x,
  output logic [5:0]               best_y,
  output logic signed [22:0]       best_key,

  // neighbours: 0 left, 1 right, 2 up, 3 down
  output logic [3:0]               neighbour_valid,
  output logic [3:0][22:0]         neighbour_key
);

  localparam logic [1:0] KIND_TEMPLATE = 2'd0;
  localparam logic [1:0] KIND_SEARCH   = 2'd1;
  localparam logic [1:0] KIND_REFINE   = 2'd2;

  // lane position of the next score
  logic [5:0] lane_x;
  logic [1:0] lane_y;
  logic [5:0] position_x;
  logic [1:0] position_y;

  assign position_x = in_first ? '0 : lane_x;
  assign position_y = in_first ? '0 : lane_y;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      if (position_x == 6'(LANES_X - 1)) begin
        lane_x <= '0;
        lane_y <= position_y + 2'd1;
      end else begin
        lane_x <= position_x + 6'd1;
        lane_y <= position_y;
      end
    end
  end

  // offset of the score
  logic                stage_valid;
  logic [1:0]          stage_kind;
  logic                stage_eligible;
  logic signed [22:0]  stage_key;
  logic [5:0]          stage_x;
  logic [5:0]          stage_y;
  logic                stage_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_kind     <= in_kind;
    stage_eligible <= in_eligible;
    stage_key      <= in_key;
    stage_x        <= drain_column + position_x;
    stage_y        <= drain_row + 6'(position_y);
    stage_last     <= (position_x == 6'(LANES_X - 1)) && (position_y == 2'(LANES_Y - 1));
  end

  // highest key wins; among equal keys the lower row, then the lower column
  logic signed [34:0] candidate;
  logic signed [34:0] incumbent;
  logic               better;

  assign candidate = {stage_key, ~stage_y, ~stage_x};
  assign incumbent = {best_key, ~best_y, ~best_x};
  assign better    = !best_valid || (candidate > incumbent);

  always_ff @(posedge clk) begin
    if (rst || job_start) begin
      best_valid      <= 1'b0;
      template_flat   <= 1'b0;
      neighbour_valid <= '0;
      best_key        <= '0;
      best_x          <= '0;
      best_y          <= '0;
    end else if (stage_valid) begin
      if (stage_kind == KIND_TEMPLATE) begin
        template_flat <= !stage_eligible;
      end

      if (stage_kind == KIND_SEARCH && stage_eligible && better) begin
        best_valid <= 1'b1;
        best_key   <= stage_key;
        best_x     <= stage_x;
        best_y     <= stage_y;
      end

      if (stage_kind == KIND_REFINE && stage_y == best_y && stage_x == best_x - 6'd1) begin
        neighbour_valid[0] <= stage_eligible;
        neighbour_key[0]   <= stage_key;
      end

      if (stage_kind == KIND_REFINE && stage_y == best_y && stage_x == best_x + 6'd1) begin
        neighbour_valid[1] <= stage_eligible;
        neighbour_key[1]   <= stage_key;
      end

      if (stage_kind == KIND_REFINE && stage_x == best_x && stage_y == best_y - 6'd1) begin
        neighbour_valid[2] <= stage_eligible;
        neighbour_key[2]   <= stage_key;
      end

      if (stage_kind == KIND_REFINE && stage_x == best_x && stage_y == best_y + 6'd1) begin
        neighbour_valid[3] <= stage_eligible;
        neighbour_key[3]   <= stage_key;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      peak_done <= 1'b0;
    end else begin
      peak_done <= stage_valid && stage_last && stage_kind != KIND_TEMPLATE;
    end
  end

endmodule
