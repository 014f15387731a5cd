module mcr_store_capture (
  input  logic                  clk,
  input  logic                  rst,

  // filtered stream
  input  logic                  flt_valid,
  input  logic [31:0]           flt_data,
  input  logic [7:0]            flt_col,
  input  logic [9:0]            flt_row,
  input  logic                  flt_sof,
  input  logic                  flt_eof,
  input  logic                  flt_abort,
  input  logic [10:0]           flt_width,
  input  logic [10:0]           flt_height,

  // first stage, to the frame control
  output logic                  head_sof,
  output logic                  head_eof,
  output logic                  head_abort,
  output logic                  head_fits,
  output logic [9:0]            head_window_x_limit,
  output logic [9:0]            head_window_y_limit,
  output logic [9:0]            head_template_x_limit,
  output logic [9:0]            head_template_y_limit,
  input  logic [6:0]            head_tag,

  // geometry of the second stage's frame
  output logic                  geometry_slot,
  output logic                  geometry_active,
  input  logic [15:0][9:0]      geometry_x,
  input  logic [15:0][9:0]      geometry_y,
  input  logic [15:0]           geometry_enable,

  // third stage, to the frame control
  output logic                  tail_end,
  output logic                  tail_abort,
  output logic [6:0]            tail_tag,
  output logic [15:0]           tail_last,

  // word writes
  output logic [95:0]           history,
  output logic [15:0]           word_valid,
  output logic [15:0][1:0]      word_shift,
  output logic [7:0][12:0]      window_address,
  output logic [7:0][6:0]       template_address,

  // template sums
  output logic [7:0][17:0]      tpl_sum,
  output logic [7:0][25:0]      tpl_sumsq
);

  // tag: [6] open, [5] tracked, [4] slot, [3:0] phase
  localparam int SOURCES = 16;

  // first stage, with the clamp limits of a new frame
  logic        valid_0;
  logic [31:0] data_0;
  logic [7:0]  col_0;
  logic [9:0]  row_0;
  logic        sof_0;
  logic        eof_0;
  logic        abort_0;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_0 <= 1'b0;
      sof_0   <= 1'b0;
      eof_0   <= 1'b0;
      abort_0 <= 1'b0;
    end else begin
      valid_0 <= flt_valid & ~flt_abort;
      sof_0   <= flt_valid & ~flt_abort & flt_sof;
      eof_0   <= flt_valid & ~flt_abort & flt_eof;
      abort_0 <= flt_abort;
    end
  end

  always_ff @(posedge clk) begin
    if (flt_valid) begin
      data_0 <= flt_data;
      col_0  <= flt_col;
      row_0  <= flt_row;
    end
    if (flt_valid & flt_sof) begin
      head_fits             <= (flt_width >= 11'd80) & (flt_height >= 11'd80);
      head_window_x_limit   <= 10'(flt_width - 11'd80);
      head_window_y_limit   <= 10'(flt_height - 11'd80);
      head_template_x_limit <= 10'(flt_width - 11'd32);
      head_template_y_limit <= 10'(flt_height - 11'd32);
    end
  end

  assign head_sof    = sof_0;
  assign head_eof    = eof_0;
  assign head_abort  = abort_0;

  // squares for the template sums
  logic [3:0][15:0] square_1;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      square_1[i] <= data_0[8*i +: 8] * data_0[8*i +: 8];
    end
  end

  // second stage
  logic        valid_1;
  logic        end_1;
  logic        abort_1;
  logic        sof_1;
  logic [6:0]  tag_1;
  logic [31:0] data_1;
  logic [7:0]  col_1;
  logic [9:0]  row_1;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
      end_1   <= 1'b0;
      abort_1 <= 1'b0;
      sof_1   <= 1'b0;
      tag_1   <= '0;
    end else begin
      valid_1 <= valid_0;
      end_1   <= eof_0 | abort_0;
      abort_1 <= abort_0;
      sof_1   <= sof_0;
      tag_1   <= head_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_0) begin
      data_1 <= data_0;
      col_1  <= col_0;
      row_1  <= row_0;
    end
  end

  assign geometry_slot   = tag_1[4];
  assign geometry_active = tag_1[6] & tag_1[5];

  // word completion per window and template
  logic [SOURCES-1:0]      complete_1;
  logic [SOURCES-1:0]      last_1;
  logic [7:0][1:0]         sum_select_1;
  logic [SOURCES-1:0][1:0] shift_1;

  always_comb begin
    for (int i = 0; i < SOURCES; i++) begin
      logic [10:0] row_offset;
      logic [8:0]  beat_offset;
      logic [1:0]  shift;
      logic        rows_in;
      logic        row_last;
      logic        aligned;
      logic        word_end;
      logic        word_last;
      logic [7:0]  span;

      span        = (i < 8) ? 8'd20 : 8'd8;
      row_offset  = {1'b0, row_1} - {1'b0, geometry_y[i]};
      beat_offset = {1'b0, col_1} - {1'b0, geometry_x[i][9:2]};
      shift       = geometry_x[i][1:0];
      aligned     = (shift == 2'd0);

      if (i < 8) begin
        rows_in  = ~row_offset[10] & (row_offset[9:0] < 10'd80);
        row_last = (row_offset == 11'd79);
      end else begin
        rows_in  = ~row_offset[10] & (row_offset[9:0] < 10'd32);
        row_last = (row_offset == 11'd31);
      end

      if (aligned) begin
        word_end  = ~beat_offset[8] & beat_offset[0] & (beat_offset[7:0] < span);
        word_last = (beat_offset == {1'b0, span - 8'd1});
      end else begin
        word_end  = ~beat_offset[8] & ~beat_offset[0] & (beat_offset[7:0] >= 8'd2) & (beat_offset[7:0] <= span);
        word_last = (beat_offset == {1'b0, span});
      end

      complete_1[i] = valid_1 & geometry_enable[i] & rows_in & word_end;
      last_1[i]     = complete_1[i] & row_last & word_last;
      shift_1[i]    = shift;

      if (i >= 8) begin
        sum_select_1[i-8] = 2'd0;
        if (valid_1 & geometry_enable[i] & rows_in & ~beat_offset[8]) begin
          if (aligned) begin
            if (beat_offset[7:0] < 8'd8) begin
              sum_select_1[i-8] = 2'd1;
            end
          end else begin
            if (beat_offset[7:0] == 8'd0) begin
              sum_select_1[i-8] = 2'd2;
            end else if (beat_offset[7:0] < 8'd8) begin
              sum_select_1[i-8] = 2'd1;
            end else if (beat_offset[7:0] == 8'd8) begin
              sum_select_1[i-8] = 2'd3;
            end
          end
        end
      end
    end
  end

  // partial sums of the beat's pixels and squares
  logic [9:0]       pixel_total;
  logic [3:0][9:0]  pixel_suffix;
  logic [3:0][9:0]  pixel_prefix;
  logic [17:0]      square_total;
  logic [3:0][17:0] square_suffix;
  logic [3:0][17:0] square_prefix;

  always_comb begin
    pixel_prefix[0]  = '0;
    pixel_prefix[1]  = {2'b0, data_1[7:0]};
    pixel_prefix[2]  = pixel_prefix[1] + {2'b0, data_1[15:8]};
    pixel_prefix[3]  = pixel_prefix[2] + {2'b0, data_1[23:16]};
    pixel_total      = pixel_prefix[3] + {2'b0, data_1[31:24]};
    pixel_suffix[0]  = pixel_total;
    pixel_suffix[3]  = {2'b0, data_1[31:24]};
    pixel_suffix[2]  = pixel_suffix[3] + {2'b0, data_1[23:16]};
    pixel_suffix[1]  = pixel_suffix[2] + {2'b0, data_1[15:8]};
    square_prefix[0] = '0;
    square_prefix[1] = {2'b0, square_1[0]};
    square_prefix[2] = square_prefix[1] + {2'b0, square_1[1]};
    square_prefix[3] = square_prefix[2] + {2'b0, square_1[2]};
    square_total     = square_prefix[3] + {2'b0, square_1[3]};
    square_suffix[0] = square_total;
    square_suffix[3] = {2'b0, square_1[3]};
    square_suffix[2] = square_suffix[3] + {2'b0, square_1[2]};
    square_suffix[1] = square_suffix[2] + {2'b0, square_1[1]};
  end

  // third stage
  logic                     valid_2;
  logic                     sof_2;
  logic [31:0]              data_2;
  logic [SOURCES-1:0]       complete_2;
  logic [SOURCES-1:0][1:0]  shift_2;
  logic [7:0][1:0]          sum_select_2;
  logic [9:0]               pixel_total_2;
  logic [3:0][9:0]          pixel_suffix_2;
  logic [3:0][9:0]          pixel_prefix_2;
  logic [17:0]              square_total_2;
  logic [3:0][17:0]         square_suffix_2;
  logic [3:0][17:0]         square_prefix_2;
  logic [SOURCES-1:0]       capture_2;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_2      <= 1'b0;
      sof_2        <= 1'b0;
      tail_end     <= 1'b0;
      tail_abort   <= 1'b0;
      tail_tag     <= '0;
      complete_2   <= '0;
      tail_last    <= '0;
      sum_select_2 <= '0;
      capture_2    <= '0;
    end else begin
      valid_2      <= valid_1;
      sof_2        <= sof_1;
      tail_end     <= end_1;
      tail_abort   <= abort_1;
      tail_tag     <= tag_1;
      complete_2   <= complete_1;
      tail_last    <= last_1;
      capture_2    <= geometry_enable & {SOURCES{valid_1}};
      sum_select_2 <= sum_select_1;
    end
  end

  always_ff @(posedge clk) begin
    if (valid_1) begin
      data_2        <= data_1;
      shift_2       <= shift_1;
      pixel_total_2   <= pixel_total;
      pixel_suffix_2  <= pixel_suffix;
      pixel_prefix_2  <= pixel_prefix;
      square_total_2  <= square_total;
      square_suffix_2 <= square_suffix;
      square_prefix_2 <= square_prefix;
    end
  end

  // beat history: the current beat and the two before it
  logic [31:0] previous_1;
  logic [31:0] previous_2;

  always_ff @(posedge clk) begin
    if (valid_2) begin
      previous_1 <= data_2;
      previous_2 <= previous_1;
    end
  end

  assign history    = {data_2, previous_1, previous_2};
  assign word_valid = complete_2;
  assign word_shift = shift_2;

  // word addresses, reset by the first beat of a capture
  always_ff @(posedge clk) begin
    for (int k = 0; k < 8; k++) begin
      if (sof_2 & capture_2[k]) begin
        window_address[k] <= 13'(k * 800);
      end else if (complete_2[k]) begin
        window_address[k] <= window_address[k] + 13'd1;
      end
      if (sof_2 & capture_2[8+k]) begin
        template_address[k] <= '0;
      end else if (complete_2[8+k]) begin
        template_address[k] <= template_address[k] + 7'd1;
      end
    end
  end

  // template sums: a whole beat, or the part of an edge beat inside the template
  logic [7:0][9:0]  pixel_part_2;
  logic [7:0][17:0] square_part_2;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      unique case (sum_select_2[k])
        2'd1: begin
          pixel_part_2[k]  = pixel_total_2;
          square_part_2[k] = square_total_2;
        end
        2'd2: begin
          pixel_part_2[k]  = pixel_suffix_2[shift_2[8+k]];
          square_part_2[k] = square_suffix_2[shift_2[8+k]];
        end
        2'd3: begin
          pixel_part_2[k]  = pixel_prefix_2[shift_2[8+k]];
          square_part_2[k] = square_prefix_2[shift_2[8+k]];
        end
        default: begin
          pixel_part_2[k]  = '0;
          square_part_2[k] = '0;
        end
      endcase
    end
  end

  // fourth stage: the sums, restarted by the first beat of a capture
  logic             restart_3;
  logic [7:0]       capture_3;
  logic [7:0]       add_3;
  logic [7:0][9:0]  pixel_part_3;
  logic [7:0][17:0] square_part_3;

  always_ff @(posedge clk) begin
    if (rst) begin
      restart_3 <= 1'b0;
      capture_3 <= '0;
      add_3     <= '0;
    end else begin
      restart_3 <= sof_2;
      capture_3 <= capture_2[15:8];
      for (int k = 0; k < 8; k++) begin
        add_3[k] <= (sum_select_2[k] != 2'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    pixel_part_3  <= pixel_part_2;
    square_part_3 <= square_part_2;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tpl_sum   <= '0;
      tpl_sumsq <= '0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        if (restart_3 & capture_3[k]) begin
          tpl_sum[k]   <= {8'b0, pixel_part_3[k]};
          tpl_sumsq[k] <= {8'b0, square_part_3[k]};
        end else if (add_3[k]) begin
          tpl_sum[k]   <= tpl_sum[k] + {8'b0, pixel_part_3[k]};
          tpl_sumsq[k] <= tpl_sumsq[k] + {8'b0, square_part_3[k]};
        end
      end
    end
  end

endmodule
