`timescale 1ps / 1ps

module tb_prefilter;

  // clocks: core 714 ps, pixel 5.71 ns, unrelated phases
  logic core_clk = 1'b0;
  logic pix_clk = 1'b0;

  always #357 core_clk = ~core_clk;

  initial begin
    #1234;
    forever #2855 pix_clk = ~pix_clk;
  end

  // stream and config, driven a pixel cycle a line
  logic        pix_rst_n;
  logic        core_rst_n;
  logic        line_pix_rst = 1'b0;
  logic        line_core_rst = 1'b0;
  logic        timed_pix_rst = 1'b0;
  logic        timed_core_rst = 1'b0;

  assign pix_rst_n = !(line_pix_rst || timed_pix_rst);
  assign core_rst_n = !(line_core_rst || timed_core_rst);
  logic [63:0] s_pix_tdata = '0;
  logic [4:0]  s_pix_tuser = '0;
  logic        s_pix_tlast = 1'b0;
  logic        s_pix_tvalid = 1'b0;
  logic        cfg_enable = 1'b1;
  logic [10:0] cfg_width = 11'd64;
  logic [10:0] cfg_height = 11'd64;

  // resets as the top makes them
  logic core_rst;
  logic core_rst_async;
  logic pix_rst_async;
  logic pix_rst_core;
  logic pix_rst_core_async;
  logic core_rst_pix_async;

  mcr_reset_sync u_core_reset (.clk (core_clk), .arst_n (core_rst_n), .rst (core_rst), .rst_port (), .rst_async (core_rst_async));
  mcr_reset_sync u_pix_reset (.clk (pix_clk), .arst_n (pix_rst_n), .rst (), .rst_port (), .rst_async (pix_rst_async));
  mcr_reset_sync u_pix_reset_core (.clk (core_clk), .arst_n (pix_rst_n), .rst (pix_rst_core), .rst_port (), .rst_async (pix_rst_core_async));
  mcr_reset_sync u_core_reset_pix (.clk (pix_clk), .arst_n (core_rst_n), .rst (), .rst_port (), .rst_async (core_rst_pix_async));

  logic        px_valid;
  logic        px_ready;
  logic [63:0] px_data;
  logic        px_sof;
  logic [3:0]  px_phase;
  logic        px_eol;
  logic        px_abort;
  logic        evt_fifo_overrun;
  logic        frame_start;
  logic [3:0]  frame_phase;
  logic        frame_last_line;
  logic        flt_valid;
  logic [31:0] flt_data;
  logic [7:0]  flt_col;
  logic [9:0]  flt_row;
  logic        flt_sof;
  logic        flt_eof;
  logic        flt_abort;
  logic [10:0] flt_width;
  logic [10:0] flt_height;

  mcr_pixel_input u_pixel_input (
    .pix_clk          (pix_clk),
    .scan_en          (1'b0),
    .pix_rst          (pix_rst_async),
    .core_rst_pix     (core_rst_pix_async),
    .core_clk         (core_clk),
    .core_rst         (core_rst_async),
    .pix_rst_core     (pix_rst_core_async),
    .pix_abort        (pix_rst_core),
    .s_pix_tdata      (s_pix_tdata),
    .s_pix_tuser      (s_pix_tuser),
    .s_pix_tlast      (s_pix_tlast),
    .s_pix_tvalid     (s_pix_tvalid),
    .px_valid         (px_valid),
    .px_ready         (px_ready),
    .px_data          (px_data),
    .px_sof           (px_sof),
    .px_phase         (px_phase),
    .px_eol           (px_eol),
    .px_abort         (px_abort),
    .evt_fifo_overrun (evt_fifo_overrun)
  );

  mcr_prefilter u_prefilter (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (1'b0),
    .cfg_enable      (cfg_enable),
    .cfg_width       (cfg_width),
    .cfg_height      (cfg_height),
    .px_valid        (px_valid),
    .px_ready        (px_ready),
    .px_data         (px_data),
    .px_sof          (px_sof),
    .px_phase        (px_phase),
    .px_eol          (px_eol),
    .px_abort        (px_abort),
    .frame_start     (frame_start),
    .frame_phase     (frame_phase),
    .frame_last_line (frame_last_line),
    .flt_valid       (flt_valid),
    .flt_data        (flt_data),
    .flt_col         (flt_col),
    .flt_row         (flt_row),
    .flt_sof         (flt_sof),
    .flt_eof         (flt_eof),
    .flt_abort       (flt_abort),
    .flt_width       (flt_width),
    .flt_height      (flt_height)
  );

  // case files
  string case_name;
  logic [99:0] stream [200000];
  logic [79:0] expected [200000];
  logic [31:0] counts [5];
  int errors = 0;
  int next = 0;
  int starts = 0;
  int last_lines = 0;
  int overruns = 0;
  int beats = 0;
  int overlap = 0;
  int gated = 0;

  // the port drives after each rising pixel edge
  initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "back_to_back";
    end
    $readmemh({case_name, ".stream.hex"}, stream);
    $readmemh({case_name, ".expected.hex"}, expected);
    $readmemh({case_name, ".counts.hex"}, counts);
    if (counts[0] === 32'd0 || $isunknown(counts[0])) begin
      $display("FAIL %s: no case files", case_name);
      $finish;
    end

    // a falling edge, so that the reset flops clear from any start state
    #10;
    line_pix_rst = 1'b1;
    line_core_rst = 1'b1;
    repeat (6) @(posedge pix_clk);
    line_pix_rst = 1'b0;
    line_core_rst = 1'b0;
    repeat (4) @(posedge pix_clk);

    for (int n = 0; n < int'(counts[0]); n++) begin
      @(posedge pix_clk);
      #100;
      s_pix_tdata  = stream[n][63:0];
      s_pix_tuser  = stream[n][68:64];
      s_pix_tlast  = stream[n][69];
      s_pix_tvalid = stream[n][70];
      line_pix_rst  = stream[n][71];
      line_core_rst = stream[n][72];
      if (stream[n][96]) fork timed_reset(1'b1); join_none
      if (stream[n][97]) fork timed_reset(1'b0); join_none
      cfg_enable   = stream[n][73];
      cfg_width    = stream[n][84:74];
      cfg_height   = stream[n][95:85];
    end
    repeat (40) @(posedge pix_clk);

    if (next != int'(counts[1])) begin
      $display("ERROR %s: %0d of %0d expected beats seen", case_name, next, counts[1]);
      errors++;
    end
    if (starts != int'(counts[2]) || last_lines != int'(counts[3])) begin
      $display("ERROR %s: frame_start %0d (expected %0d), frame_last_line %0d (expected %0d)",
               case_name, starts, counts[2], last_lines, counts[3]);
      errors++;
    end
    if (overruns != int'(counts[4])) begin
      $display("ERROR %s: %0d fifo overruns (expected %0d)", case_name, overruns, counts[4]);
      errors++;
    end
    $display("%s: %0d beats, %0d frames, %0d errors", case_name, beats, starts, errors);
    $display("%s: %0d cycles with a flush beside input, %0d cycles gated by the flush", case_name, overlap, gated);
    $display("%s: %0d pixel resets cut an announced frame, flt_abort checked at the second edge", case_name, aborts_checked);
    if (errors == 0) begin
      $display("PASS %s", case_name);
    end else begin
      $display("FAIL %s", case_name);
    end
    $finish;
  end

  // a reset of the specification's minimum length, 13.56 ns, at a new phase of pix_clk each time
  localparam int RESET_MIN_PS = 2 * 5710 + 3 * 714;
  int timed_count = 0;

  task automatic timed_reset(input logic pixel);
    int offset;

    offset = (timed_count * 373) % 5710;
    timed_count++;
    #(offset);
    if (pixel) timed_pix_rst = 1'b1;
    else timed_core_rst = 1'b1;
    #(RESET_MIN_PS);
    timed_pix_rst = 1'b0;
    timed_core_rst = 1'b0;
  endtask

  // skip the rest of an aborted frame up to its marker
  task automatic skip_to(input logic [3:0] kind);
    while (next < int'(counts[1]) && expected[next][79:76] == 4'd0) begin
      next++;
    end
    if (next >= int'(counts[1]) || expected[next][79:76] != kind) begin
      $display("ERROR %s: unexpected %s at expected entry %0d", case_name, kind == 1 ? "flt_abort" : "core reset", next);
      errors++;
    end else begin
      next++;
    end
  endtask

  logic core_rst_seen = 1'b0;
  logic started = 1'b0;

  // the outputs count from the first edge that the core logic spends in reset
  always @(posedge core_clk) begin
    if (core_rst && !core_rst_seen && next != 0) begin
      skip_to(4'd2);
    end
    core_rst_seen <= core_rst;
    if (core_rst === 1'b1) started <= 1'b1;

    if (started && !core_rst) begin
      if (frame_start) starts++;
      if (frame_last_line) last_lines++;
      if (evt_fifo_overrun) overruns++;

      if (flt_abort) begin
        skip_to(4'd1);
      end

      if (flt_valid) begin
        logic [79:0] want;

        beats++;
        want = expected[next];
        if (next >= int'(counts[1]) || want[79:76] != 4'd0) begin
          $display("ERROR %s: extra beat row %0d col %0d", case_name, flt_row, flt_col);
          errors++;
        end else if (flt_data !== want[31:0] || flt_col !== want[39:32] || flt_row !== want[49:40]
                     || flt_sof !== want[50] || flt_eof !== want[51]
                     || flt_width !== want[63:53] || flt_height !== want[74:64]) begin
          if (errors < 20) begin
            $display("ERROR %s: entry %0d row %0d col %0d data %08x sof %b eof %b size %0dx%0d, expected row %0d col %0d data %08x sof %b eof %b size %0dx%0d",
                     case_name, next, flt_row, flt_col, flt_data, flt_sof, flt_eof, flt_width, flt_height,
                     want[49:40], want[39:32], want[31:0], want[50], want[51], want[63:53], want[74:64]);
          end
          errors++;
          next++;
        end else begin
          next++;
        end
      end
    end
  end

  // how often the flush meets the next frame
  always @(posedge core_clk) begin
    if (u_prefilter.flush_active && u_prefilter.in_active) overlap++;
    if (u_prefilter.offer && !u_prefilter.flush_ahead) gated++;
  end

  // announcement order: one open frame at a time, frame_start at least twelve cycles before its flt_sof
  int since_start = 0;
  logic announced = 1'b0;

  always @(posedge core_clk) begin
    if (core_rst || !started) begin
      announced <= 1'b0;
      since_start <= 0;
    end else begin
      since_start <= since_start + 1;
      if (frame_start) begin
        if (announced) begin
          $display("ERROR %s: frame_start while a frame is open", case_name);
          errors++;
        end
        announced <= 1'b1;
        since_start <= 0;
      end
      if (flt_sof && (!announced || since_start < 11)) begin
        $display("ERROR %s: flt_sof %0d cycles after frame_start", case_name, since_start + 1);
        errors++;
      end
      if (flt_eof || flt_abort) begin
        announced <= 1'b0;
      end
    end
  end

  // The pre-filter takes a pixel reset at the second core_clk edge after
  // pix_rst_n falls. px_abort is a register, high from the first core_clk edge
  // after the fall to the third after the rise. A frame announced and in
  // capture at the second edge gets flt_abort from that edge, and none comes
  // from the first, unless a framing error or the core reset acts there.
  bit   pix_low_since = 1'b1;
  bit   pix_low_before = 1'b1;
  bit   core_low_since = 1'b1;
  bit   core_cut = 1'b0;
  logic abort_expected = 1'b1;
  int   edges_after_fall = 99;
  longint rise_on_edge_at = -1;
  int   aborts_checked = 0;
  bit   fall_on_edge = 1'b0;

  // A change in the same time step as a core_clk edge may be taken at that
  // edge or the next, so px_abort may take either value at the one edge where
  // this shows, the edge of the change after a fall and two edges after it
  // after a rise.
  function automatic bit on_core_edge();
    return (($time - 357) % 714) == 0;
  endfunction

  always @(negedge pix_rst_n) begin
    pix_low_since = 1'b1;
    fall_on_edge = on_core_edge();
    edges_after_fall = fall_on_edge ? 99 : 0;
    #1;
    if (started && !fall_on_edge && px_abort !== abort_expected) begin
      $display("ERROR %s: px_abort changed with the pixel reset input at %0t ps, before a core_clk edge", case_name, $time);
      errors++;
    end
  end

  always @(posedge pix_rst_n) begin
    if (on_core_edge()) rise_on_edge_at = $time;
  end

  always @(negedge core_rst_n) begin
    core_low_since = 1'b1;
  end

  always @(posedge core_clk) begin
    bit framing;
    bit open_frame;
    bit low_now;
    framing    = u_prefilter.framing_error;
    open_frame = u_prefilter.in_active && !u_prefilter.start_waiting;
    low_now    = pix_low_since || !pix_rst_n;
    abort_expected <= low_now || pix_low_before;
    pix_low_before = low_now;
    pix_low_since  = !pix_rst_n;
    if (edges_after_fall < 99) edges_after_fall++;
    if (edges_after_fall == 1) core_cut = core_low_since || !core_rst_n;
    core_low_since = !core_rst_n;
    #1;
    if (fall_on_edge || $time == rise_on_edge_at + 2 * 714 + 1) begin
      abort_expected = px_abort;
      fall_on_edge   = 1'b0;
    end
    if (started && px_abort !== abort_expected) begin
      $display("ERROR %s: px_abort %b, expected %b from pix_rst_n at %0t ps", case_name, px_abort, abort_expected, $time);
      errors++;
    end
    if (started && edges_after_fall == 1 && flt_abort && !framing) begin
      $display("ERROR %s: flt_abort at the first core_clk edge after pix_rst_n fell", case_name);
      errors++;
    end
    if (started && edges_after_fall == 2) begin
      if (flt_abort !== (open_frame && !core_cut)) begin
        $display("ERROR %s: flt_abort %b at the second core_clk edge after pix_rst_n fell, expected %b",
                 case_name, flt_abort, open_frame && !core_cut);
        errors++;
      end
      if (open_frame && !core_cut) aborts_checked++;
    end
  end

  // port rules, from the first clock edge in reset on
  logic core_rst_held = 1'b0;
  logic fifo_rst_held = 1'b0;

  logic reset_seen = 1'b0;

  always @(posedge core_clk) begin
    core_rst_held <= core_rst;
    fifo_rst_held <= core_rst_async || pix_rst_core_async;
    if (core_rst_held && core_rst) reset_seen <= 1'b1;
  end

  // the read side offers nothing after an edge at which its reset was asserted
  always @(posedge core_clk) begin
    if (fifo_rst_held && px_valid) begin
      $display("ERROR: pixel fifo offers a beat in reset");
      errors++;
    end
    if (reset_seen
        && $isunknown({px_valid, px_ready, px_abort, evt_fifo_overrun, frame_start, frame_last_line,
                       flt_valid, flt_sof, flt_eof, flt_abort})) begin
      $display("ERROR: control output unknown after reset");
      errors++;
    end
    if (core_rst_held && core_rst && (flt_valid || frame_start)) begin
      $display("ERROR: pre-filter output in reset");
      errors++;
    end
  end

endmodule
