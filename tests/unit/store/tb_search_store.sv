`timescale 1ps/1ps

module tb_search_store;

  localparam int OP_WORDS     = 8192;
  localparam int PIXEL_WORDS  = 131072;
  localparam int EXPECT_WORDS = 65536;
  localparam int TIMEOUT      = 200000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #357 clk = ~clk;

  // store ports
  logic [7:0][9:0]      cfg_window_x = '0;
  logic [7:0][9:0]      cfg_window_y = '0;
  logic [7:0]           cfg_window_enable = '0;
  logic [7:0]           cfg_window_diaphragm = '0;
  logic [7:0][7:0]      cfg_window_weight = '0;
  logic [7:0][9:0]      cfg_template_x = '0;
  logic [7:0][9:0]      cfg_template_y = '0;
  logic [7:0]           cmd_capture_template = '0;
  logic                 frame_start = 1'b0;
  logic [3:0]           frame_phase = '0;
  logic                 flt_valid = 1'b0;
  logic [31:0]          flt_data = '0;
  logic [7:0]           flt_col = '0;
  logic [9:0]           flt_row = '0;
  logic                 flt_sof = 1'b0;
  logic                 flt_eof = 1'b0;
  logic                 flt_abort = 1'b0;
  logic [10:0]          flt_width = '0;
  logic [10:0]          flt_height = '0;
  logic                 job_valid;
  logic                 job_ready = 1'b0;
  logic [2:0]           job_window;
  logic                 job_slot;
  logic                 rd_valid = 1'b0;
  logic                 rd_ready;
  logic                 rd_template = 1'b0;
  logic [2:0]           rd_index = '0;
  logic [9:0]           rd_addr = '0;
  logic                 rd_data_valid;
  logic [63:0]          rd_data;
  logic [7:0][17:0]     tpl_sum;
  logic [7:0][25:0]     tpl_sumsq;
  logic                 res_valid = 1'b0;
  logic [2:0]           res_window = '0;
  logic                 res_slot = 1'b0;
  logic                 fe_valid;
  logic                 fe_slot;
  logic                 fe_tracked;
  logic [7:0]           fe_complete;
  logic [3:0]           fe_phase;
  logic [1:0][7:0][9:0] ctx_window_x;
  logic [1:0][7:0][9:0] ctx_window_y;
  logic [1:0][7:0][9:0] ctx_template_x;
  logic [1:0][7:0][9:0] ctx_template_y;
  logic [1:0][7:0][7:0] ctx_weight;
  logic [1:0][7:0]      ctx_diaphragm;
  logic                 fit_done_valid = 1'b0;
  logic                 fit_done_slot = 1'b0;
  logic                 evt_untracked;

  mcr_search_store dut (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (1'b0),
    .cfg_window_x         (cfg_window_x),
    .cfg_window_y         (cfg_window_y),
    .cfg_window_enable    (cfg_window_enable),
    .cfg_window_diaphragm (cfg_window_diaphragm),
    .cfg_window_weight    (cfg_window_weight),
    .cfg_template_x       (cfg_template_x),
    .cfg_template_y       (cfg_template_y),
    .cmd_capture_template (cmd_capture_template),
    .frame_start          (frame_start),
    .frame_phase          (frame_phase),
    .flt_valid            (flt_valid),
    .flt_data             (flt_data),
    .flt_col              (flt_col),
    .flt_row              (flt_row),
    .flt_sof              (flt_sof),
    .flt_eof              (flt_eof),
    .flt_abort            (flt_abort),
    .flt_width            (flt_width),
    .flt_height           (flt_height),
    .job_valid            (job_valid),
    .job_ready            (job_ready),
    .job_window           (job_window),
    .job_slot             (job_slot),
    .rd_valid             (rd_valid),
    .rd_ready             (rd_ready),
    .rd_template          (rd_template),
    .rd_index             (rd_index),
    .rd_addr              (rd_addr),
    .rd_data_valid        (rd_data_valid),
    .rd_data              (rd_data),
    .tpl_sum              (tpl_sum),
    .tpl_sumsq            (tpl_sumsq),
    .res_valid            (res_valid),
    .res_window           (res_window),
    .res_slot             (res_slot),
    .fe_valid             (fe_valid),
    .fe_slot              (fe_slot),
    .fe_tracked           (fe_tracked),
    .fe_complete          (fe_complete),
    .fe_phase             (fe_phase),
    .ctx_window_x         (ctx_window_x),
    .ctx_window_y         (ctx_window_y),
    .ctx_template_x       (ctx_template_x),
    .ctx_template_y       (ctx_template_y),
    .ctx_weight           (ctx_weight),
    .ctx_diaphragm        (ctx_diaphragm),
    .fit_done_valid       (fit_done_valid),
    .fit_done_slot        (fit_done_slot),
    .evt_untracked        (evt_untracked)
  );

  // case files
  logic [31:0] ops         [OP_WORDS];
  logic [31:0] pixels      [PIXEL_WORDS];
  logic [31:0] expect_addr [EXPECT_WORDS];
  logic [63:0] expect_data [EXPECT_WORDS];

  int errors = 0;
  int untracked_events = 0;

  task automatic fail(input string what);
    errors++;
    $display("FAIL %0t: %s", $time, what);
  endtask

  // frame ends, in order
  logic [15:0] fe_log [64];
  int          fe_count = 0;
  int          fe_read = 0;

  always @(posedge clk) begin
    if (!rst) begin
      if (fe_valid && $test$plusargs("verbose")) begin
        $display("%0t frame end slot %0d tracked %0d complete %02h phase %0d", $time, fe_slot, fe_tracked,
                 fe_complete, fe_phase);
      end
      if (job_valid && job_ready && $test$plusargs("verbose")) begin
        $display("%0t job window %0d slot %0d", $time, job_window, job_slot);
      end
      if (fe_valid) begin
        fe_log[fe_count % 64] <= {2'b0, fe_phase, fe_complete, fe_tracked, fe_slot};
        fe_count <= fe_count + 1;
      end
      if (evt_untracked) begin
        untracked_events <= untracked_events + 1;
      end
      if (evt_untracked != (fe_valid & ~fe_tracked)) begin
        fail("evt_untracked differs from an untracked frame end");
      end
    end
  end

  // job offers held until taken
  // a held write withdraws the offer and shows at no port, so its flag is read inside the store
  bit         offer_open = 1'b0;
  logic [2:0] offer_window;
  logic       offer_slot;
  int         offer_waits [8];
  int         offer_write_waits = 0;

  initial begin
    for (int k = 0; k < 8; k++) begin
      offer_waits[k] = 0;
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      offer_open <= 1'b0;
    end else begin
      if (offer_open && job_valid && (job_window != offer_window || job_slot != offer_slot)) begin
        fail($sformatf("job offer of window %0d slot %0d changed to window %0d slot %0d before it was taken",
                       offer_window, offer_slot, job_window, job_slot));
      end
      if (offer_open && !job_valid && !dut.write_pending) begin
        fail($sformatf("job offer of window %0d withdrawn before it was taken", offer_window));
        offer_open <= 1'b0;
      end else if (offer_open && !job_valid) begin
        offer_write_waits <= offer_write_waits + 1;
      end else if (job_valid && !job_ready) begin
        offer_open              <= 1'b1;
        offer_window            <= job_window;
        offer_slot              <= job_slot;
        offer_waits[job_window] <= offer_waits[job_window] + 1;
      end else if (job_valid && job_ready) begin
        offer_open <= 1'b0;
      end
    end
  end

  // row fetches: requests and in-order responses
  int reads_sent = 0;
  int reads_back = 0;
  int read_base = 0;
  int read_total = 0;
  bit read_busy = 1'b0;

  always @(posedge clk) begin
    if (rd_data_valid) begin
      if (!read_busy || reads_back >= read_total) begin
        fail("read data without a request");
      end else if (rd_data !== expect_data[read_base + reads_back]) begin
        fail($sformatf("read %0h: got %016h expected %016h", expect_addr[read_base + reads_back],
                       rd_data, expect_data[read_base + reads_back]));
      end
      reads_back <= reads_back + 1;
    end
  end

  // reads held back by a capture write on their macro
  int read_stalls = 0;

  always @(posedge clk) begin
    if (!rst && dut.u_memory.issue_pending && !dut.u_memory.issue) begin
      read_stalls <= read_stalls + 1;
    end
  end

  always @(posedge clk) begin
    if (rd_valid && rd_ready) begin
      reads_sent <= reads_sent + 1;
    end
  end

  task automatic read_check(input int base, input int count);
    int wait_cycles;
    @(negedge clk);
    read_base  = base;
    read_total = count;
    reads_sent = 0;
    reads_back = 0;
    read_busy  = 1'b1;
    forever begin
      if (reads_sent >= count) begin
        rd_valid = 1'b0;
        break;
      end
      rd_valid    = ($urandom_range(0, 7) != 0);
      rd_template = expect_addr[base + reads_sent][16];
      rd_index    = expect_addr[base + reads_sent][14:12];
      rd_addr     = expect_addr[base + reads_sent][9:0];
      @(negedge clk);
    end
    wait_cycles = 0;
    while (reads_back < count && wait_cycles < 100) begin
      @(negedge clk);
      wait_cycles++;
    end
    if (reads_back != count) begin
      fail($sformatf("%0d of %0d reads answered", reads_back, count));
    end
    read_busy = 1'b0;
  endtask

  // filtered frame, gap idle cycles between beats; a frame cut by an abort may be followed by
  // a frame_start after_abort cycles after flt_abort (0: with it, negative: none)
  task automatic stream(input int width, input int height, input int offset, input int gap,
                        input int stop, input int start_beat, input int start_phase,
                        input bit reset_at_stop, input int after_abort = -1, input int after_phase = 0);
    int beats;
    int n;
    beats = width / 4 * height;
    if (stop < 0 || stop > beats) begin
      stop = beats;
    end
    flt_width  = 11'(width);
    flt_height = 11'(height);
    for (n = 0; n < beats && n < stop; n++) begin
      if (n == start_beat) begin
        frame_start = 1'b1;
        frame_phase = 4'(start_phase);
        @(negedge clk);
        frame_start = 1'b0;
      end
      flt_valid = 1'b1;
      flt_data  = pixels[offset + n];
      flt_col   = 8'(n % (width / 4));
      flt_row   = 10'(n / (width / 4));
      flt_sof   = (n == 0);
      flt_eof   = (n == beats - 1);
      @(negedge clk);
      flt_valid = 1'b0;
      flt_sof   = 1'b0;
      flt_eof   = 1'b0;
      repeat (gap) @(negedge clk);
    end
    if (stop < beats && reset_at_stop) begin
      rst = 1'b1;
      repeat (4) @(negedge clk);
      rst = 1'b0;
    end else if (stop < beats) begin
      flt_abort = 1'b1;
      if (after_abort == 0) begin
        frame_start = 1'b1;
        frame_phase = 4'(after_phase);
      end
      @(negedge clk);
      flt_abort   = 1'b0;
      frame_start = 1'b0;
      if (after_abort > 0) begin
        repeat (after_abort - 1) @(negedge clk);
        frame_start = 1'b1;
        frame_phase = 4'(after_phase);
        @(negedge clk);
        frame_start = 1'b0;
      end
    end
    repeat (8) @(negedge clk);
  endtask

  task automatic answer_job(input int window, input int slot, input int delay,
                            input int total, input int square, input int known);
    int wait_cycles = 0;
    @(negedge clk);
    while (!job_valid && wait_cycles < TIMEOUT) begin
      @(negedge clk);
      wait_cycles++;
    end
    if (!job_valid) begin
      fail($sformatf("no job, expected window %0d", window));
      return;
    end
    if (job_window != 3'(window) || job_slot != 1'(slot)) begin
      fail($sformatf("job window %0d slot %0d, expected %0d slot %0d", job_window, job_slot, window, slot));
    end
    if (known != 0 && (tpl_sum[window] != 18'(total) || tpl_sumsq[window] != 26'(square))) begin
      fail($sformatf("template %0d sums %0d %0d at its job, expected %0d %0d", window,
                     tpl_sum[window], tpl_sumsq[window], total, square));
    end
    job_ready = 1'b1;
    @(negedge clk);
    job_ready = 1'b0;
    repeat (delay) begin
      @(negedge clk);
      if (known != 0 && (tpl_sum[window] != 18'(total) || tpl_sumsq[window] != 26'(square))) begin
        fail($sformatf("template %0d sums moved during its job", window));
      end
    end
    res_valid  = 1'b1;
    res_window = 3'(window);
    res_slot   = 1'(slot);
    @(negedge clk);
    res_valid = 1'b0;
  endtask

  task automatic check_frame_end(input int slot, input int tracked, input int complete, input int phase);
    int wait_cycles = 0;
    logic [15:0] entry;
    while (fe_read >= fe_count && wait_cycles < TIMEOUT) begin
      @(negedge clk);
      wait_cycles++;
    end
    if (fe_read >= fe_count) begin
      fail("missing frame end");
      return;
    end
    entry = fe_log[fe_read % 64];
    fe_read++;
    if (entry != {2'b0, 4'(phase), 8'(complete), 1'(tracked), 1'(slot)}) begin
      fail($sformatf("frame end phase %0d complete %02h tracked %0d slot %0d, expected %0d %02h %0d %0d",
                     entry[13:10], entry[9:2], entry[1], entry[0], phase, complete, tracked, slot));
    end
  endtask

  task automatic check_context(input int slot, input int k, input int wx, input int wy,
                               input int tx, input int ty, input int weight);
    if (ctx_window_x[slot][k] != 10'(wx) || ctx_window_y[slot][k] != 10'(wy) ||
        ctx_template_x[slot][k] != 10'(tx) || ctx_template_y[slot][k] != 10'(ty) ||
        {ctx_weight[slot][k], ctx_diaphragm[slot][k]} != 9'(weight)) begin
      fail($sformatf("slot %0d window %0d context %0d,%0d %0d,%0d %0h, expected %0d,%0d %0d,%0d %0h", slot, k,
                     ctx_window_x[slot][k], ctx_window_y[slot][k], ctx_template_x[slot][k],
                     ctx_template_y[slot][k], {ctx_weight[slot][k], ctx_diaphragm[slot][k]},
                     wx, wy, tx, ty, weight));
    end
  endtask

  // operation list
  string case_dir;
  int pc;
  int background_start;
  int background_count;
  int background_delay;
  logic [31:0] background_job [8];
  logic [31:0] f [8];

  initial begin
    if (!$value$plusargs("case=%s", case_dir)) begin
      $display("BENCH FAIL no +case=DIR");
      $finish;
    end
    $readmemh({case_dir, "/ops.hex"}, ops);
    $readmemh({case_dir, "/pixels.hex"}, pixels);
    $readmemh({case_dir, "/expect_addr.hex"}, expect_addr);
    $readmemh({case_dir, "/expect_data.hex"}, expect_data);

    repeat (10) @(negedge clk);
    rst = 1'b0;
    repeat (5) @(negedge clk);

    pc = 0;
    forever begin
      for (int i = 0; i < 8; i++) begin
        f[i] = ops[pc + i];
      end
      pc += 8;
      case (f[0])
        0: break;
        1: repeat (f[1]) @(negedge clk);
        2: begin
          cfg_window_x[f[1]]         = 10'(f[2]);
          cfg_window_y[f[1]]         = 10'(f[3]);
          cfg_window_enable[f[1]]    = f[4][0];
          cfg_window_diaphragm[f[1]] = f[5][0];
          cfg_window_weight[f[1]]    = 8'(f[6]);
          @(negedge clk);
        end
        3: begin
          cfg_template_x[f[1]] = 10'(f[2]);
          cfg_template_y[f[1]] = 10'(f[3]);
          @(negedge clk);
        end
        4: begin
          cmd_capture_template = 8'(f[1]);
          @(negedge clk);
          cmd_capture_template = '0;
        end
        5: begin
          frame_start = 1'b1;
          frame_phase = 4'(f[1]);
          @(negedge clk);
          frame_start = 1'b0;
          repeat (20) @(negedge clk);
        end
        6: stream(f[1], f[2], f[3], f[4], f[5], f[6], f[7], 1'b0);
        17: stream(f[1], f[2], f[3], f[4], f[5], 32'hFFFFFFFF, 0, 1'b1);
        23: stream(f[1], f[2], f[3], f[4], f[5], f[6], f[7][3:0], 1'b0, f[7] >> 8, f[7][7:4]);
        7: answer_job(f[1], f[2], f[3], f[4], f[5], f[6]);
        8: check_frame_end(f[1], f[2], f[3], f[4]);
        9: begin
          fit_done_valid = 1'b1;
          fit_done_slot  = f[1][0];
          @(negedge clk);
          fit_done_valid = 1'b0;
        end
        10: read_check(f[1], f[2]);
        11: begin
          if (tpl_sum[f[1]] != 18'(f[2]) || tpl_sumsq[f[1]] != 26'(f[3])) begin
            fail($sformatf("template %0d sums %0d %0d, expected %0d %0d", f[1], tpl_sum[f[1]],
                           tpl_sumsq[f[1]], f[2], f[3]));
          end
        end
        12: begin
          if (untracked_events != f[1]) begin
            fail($sformatf("%0d untracked frames, expected %0d", untracked_events, f[1]));
          end
        end
        13: begin
          repeat (f[1]) begin
            @(negedge clk);
            if (job_valid) begin
              fail($sformatf("unexpected job for window %0d", job_window));
              break;
            end
          end
        end
        14: begin
          background_start = f[1];
          background_count = f[2];
          background_delay = f[3];
          fork
            begin
              repeat (background_delay) @(negedge clk);
              read_check(background_start, background_count);
            end
          join_none
        end
        15: wait fork;
        19: begin
          background_job = f;
          fork
            answer_job(background_job[1], background_job[2], background_job[3], background_job[4],
                       background_job[5], background_job[6]);
          join_none
        end
        18: begin
          if (read_stalls == 0) begin
            fail("no read met a capture write");
          end
        end
        16: check_context(f[1], f[2], f[3], f[4], f[5], f[6], f[7]);
        20: begin
          frame_phase = 4'(f[1]);
          @(negedge clk);
        end
        21: begin
          if (offer_waits[f[1]] == 0) begin
            fail($sformatf("no offer of window %0d waited to be taken", f[1]));
          end
          offer_waits[f[1]] = 0;
        end
        22: begin
          if (offer_write_waits == 0) begin
            fail("no job offer met a held write");
          end
        end
        default: begin
          fail($sformatf("bad operation %0d", f[0]));
          break;
        end
      endcase
    end

    repeat (20) @(negedge clk);
    if (fe_read != fe_count) begin
      fail($sformatf("%0d frame ends not expected", fe_count - fe_read));
    end
    if (job_valid) begin
      fail("job left over");
    end
    if (errors == 0) begin
      $display("BENCH PASS %s", case_dir);
    end else begin
      $display("BENCH FAIL %s: %0d errors", case_dir, errors);
    end
    $finish;
  end

  initial begin
    #(64'd2000000000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
