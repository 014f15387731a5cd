`timescale 1ps/1ps

module mcr_fit_tb;
  import mcr_pkg::*;

  localparam int PERIOD = 714;
  localparam int FIT_TIMEOUT = 40000;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #(PERIOD / 2) clk = ~clk;

  logic [2:0]             cfg_update_shift = '0;
  logic                   cfg_resp_enable = 1'b0;
  logic [15:0]            cfg_resp_scale_x = '0;
  logic [15:0]            cfg_resp_scale_y = '0;
  logic [31:0]            cfg_det_threshold = '0;
  logic                   frame_last_line = 1'b0;
  logic                   res_valid = 1'b0;
  logic [2:0]             res_window = '0;
  logic                   res_slot = 1'b0;
  logic                   res_found = 1'b0;
  logic [7:0]             res_dx = '0;
  logic [7:0]             res_dy = '0;
  logic                   res_edge_x = 1'b0;
  logic                   res_edge_y = 1'b0;
  logic                   fe_valid = 1'b0;
  logic                   fe_slot = 1'b0;
  logic                   fe_tracked = 1'b0;
  logic [7:0]             fe_complete = '0;
  logic [3:0]             fe_phase = '0;
  logic [1:0][7:0][9:0]   ctx_window_x = '0;
  logic [1:0][7:0][9:0]   ctx_window_y = '0;
  logic [1:0][7:0][9:0]   ctx_template_x = '0;
  logic [1:0][7:0][9:0]   ctx_template_y = '0;
  logic [1:0][7:0][7:0]   ctx_weight = '0;
  logic [1:0][7:0]        ctx_diaphragm = '0;
  logic                   fit_done_valid;
  logic                   fit_done_slot;
  logic                   ovl_hold;
  logic [3:0]             ovl_phase;
  logic [3:0]             pt_index = '0;
  logic [ENTRY_WIDTH-1:0] pt_entry;
  logic [3:0]             reg_phase_index = '0;
  logic [ENTRY_WIDTH-1:0] reg_phase_entry;
  logic [7:0][19:0]       result;
  logic [15:0]            fit_status_next;
  logic                   evt_fit_done;
  logic                   evt_fallback;
  logic                   evt_unchanged;

  mcr_fit dut (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (1'b0),
    .cfg_update_shift  (cfg_update_shift),
    .cfg_resp_enable   (cfg_resp_enable),
    .cfg_resp_scale_x  (cfg_resp_scale_x),
    .cfg_resp_scale_y  (cfg_resp_scale_y),
    .cfg_det_threshold (cfg_det_threshold),
    .frame_last_line   (frame_last_line),
    .res_valid         (res_valid),
    .res_window        (res_window),
    .res_slot          (res_slot),
    .res_found         (res_found),
    .res_dx            (res_dx),
    .res_dy            (res_dy),
    .res_edge_x        (res_edge_x),
    .res_edge_y        (res_edge_y),
    .fe_valid          (fe_valid),
    .fe_slot           (fe_slot),
    .fe_tracked        (fe_tracked),
    .fe_complete       (fe_complete),
    .fe_phase          (fe_phase),
    .ctx_window_x      (ctx_window_x),
    .ctx_window_y      (ctx_window_y),
    .ctx_template_x    (ctx_template_x),
    .ctx_template_y    (ctx_template_y),
    .ctx_weight        (ctx_weight),
    .ctx_diaphragm     (ctx_diaphragm),
    .fit_done_valid    (fit_done_valid),
    .fit_done_slot     (fit_done_slot),
    .ovl_hold          (ovl_hold),
    .ovl_phase         (ovl_phase),
    .pt_index          (pt_index),
    .pt_entry          (pt_entry),
    .reg_phase_index   (reg_phase_index),
    .reg_phase_entry   (reg_phase_entry),
    .result            (result),
    .fit_status_next   (fit_status_next),
    .evt_fit_done      (evt_fit_done),
    .evt_fallback      (evt_fallback),
    .evt_unchanged     (evt_unchanged)
  );

  int passed = 0;
  int failed = 0;
  int frame_number = 0;
  int longest_fit = 0;
  string case_name;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      failed++;
      $display("FAIL %s frame %0d: %s", case_name, frame_number, what);
    end
  endtask

  task automatic tick(input int cycles = 1);
    repeat (cycles) @(posedge clk);
    #1;
  endtask

  // frame under test
  typedef struct {
    int slot;
    int phase;
    int tracked;
    int last_line;
    int shift;
    int resp;
    int scale_x;
    int scale_y;
    int threshold;
    int complete;
    int windows [8][11];
    int status;
    logic [ENTRY_WIDTH-1:0] entry;
  } frame_t;

  task automatic read_frame(input int file, output frame_t f);
    string word;
    int count;
    count = $fscanf(file, "%d %d %d %d %d %d %d %d %d %d", f.slot, f.phase, f.tracked, f.last_line,
                    f.shift, f.resp, f.scale_x, f.scale_y, f.threshold, f.complete);
    for (int k = 0; k < 8; k++) begin
      count = $fscanf(file, "%s", word);
      for (int i = 0; i < 11; i++) begin
        count = $fscanf(file, "%d", f.windows[k][i]);
      end
    end
    count = $fscanf(file, "%s %d %h", word, f.status, f.entry);
  endtask

  task automatic apply_registers(input frame_t f);
    cfg_update_shift = 3'(f.shift);
    cfg_resp_enable = 1'(f.resp);
    cfg_resp_scale_x = 16'(f.scale_x);
    cfg_resp_scale_y = 16'(f.scale_y);
    cfg_det_threshold = 32'(f.threshold);
  endtask

  // context of the slot, the other slot keeps the last frame's
  task automatic load_context(input frame_t f);
    for (int k = 0; k < 8; k++) begin
      ctx_window_x[f.slot][k] = 10'(f.windows[k][0]);
      ctx_window_y[f.slot][k] = 10'(f.windows[k][1]);
      ctx_template_x[f.slot][k] = 10'(f.windows[k][2]);
      ctx_template_y[f.slot][k] = 10'(f.windows[k][3]);
      ctx_weight[f.slot][k] = 8'(f.windows[k][4]);
      ctx_diaphragm[f.slot][k] = 1'(f.windows[k][5]);
    end
  endtask

  task automatic last_line_pulse();
    frame_last_line = 1'b1;
    tick();
    frame_last_line = 1'b0;
    check(ovl_hold, "hold after the last line");
  endtask

  // one result, and the frame end in the same cycle when asked
  task automatic send_result(input frame_t f, input int k, input bit with_end);
    res_valid = 1'b1;
    res_window = 3'(k);
    res_slot = 1'(f.slot);
    res_found = 1'(f.windows[k][6]);
    res_dx = 8'(f.windows[k][7]);
    res_dy = 8'(f.windows[k][8]);
    res_edge_x = 1'(f.windows[k][9]);
    res_edge_y = 1'(f.windows[k][10]);
    if (with_end) begin
      fe_valid = 1'b1;
      fe_slot = 1'(f.slot);
      fe_tracked = 1'(f.tracked);
      fe_complete = 8'(f.complete);
      fe_phase = 4'(f.phase);
    end
    tick();
    res_valid = 1'b0;
    fe_valid = 1'b0;
    if (fit_done_valid) begin
      check(1'b0, "fit finished before its last result");
    end
    check(result[k] == {1'b1, res_edge_y, res_edge_x, res_found, res_dy, res_dx}, $sformatf("RESULT_%0d", k));
  endtask

  task automatic frame_end(input frame_t f);
    fe_valid = 1'b1;
    fe_slot = 1'(f.slot);
    fe_tracked = 1'(f.tracked);
    fe_complete = 8'(f.complete);
    fe_phase = 4'(f.phase);
    tick();
    fe_valid = 1'b0;
  endtask

  // the frame's completed windows in a shuffled order
  task automatic shuffle(input frame_t f, output int order [8], output int count);
    count = 0;
    for (int k = 0; k < 8; k++) begin
      if ((f.tracked != 0) && f.complete[k]) begin
        order[count] = k;
        count++;
      end
    end
    for (int i = count - 1; i > 0; i--) begin
      int j;
      int swap;
      j = $urandom_range(i, 0);
      swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
  endtask

  task automatic wait_fit(input int limit, input bit hold_expected, output bit seen);
    int cycles;
    seen = 1'b0;
    cycles = 0;
    while (!seen && (cycles < limit)) begin
      if (fit_done_valid) begin
        seen = 1'b1;
      end else begin
        check(ovl_hold == hold_expected, "hold while the fit runs");
        tick();
        cycles++;
      end
    end
    if (seen && (cycles > longest_fit)) begin
      longest_fit = cycles;
    end
  endtask

  // outputs of a finished fit, in the cycle of fit_done_valid
  task automatic check_fit(input frame_t f);
    check(fit_done_slot == 1'(f.slot), "freed slot");
    check(evt_fit_done, "fit done event");
    check(fit_status_next == 16'(f.status), $sformatf("status %h, expected %h", fit_status_next, 16'(f.status)));
    check(evt_fallback == (f.status[1:0] == 2'd1), "fallback event");
    check(evt_unchanged == (f.status[1:0] == 2'd2), "unchanged event");
    reg_phase_index = 4'(f.phase);
    pt_index = 4'(f.phase);
    tick();
    check(reg_phase_entry == f.entry, $sformatf("entry %h, expected %h", reg_phase_entry, f.entry));
    check(pt_entry == f.entry, "entry on the warp port");
  endtask

  task automatic run_frame(input frame_t f);
    int order [8];
    int count;
    int early;
    bit seen;

    frame_number++;
    apply_registers(f);
    load_context(f);
    if (f.last_line != 0) begin
      last_line_pulse();
    end

    // some results before the frame end and some after
    shuffle(f, order, count);
    early = (count == 0) ? 0 : $urandom_range(count, 0);
    for (int i = 0; i < early; i++) begin
      tick($urandom_range(3, 0));
      send_result(f, order[i], 1'b0);
    end
    tick($urandom_range(3, 0));
    frame_end(f);
    for (int i = early; i < count; i++) begin
      tick($urandom_range(40, 1));
      check(ovl_hold == (f.last_line != 0), "hold while results are missing");
      send_result(f, order[i], 1'b0);
    end

    if (f.tracked == 0) begin
      wait_fit(400, 1'b0, seen);
      check(!seen, "untracked frame was fitted");
      check(!ovl_hold, "hold after an untracked frame");
      if (f.last_line != 0) begin
        check(ovl_phase == 4'(f.phase), "overlay phase after an untracked frame");
      end
      return;
    end

    wait_fit(FIT_TIMEOUT, f.last_line != 0, seen);
    check(seen, "fit timed out");
    tick(0);
    check(!ovl_hold, "hold after the fit");
    if (f.last_line != 0) begin
      check(ovl_phase == 4'(f.phase), "overlay phase");
    end
    check_fit(f);
    tick(2);
  endtask

  // two frames waiting at once: the first lacks a result until the second has ended, and the
  // second's last result comes in the cycle of its frame end
  task automatic run_pair(input frame_t first, input frame_t second);
    int order_first [8];
    int order_second [8];
    int count_first;
    int count_second;
    bit seen;

    frame_number++;
    apply_registers(first);
    load_context(first);
    last_line_pulse();
    shuffle(first, order_first, count_first);
    for (int i = 0; i < count_first - 1; i++) begin
      send_result(first, order_first[i], 1'b0);
    end
    frame_end(first);

    load_context(second);
    last_line_pulse();
    shuffle(second, order_second, count_second);
    for (int i = 0; i < count_second - 1; i++) begin
      send_result(second, order_second[i], 1'b0);
    end
    send_result(second, order_second[count_second - 1], 1'b1);

    wait_fit(200, 1'b1, seen);
    check(!seen, "a fit ran before the first frame's last result");
    check(ovl_phase == 4'(second.phase), "overlay phase names the newest frame");
    send_result(first, order_first[count_first - 1], 1'b0);

    wait_fit(FIT_TIMEOUT, 1'b1, seen);
    check(seen, "first fit timed out");
    tick(0);
    check(ovl_hold, "hold until the second fit");
    check_fit(first);

    frame_number++;
    wait_fit(FIT_TIMEOUT, 1'b1, seen);
    check(seen, "second fit timed out");
    tick(0);
    check(!ovl_hold, "hold after both fits");
    check_fit(second);
    tick(2);
  endtask

  task automatic check_cleared();
    for (int e = 0; e < PHASE_BINS; e++) begin
      reg_phase_index = 4'(e);
      pt_index = 4'(15 - e);
      tick();
      check(reg_phase_entry == '0, $sformatf("entry %0d after reset", e));
      check(pt_entry == '0, $sformatf("warp entry %0d after reset", 15 - e));
    end
    check(!ovl_hold, "hold after reset");
    check(ovl_phase == '0, "overlay phase after reset");
    check(result == '0, "RESULT_k after reset");
  endtask

  // a core reset of one cycle while a fit runs
  task automatic run_reset(input frame_t f, input int delay);
    int order [8];
    int count;
    bit seen;

    frame_number++;
    apply_registers(f);
    load_context(f);
    last_line_pulse();
    shuffle(f, order, count);
    for (int i = 0; i < count; i++) begin
      send_result(f, order[i], 1'b0);
    end
    frame_end(f);
    tick(delay);
    rst = 1'b1;
    tick();
    rst = 1'b0;
    check(!fit_done_valid && !evt_fit_done, "fit events in reset");
    check(!ovl_hold, "hold after a reset in a fit");
    wait_fit(FIT_TIMEOUT / 4, 1'b0, seen);
    check(!seen, "a fit finished after the reset");
    check_cleared();
  endtask

  initial begin
    string path;
    string word;
    int file;
    int count;
    int delay;
    int failed_before;
    frame_t first;
    frame_t second;

    if (!$value$plusargs("cases=%s", path)) begin
      $fatal(1, "no +cases file");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end

    tick(4);
    rst = 1'b0;
    tick();
    check_cleared();

    while (!$feof(file)) begin
      count = $fscanf(file, "%s", word);
      if (count != 1) begin
        break;
      end
      failed_before = failed;
      if (word == "#") begin
        void'($fgets(word, file));
      end else if (word == "case") begin
        count = $fscanf(file, "%s", case_name);
      end else if (word == "frame") begin
        read_frame(file, first);
        run_frame(first);
        passed++;
      end else if (word == "pair") begin
        count = $fscanf(file, "%s", word);
        read_frame(file, first);
        count = $fscanf(file, "%s", word);
        read_frame(file, second);
        run_pair(first, second);
        passed++;
      end else if (word == "reset") begin
        count = $fscanf(file, "%d %s", delay, word);
        read_frame(file, first);
        run_reset(first, delay);
        passed++;
      end else if (word == "end") begin
        break;
      end
      if (failed != failed_before) begin
        passed--;
      end
    end
    $fclose(file);

    // a core reset clears the table
    rst = 1'b1;
    tick(2);
    rst = 1'b0;
    tick();
    check_cleared();

    $display("%s: longest fit %0d cycles after the last input", case_name, longest_fit);
    $display("%s: %0d passed, %0d failed", case_name, passed, failed);
    if (failed != 0) begin
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

  initial begin
    #(64'd2000000000);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
