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
  int          slot;
  int          phase;
  int          tracked;
  int          last_line;
  int          complete;
  int          window_values [8][11];
  int          status_expected;
  logic [ENTRY_WIDTH-1:0] entry_expected;
  int          order [8];
  int          sent;
  logic [1:0][7:0] sent_mask;

  task automatic send_result(input int k);
    res_valid = 1'b1;
    res_window = 3'(k);
    res_slot = 1'(slot);
    res_found = 1'(window_values[k][6]);
    res_dx = 8'(window_values[k][7]);
    res_dy = 8'(window_values[k][8]);
    res_edge_x = 1'(window_values[k][9]);
    res_edge_y = 1'(window_values[k][10]);
    tick();
    res_valid = 1'b0;
    sent_mask[slot][k] = 1'b1;
    if (fit_done_valid) begin
      check(1'b0, "fit finished before its last result");
    end
    check(result[k] == {1'b1, res_edge_y, res_edge_x, res_found, res_dy, res_dx}, $sformatf("RESULT_%0d", k));
  endtask

  task automatic run_frame();
    int early;
    int cycles;
    bit done_seen;

    frame_number++;

    // context of the slot, the other slot keeps the last frame's
    for (int k = 0; k < 8; k++) begin
      ctx_window_x[slot][k] = 10'(window_values[k][0]);
      ctx_window_y[slot][k] = 10'(window_values[k][1]);
      ctx_template_x[slot][k] = 10'(window_values[k][2]);
      ctx_template_y[slot][k] = 10'(window_values[k][3]);
      ctx_weight[slot][k] = 8'(window_values[k][4]);
      ctx_diaphragm[slot][k] = 1'(window_values[k][5]);
    end

    if (last_line != 0) begin
      frame_last_line = 1'b1;
      tick();
      frame_last_line = 1'b0;
      check(ovl_hold, "hold after the last line");
    end

    // results in a shuffled order, some before and some after the frame end
    sent = 0;
    for (int k = 0; k < 8; k++) begin
      if ((tracked != 0) && complete[k]) begin
        order[sent] = k;
        sent++;
      end
    end
    for (int i = sent - 1; i > 0; i--) begin
      int j;
      int swap;
      j = $urandom_range(i, 0);
      swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
    early = (sent == 0) ? 0 : $urandom_range(sent, 0);
    for (int i = 0; i < early; i++) begin
      tick($urandom_range(3, 0));
      send_result(order[i]);
    end

    tick($urandom_range(3, 0));
    fe_valid = 1'b1;
    fe_slot = 1'(slot);
    fe_tracked = 1'(tracked);
    fe_complete = 8'(complete);
    fe_phase = 4'(phase);
    tick();
    fe_valid = 1'b0;

    for (int i = early; i < sent; i++) begin
      tick($urandom_range(40, 1));
      check(ovl_hold == (last_line != 0), "hold while results are missing");
      send_result(order[i]);
    end

    // wait for the fit
    done_seen = 1'b0;
    cycles = 0;
    while (!done_seen && (cycles < ((tracked != 0) ? FIT_TIMEOUT : 400))) begin
      if (fit_done_valid) begin
        done_seen = 1'b1;
      end else begin
        if (tracked != 0) begin
          check(ovl_hold == (last_line != 0), "hold until the fit is done");
        end
        tick();
        cycles++;
      end
    end

    if (tracked == 0) begin
      check(!done_seen, "untracked frame was fitted");
      passed++;
      check(!ovl_hold, "hold after an untracked frame");
      if (last_line != 0) begin
        check(ovl_phase == 4'(phase), "overlay phase after an untracked frame");
      end
      return;
    end

    check(done_seen, "fit timed out");
    if (cycles > longest_fit) begin
      longest_fit = cycles;
    end
    check(fit_done_slot == 1'(slot), "freed slot");
    check(evt_fit_done, "fit done event");
    check(fit_status_next == 16'(status_expected), $sformatf("status %h, expected %h", fit_status_next, 16'(status_expected)));
    check(evt_fallback == (status_expected[1:0] == 2'd1), "fallback event");
    check(evt_unchanged == (status_expected[1:0] == 2'd2), "unchanged event");
    check(!ovl_hold, "hold after the fit");
    if (last_line != 0) begin
      check(ovl_phase == 4'(phase), "overlay phase");
    end

    // both read ports
    reg_phase_index = 4'(phase);
    pt_index = 4'(phase);
    tick();
    check(reg_phase_entry == entry_expected, $sformatf("entry %h, expected %h", reg_phase_entry, entry_expected));
    check(pt_entry == entry_expected, "entry on the warp port");
    tick(2);
    passed++;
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
  endtask

  initial begin
    string path;
    string word;
    int file;
    int count;
    int shift;
    int resp;
    int scale_x;
    int scale_y;
    int threshold;
    int failed_before;

    if (!$value$plusargs("cases=%s", path)) begin
      $fatal(1, "no +cases file");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", path);
    end

    sent_mask = '0;
    tick(4);
    rst = 1'b0;
    tick();
    check_cleared();

    while (!$feof(file)) begin
      count = $fscanf(file, "%s", word);
      if (count != 1) begin
        break;
      end
      if (word == "#") begin
        void'($fgets(word, file));
      end else if (word == "case") begin
        count = $fscanf(file, "%s", case_name);
      end else if (word == "frame") begin
        count = $fscanf(file, "%d %d %d %d %d %d %d %d %d %d", slot, phase, tracked, last_line,
                        shift, resp, scale_x, scale_y, threshold, complete);
        cfg_update_shift = 3'(shift);
        cfg_resp_enable = 1'(resp);
        cfg_resp_scale_x = 16'(scale_x);
        cfg_resp_scale_y = 16'(scale_y);
        cfg_det_threshold = 32'(threshold);
        for (int k = 0; k < 8; k++) begin
          count = $fscanf(file, "%s", word);
          for (int i = 0; i < 11; i++) begin
            count = $fscanf(file, "%d", window_values[k][i]);
          end
        end
        count = $fscanf(file, "%s %d %h", word, status_expected, entry_expected);
        failed_before = failed;
        run_frame();
        if (failed != failed_before) begin
          passed--;
        end
      end else if (word == "end") begin
        break;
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
