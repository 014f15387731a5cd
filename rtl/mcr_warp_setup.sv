module mcr_warp_setup (
  input  logic               clk,
  input  logic               rst,
  input  logic               cancel,
  input  logic               start,
  input  logic [4:0]         tile_x,
  input  logic [4:0]         tile_y,
  input  logic signed [17:0] coef_a,
  input  logic signed [17:0] coef_b,
  input  logic signed [25:0] coef_c,
  input  logic signed [17:0] coef_d,
  input  logic signed [17:0] coef_e,
  input  logic signed [25:0] coef_f,
  input  logic signed [31:0] u_low_offset,
  input  logic signed [31:0] u_high_offset,
  input  logic signed [31:0] v_low_offset,
  input  logic signed [31:0] v_high_offset,
  input  logic [10:0]        width,
  input  logic [10:0]        height,
  input  logic [31:0]        plane,
  input  logic [15:0]        row_stride,
  output logic               busy,
  output logic               done,
  output logic               region_bad,
  output logic [20:0]        start_u,
  output logic [20:0]        start_v,
  output logic [2:0]         beats,
  output logic [6:0]         rows,
  output logic               rows_any,
  output logic [6:0]         row_first,
  output logic [6:0]         row_last,
  output logic               cols_any,
  output logic [1:0]         beat_first,
  output logic [1:0]         beat_last,
  output logic               half_last,
  output logic [31:0]        row_address
);

  logic [4:0] step;
  logic [4:0] x_q;
  logic [4:0] y_q;

  // sequence
  always_ff @(posedge clk) begin
    if (rst | cancel) begin
      step <= '0;
    end else if (start) begin
      step <= 5'd1;
    end else if (step == 5'd18) begin
      step <= '0;
    end else if (step != '0) begin
      step <= step + 5'd1;
    end
  end

  assign busy = (step != '0);
  assign done = (step == 5'd18);

  always_ff @(posedge clk) begin
    if (start) begin
      x_q <= tile_x;
      y_q <= tile_y;
    end
  end

  // corner products
  logic signed [23:0] prod_ax;
  logic signed [23:0] prod_by;
  logic signed [23:0] prod_dx;
  logic signed [23:0] prod_ey;

  always_ff @(posedge clk) begin
    if (step == 5'd1) begin
      prod_ax <= coef_a * $signed({1'b0, x_q});
      prod_by <= coef_b * $signed({1'b0, y_q});
      prod_dx <= coef_d * $signed({1'b0, x_q});
      prod_ey <= coef_e * $signed({1'b0, y_q});
    end
  end

  // tile origin
  logic signed [31:0] u_origin;
  logic signed [31:0] v_origin;

  always_ff @(posedge clk) begin
    if (step == 5'd2) begin
      u_origin <= ((32'(prod_ax) + 32'(prod_by)) <<< 5) + 32'(coef_c);
      v_origin <= ((32'(prod_dx) + 32'(prod_ey)) <<< 5) + 32'(coef_f);
    end
  end

  // bounding box, whole pixels
  logic signed [31:0] u_low_sum;
  logic signed [31:0] u_high_sum;
  logic signed [31:0] v_low_sum;
  logic signed [31:0] v_high_sum;
  logic signed [17:0] u_low;
  logic signed [17:0] u_high;
  logic signed [17:0] v_low;
  logic signed [17:0] v_high;

  assign u_low_sum  = u_origin + u_low_offset;
  assign u_high_sum = u_origin + u_high_offset;
  assign v_low_sum  = v_origin + v_low_offset;
  assign v_high_sum = v_origin + v_high_offset;

  always_ff @(posedge clk) begin
    if (step == 5'd3) begin
      u_low  <= u_low_sum[31:14];
      u_high <= u_high_sum[31:14];
      v_low  <= v_low_sum[31:14];
      v_high <= v_high_sum[31:14];
    end
  end

  // buffer origin and extent
  logic signed [17:0] u_base;
  logic signed [17:0] v_base;
  logic signed [18:0] u_extent;
  logic signed [18:0] v_extent;

  always_ff @(posedge clk) begin
    if (step == 5'd4) begin
      u_base   <= {u_low[17:4], 4'b0000};
      v_base   <= v_low;
      u_extent <= 19'(u_high) + 19'sd1 - 19'($signed({u_low[17:4], 4'b0000}));
      v_extent <= 19'(v_high) + 19'sd1 - 19'(v_low);
    end
  end

  always_ff @(posedge clk) begin
    if (step == 5'd5) begin
      region_bad <= (u_extent > 19'sd63) | (v_extent > 19'sd63);
      start_u    <= u_origin[20:0] - {u_base[6:0], 14'b0};
      start_v    <= v_origin[20:0] - {v_base[6:0], 14'b0};
      beats      <= 3'(u_extent[5:4]) + 3'd1;
      rows       <= 7'(v_extent[5:0] | 6'd1) + 7'd1;
    end
  end

  // columns and rows inside the roadmap
  logic signed [18:0] u_end;
  logic signed [18:0] v_end;
  logic signed [18:0] u_room;
  logic signed [18:0] v_room;

  assign u_end  = 19'(u_base) + 19'({beats, 4'b0000});
  assign v_end  = 19'(v_base) + 19'(rows);
  assign u_room = 19'(width) - 19'sd1 - 19'(u_base);
  assign v_room = 19'(height) - 19'sd1 - 19'(v_base);

  always_ff @(posedge clk) begin
    if (step == 5'd6) begin
      cols_any   <= (u_end > 19'sd0) & (u_room >= 19'sd0);
      rows_any   <= (v_end > 19'sd0) & (v_room >= 19'sd0);
      beat_first <= u_base[17] ? 2'((-u_base) >>> 4) : 2'd0;
      beat_last  <= (u_room >= 19'sd64) ? 2'(beats - 3'd1) : ((u_room[5:4] < 2'(beats - 3'd1)) ? u_room[5:4] : 2'(beats - 3'd1));
      row_first  <= v_base[17] ? 7'(-v_base) : 7'd0;
      row_last   <= (v_room >= 19'(rows - 7'd1)) ? rows - 7'd1 : v_room[6:0];
    end
  end

  // the last beat holds only eight pixels when the width ends mid-beat
  logic [10:0] last_column;

  assign last_column = 11'(u_base) + {7'(beat_last), 4'b0000} + 11'd8;

  always_ff @(posedge clk) begin
    if (step == 5'd7) begin
      half_last <= (last_column == width);
    end
  end

  // first fetched row times the row stride, one bit a step from the top
  logic [9:0]  v_first;
  logic [25:0] row_offset;
  logic [31:0] column_address;

  assign v_first = v_base[17] ? 10'd0 : v_base[9:0];

  always_ff @(posedge clk) begin
    if (step == 5'd6) begin
      row_offset <= '0;
    end else if (step >= 5'd7 && step <= 5'd16) begin
      row_offset <= (row_offset << 1) + (v_first[4'(5'd16 - step)] ? 26'(row_stride) : 26'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (step == 5'd7) begin
      column_address <= plane + 32'(u_base) + 32'({beat_first, 4'b0000});
    end
  end

  always_ff @(posedge clk) begin
    if (step == 5'd17) begin
      row_address <= column_address + 32'(row_offset);
    end
  end

endmodule
