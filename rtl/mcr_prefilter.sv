module mcr_prefilter (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        cfg_enable,
  input  logic [10:0] cfg_width,
  input  logic [10:0] cfg_height,

  input  logic        px_valid,
  output logic        px_ready,
  input  logic [63:0] px_data,
  input  logic        px_sof,
  input  logic [3:0]  px_phase,
  input  logic        px_eol,
  input  logic        px_abort,

  output logic        frame_start,
  output logic [3:0]  frame_phase,
  output logic        frame_last_line,

  output logic        flt_valid,
  output logic [31:0] flt_data,
  output logic [7:0]  flt_col,
  output logic [9:0]  flt_row,
  output logic        flt_sof,
  output logic        flt_eof,
  output logic        flt_abort,
  output logic [10:0] flt_width,
  output logic [10:0] flt_height
);

  // input frame state
  logic        in_active;
  logic [9:0]  in_row;
  logic [7:0]  in_col;
  logic [7:0]  in_last_col;
  logic [9:0]  in_last_row;
  logic [10:0] in_width;
  logic [10:0] in_height;
  logic [2:0]  in_base;
  logic [2:0]  row_buffer;
  logic        start_waiting;

  // flush of the previous frame's last four rows
  logic        flush_active;
  logic [1:0]  flush_row;
  logic [7:0]  flush_col;
  logic [7:0]  flush_last_col;
  logic [2:0]  flush_rotate;

  // line buffer write one cycle after the read, and the bubble after a flushed row
  logic        write_pending;
  logic [2:0]  write_buffer;
  logic [7:0]  write_col;
  logic        bubble;
  logic        busy;

  assign busy = write_pending || bubble;

  // beat decode
  logic [9:0]  beat_row;
  logic [7:0]  beat_col;
  logic        beat_last_col;
  logic        beat_reads;
  logic        eol_ok;
  logic        flush_ahead;
  logic        offer;
  logic        accept;
  logic        drop;
  logic        framing_error;
  logic        abort;

  assign beat_row = in_active ? in_row : 10'd0;
  assign beat_col = in_active ? in_col : 8'd0;
  assign beat_last_col = (in_col == in_last_col);
  assign beat_reads = (beat_row >= 10'd4);
  assign eol_ok = (px_eol == beat_last_col);

  // a beat of row k, column c must not overwrite a column that a flushed row still reads
  assign flush_ahead = !flush_active
                    || ({8'd0, flush_row} > beat_row)
                    || (({8'd0, flush_row} == beat_row) && (flush_col > beat_col));

  assign offer = px_valid && !busy && !px_abort;
  assign framing_error = offer && in_active && (px_sof || !eol_ok);
  // rows that give output wait for the frame's announcement, so frame_start leads flt_sof by twelve cycles or more
  assign accept = offer && flush_ahead && !(beat_reads && start_waiting)
               && (in_active ? (!px_sof && eol_ok) : (px_sof && cfg_enable));
  assign drop = offer && !in_active && (!px_sof || !cfg_enable);
  assign px_ready = accept || drop;
  assign abort = px_abort || framing_error;

  // an abort ends the input frame only, the flush of the frame before goes on
  logic kill;

  assign kill = abort && in_active && !start_waiting;

  logic start;
  logic row_end;
  logic frame_end;
  logic last_row_start;

  assign start = accept && !in_active;
  assign row_end = accept && in_active && beat_last_col;
  assign frame_end = row_end && (in_row == in_last_row);

  // the overlay hold starts with the last row, well before its last beat reaches the core
  assign last_row_start = accept && in_active && (in_row == in_last_row) && (in_col == 8'd0);

  // flush issue, in cycles that the input leaves free
  logic flush_issue;
  logic flush_row_end;

  assign flush_issue = flush_active && !busy && !(accept && beat_reads);
  assign flush_row_end = flush_issue && (flush_col == flush_last_col);

  // input frame
  always_ff @(posedge clk) begin
    if (rst) begin
      in_active <= 1'b0;
    end else if (abort) begin
      in_active <= 1'b0;
    end else if (start) begin
      in_active <= 1'b1;
    end else if (frame_end) begin
      in_active <= 1'b0;
    end
  end

  // an aborted frame gives its line buffers back, so the next frame meets the flush as it would have
  always_ff @(posedge clk) begin
    if (rst) begin
      row_buffer <= '0;
    end else if (abort && in_active) begin
      row_buffer <= in_base;
    end else if (row_end) begin
      row_buffer <= row_buffer + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      in_base <= row_buffer;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      in_last_col <= 8'(cfg_width[10:2] - 9'd1);
      in_last_row <= 10'(cfg_height - 11'd1);
      in_width    <= cfg_width;
      in_height   <= cfg_height;
      in_row      <= '0;
      in_col      <= 8'd1;
    end else if (accept) begin
      if (beat_last_col) begin
        in_row <= in_row + 10'd1;
        in_col <= '0;
      end else begin
        in_col <= in_col + 8'd1;
      end
    end
  end

  // flush
  always_ff @(posedge clk) begin
    if (rst) begin
      flush_active <= 1'b0;
    end else if (frame_end) begin
      flush_active <= 1'b1;
    end else if (flush_row_end && (flush_row == 2'd3)) begin
      flush_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (frame_end) begin
      flush_row      <= '0;
      flush_col      <= '0;
      flush_last_col <= in_last_col;
      flush_rotate   <= row_buffer + 3'd5;
    end else if (flush_issue) begin
      if (flush_row_end) begin
        flush_row     <= flush_row + 2'd1;
        flush_col     <= '0;
        flush_rotate  <= flush_rotate + 3'd1;
      end else begin
        flush_col <= flush_col + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending <= 1'b0;
      bubble        <= 1'b0;
    end else begin
      write_pending <= accept;
      bubble        <= flush_row_end;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      write_buffer <= row_buffer;
      write_col    <= beat_col;
    end
  end

  // frame events; a frame is announced once the frame before has ended at the output
  logic [1:0] open_frames;
  logic [1:0] open_after_eof;
  logic       announce;

  assign announce = start_waiting && !abort && (open_after_eof == 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      start_waiting <= 1'b0;
    end else if (start) begin
      start_waiting <= 1'b1;
    end else if (announce || abort) begin
      start_waiting <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      frame_start     <= 1'b0;
      frame_last_line <= 1'b0;
    end else begin
      frame_start     <= announce;
      frame_last_line <= last_row_start;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      frame_phase <= px_phase;
    end
  end

  // vertical operation at issue
  logic        issue;
  logic [2:0]  issue_rotate;
  logic [2:0]  issue_top;
  logic [2:0]  issue_bottom;
  logic [7:0]  issue_col;
  logic        issue_first;
  logic        issue_last;
  logic        issue_sof;
  logic [9:0]  input_out_row;

  assign issue = (accept && beat_reads) || flush_issue;
  assign input_out_row = beat_row - 10'd4;

  always_comb begin
    if (flush_issue) begin
      issue_rotate = flush_rotate;
      issue_top    = 3'd4;
      issue_bottom = 3'(3 - flush_row);
      issue_col    = flush_col;
      issue_last   = (flush_col == flush_last_col);
      issue_sof    = 1'b0;
    end else begin
      issue_rotate = row_buffer + 3'd4;
      issue_top    = (input_out_row >= 10'd4) ? 3'd4 : input_out_row[2:0];
      issue_bottom = 3'd4;
      issue_col    = beat_col;
      issue_last   = beat_last_col;
      issue_sof    = (input_out_row == 10'd0) && (beat_col == 8'd0);
    end
    issue_first = (issue_col == 8'd0);
  end

  // line buffers
  logic [7:0]       line_valid;
  logic [7:0][63:0] line_data;
  logic [63:0]      beat_data;

  always_ff @(posedge clk) begin
    if (accept) begin
      beat_data <= px_data;
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_line
    logic write_here;

    assign write_here = write_pending && (write_buffer == 3'(b));

    mcr_sram u_buffer (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .req_valid (issue || write_here),
      .req_write (write_here),
      .req_addr  (write_here ? write_col : issue_col),
      .req_wdata (beat_data),
      .rsp_valid (line_valid[b]),
      .rsp_rdata (line_data[b])
    );
  end

  // control alongside the line buffer read
  logic [2:0]       read_valid;
  logic [2:0][2:0]  read_rotate;
  logic [2:0][2:0]  read_top;
  logic [2:0][2:0]  read_bottom;
  logic [2:0]       read_first;
  logic [2:0]       read_last;
  logic [2:0]       read_sof;
  logic [63:0]      current_1;
  logic [63:0]      current_2;

  always_ff @(posedge clk) begin
    if (rst || kill) begin
      read_valid <= '0;
    end else begin
      read_valid <= {read_valid[1:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    read_rotate <= {read_rotate[1:0], issue_rotate};
    read_top    <= {read_top[1:0], issue_top};
    read_bottom <= {read_bottom[1:0], issue_bottom};
    read_first  <= {read_first[1:0], issue_first};
    read_last   <= {read_last[1:0], issue_last};
    read_sof    <= {read_sof[1:0], issue_sof};
    current_1   <= beat_data;
    current_2   <= current_1;
  end

  // taps of the vertical filter
  logic [8:0][63:0] taps;

  mcr_prefilter_taps u_taps (
    .lines        (line_data),
    .current      (current_2),
    .rotate       (read_rotate[2]),
    .top_reach    (read_top[2]),
    .bottom_reach (read_bottom[2]),
    .taps         (taps)
  );

  // vertical filters, one a pixel of the beat
  logic [3:0][16:0] vertical;

  for (genvar i = 0; i < 4; i++) begin : g_vertical
    logic [8:0][15:0] column;

    for (genvar k = 0; k < 9; k++) begin : g_tap
      assign column[k] = taps[k][16 * i +: 16];
    end

    mcr_prefilter_fir #(
      .IN_WIDTH  (16),
      .IN_SIGNED (1'b0),
      .SHIFT     (8),
      .OUT_WIDTH (17)
    ) u_fir (
      .clk    (clk),
      .taps   (column),
      .result (vertical[i])
    );
  end

  logic [3:0]       vertical_valid;
  logic [3:0]       vertical_first;
  logic [3:0]       vertical_last;
  logic [3:0]       vertical_sof;

  always_ff @(posedge clk) begin
    if (rst || kill) begin
      vertical_valid <= '0;
    end else begin
      vertical_valid <= {vertical_valid[2:0], read_valid[2]};
    end
  end

  always_ff @(posedge clk) begin
    vertical_first <= {vertical_first[2:0], read_first[2]};
    vertical_last  <= {vertical_last[2:0], read_last[2]};
    vertical_sof   <= {vertical_sof[2:0], read_sof[2]};
  end

  // horizontal filters and output
  logic        out_valid;
  logic [31:0] out_data;
  logic        out_sof;
  logic        out_last;
  logic        out_next_valid;
  logic        out_next_sof;
  logic        out_next_first;

  mcr_prefilter_horizontal u_horizontal (
    .clk            (clk),
    .rst            (rst),
    .kill           (kill),
    .in_valid       (vertical_valid[3]),
    .in_pixels      (vertical),
    .in_first       (vertical_first[3]),
    .in_last        (vertical_last[3]),
    .in_sof         (vertical_sof[3]),
    .out_valid      (out_valid),
    .out_data       (out_data),
    .out_sof        (out_sof),
    .out_last       (out_last),
    .out_next_valid (out_next_valid),
    .out_next_sof   (out_next_sof),
    .out_next_first (out_next_first)
  );

  // output position, counted from the row and frame flags
  logic [9:0] size_last_row;
  logic [9:0] out_last_row;

  assign flt_valid = out_valid;
  assign flt_data = out_data;
  assign flt_sof = out_valid && out_sof;
  assign flt_eof = out_valid && out_last && (flt_row == out_last_row);

  always_ff @(posedge clk) begin
    if (out_next_valid) begin
      if (out_next_sof) begin
        flt_row <= '0;
      end else if (out_next_first) begin
        flt_row <= flt_row + 10'd1;
      end
      if (out_next_first) begin
        flt_col <= '0;
      end else begin
        flt_col <= flt_col + 8'd1;
      end
    end
  end

  // frame size, taken over with the first row of the frame
  logic [10:0] size_width;
  logic [10:0] size_height;

  always_ff @(posedge clk) begin
    if (issue && !flush_issue && (input_out_row == 10'd0) && (beat_col == 8'd0)) begin
      size_width    <= in_width;
      size_height   <= in_height;
      size_last_row <= in_last_row;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flt_width  <= '0;
      flt_height <= '0;
    end else if (out_next_valid && out_next_sof) begin
      flt_width  <= size_width;
      flt_height <= size_height;
    end
  end

  always_ff @(posedge clk) begin
    if (out_next_valid && out_next_sof) begin
      out_last_row <= size_last_row;
    end
  end

  // frames announced and not yet ended at the output
  assign open_after_eof = open_frames - 2'(flt_eof);

  always_ff @(posedge clk) begin
    if (rst) begin
      open_frames <= '0;
      flt_abort   <= 1'b0;
    end else if (kill) begin
      open_frames <= '0;
      flt_abort   <= 1'b1;
    end else begin
      open_frames <= open_after_eof + 2'(frame_start);
      flt_abort   <= 1'b0;
    end
  end

endmodule
