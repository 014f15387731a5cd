diff -ruN a/tb/mcr_tb.sv b/tb/mcr_tb.sv
--- a/tb/mcr_tb.sv
+++ b/tb/mcr_tb.sv
@@ -509,9 +509,14 @@
   logic [31:0] held_data;
   logic        held_last;
   logic        display_enable = 1'b1;
+  longint      first_valid_cycle = -1;
+  longint      last_beat_cycle;
 
   always @(negedge core_clk) begin
-    if (m_ovl_tvalid && first_valid_time < 0 && tile_beat_count == 0) first_valid_time = $realtime + core_period_ns / 2.0;
+    if (m_ovl_tvalid && first_valid_time < 0 && tile_beat_count == 0) begin
+      first_valid_time = $realtime + core_period_ns / 2.0;
+      first_valid_cycle = core_cycle;
+    end
 
     // a beat once offered stays until taken
     if (held_valid) begin
@@ -538,6 +543,7 @@
         tile_beat_count = 0;
         tiles_done++;
         last_pixel_time = $realtime + core_period_ns / 2.0;
+        last_beat_cycle = core_cycle;
       end else begin
         tile_beat_count++;
       end
@@ -548,6 +554,25 @@
     m_ovl_tready <= display_enable && (($urandom % 100) >= display_stall_percent);
   end
 
+  // a blanked overlay frame reads nothing and sends only zeros
+  bit blank_active = 0;
+
+  always @(negedge core_clk) begin
+    if (blank_active && m_axi_arvalid) fail("read address during a blanked overlay frame");
+    if (blank_active && m_ovl_tvalid && m_ovl_tready && m_ovl_tdata !== '0) begin
+      fail($sformatf("overlay beat %h in a blanked overlay frame", m_ovl_tdata));
+    end
+  end
+
+  // cycle of each rise of the write response
+  longint bvalid_rise_cycle = -1;
+  logic   bvalid_before = 1'b0;
+
+  always @(negedge core_clk) begin
+    if (s_axil_bvalid && !bvalid_before) bvalid_rise_cycle = core_cycle;
+    bvalid_before = s_axil_bvalid;
+  end
+
   // display cycles without a beat while a requested tile is due, from the third tile of a
   // pipelined overlay on; the first two wait for the fit and for their own fetches
   bit     count_idle = 0;
@@ -563,6 +588,8 @@
   // tile requester
 
   realtime accept_time;
+  longint request_offer_cycle;
+  longint request_accept_cycle;
   int     latency_max = 0;
   int     latency_checked = 0;
   int     tile_crc_errors = 0;
@@ -574,20 +601,84 @@
     s_req_y <= 5'(y);
     s_req_first <= first;
     s_req_valid <= 1'b1;
+    request_offer_cycle = core_cycle;
     forever begin
       bit fire;
       @(negedge core_clk);
       fire = s_req_valid && s_req_ready;
+      if (fire) request_accept_cycle = core_cycle;
       core_step();
       if (fire) break;
     end
     accept_time = $realtime;
     first_valid_time = -1;
+    first_valid_cycle = -1;
     tiles_expected++;
     s_req_valid <= 1'b0;
     s_req_first <= 1'b0;
   endtask
 
+  // A first-tile request offered a number of cycles after the first beat of the last row of the
+  // frame being sent. The search narrows the last offset at which the request is still accepted at
+  // once, which is the cycle in which the overlay hold rises. The test then offers at that offset.
+  int last_row_low = 0;
+  int last_row_high = 64;
+  int last_row_mode;
+
+  task automatic request_at_last_row(int x, int y, bit first);
+    int rows;
+    int target;
+    int offset;
+    bit at_once;
+    wait (pix_busy && frame_queue.size() > 0);
+    rows = (frame_queue[0].flags[31:16] != 0) ? frame_queue[0].flags[31:16] : frame_queue[0].height;
+    target = (rows - 1) * (frame_queue[0].width / 4);
+    while (!(pix_busy && pix_frame_beat >= target)) @(posedge pix_clk);
+    core_step();
+    offset = (last_row_mode == 0) ? (last_row_low + last_row_high) / 2 : last_row_low;
+    repeat (offset) core_step();
+    request_tile(x, y, first, 1);
+    at_once = (request_accept_cycle - request_offer_cycle == 1);
+    $display("first-tile request %0d cycles into the last row %s", offset, at_once ? "accepted at once" : "held");
+    if (last_row_mode == 0) begin
+      if (at_once && offset >= last_row_high) fail($sformatf("request at offset %0d accepted at once, after one held", offset));
+      if (at_once) last_row_low = offset;
+      else last_row_high = offset;
+    end else begin
+      if (last_row_high != last_row_low + 1) fail($sformatf("last-row search ended at %0d to %0d", last_row_low, last_row_high));
+      if (!at_once) fail("request in the cycle of the last row was held");
+    end
+  endtask
+
+  // A CTRL write whose response rises delta cycles after the start of a first-tile request's
+  // acceptance cycle (0: in that cycle's first edge, so the request takes the new value)
+  logic [31:0] write_ctrl_value;
+  int          write_ctrl_delta;
+  bit          write_ctrl_done;
+
+  task automatic request_against_write(int x, int y, bit first);
+    lite_step();
+    write_ctrl_done = 0;
+    fork
+      begin
+        lite_write(REG_CTRL, write_ctrl_value);
+        write_ctrl_done = 1;
+      end
+    join_none
+    repeat (5 - write_ctrl_delta) core_step();
+    request_tile(x, y, first, 1);
+    while (!write_ctrl_done) core_step();
+    if (bvalid_rise_cycle - request_accept_cycle != write_ctrl_delta) begin
+      fail($sformatf("CTRL response rose %0d cycles after the acceptance, not %0d",
+                     bvalid_rise_cycle - request_accept_cycle, write_ctrl_delta));
+    end
+  endtask
+
+  // tile timing of an overlay, kept for comparison with a later one
+  longint recorded_wait[$];
+  longint recorded_latency[$];
+  longint recorded_length[$];
+
   // script interpreter
 
   logic [31:0] script [0:262143];
@@ -619,9 +710,15 @@
     previous_y = -1;
 
     // the read port is counted from idle to idle
-    if (flags[OVERLAY_FETCHES]) begin
+    if (flags[OVERLAY_FETCHES] || flags[OVERLAY_BLANK]) begin
       while (memory_idle_cycles < 300) core_step();
     end
+    blank_active = flags[OVERLAY_BLANK];
+    if (flags[OVERLAY_RECORD]) begin
+      recorded_wait.delete();
+      recorded_latency.delete();
+      recorded_length.delete();
+    end
     busy_start = u_memory.busy_cycles;
     bursts_start = u_memory.bursts;
     beats_start = u_memory.beats;
@@ -675,7 +772,9 @@
         if (flags[OVERLAY_DURING_FETCH] && first && n == 0) begin
           while (memory_outstanding == 0) core_step();
         end
-        request_tile(x, y, first, n == 0);
+        if (flags[OVERLAY_LAST_ROW] && n == 0) request_at_last_row(x, y, first);
+        else if (flags[OVERLAY_WRITE_CTRL] && n == 0) request_against_write(x, y, first);
+        else request_tile(x, y, first, n == 0);
         if (flags[OVERLAY_DURING_FETCH] && first && n == 0 && memory_outstanding == 0) begin
           fail("first tile was not requested during a fetch");
         end
@@ -691,6 +790,22 @@
         if (mismatches <= 8) fail($sformatf("tile (%0d, %0d) crc %h, expected %h; beats 0..3 %h %h %h %h", x, y, crc, expect_crc,
                        tile_beats[0], tile_beats[1], tile_beats[2], tile_beats[3]));
       end
+      if (flags[OVERLAY_RECORD]) begin
+        recorded_wait.push_back(request_accept_cycle - request_offer_cycle);
+        recorded_latency.push_back(first_valid_cycle - request_accept_cycle);
+        recorded_length.push_back(last_beat_cycle - first_valid_cycle);
+      end
+      if (flags[OVERLAY_COMPARE]) begin
+        if (n >= recorded_wait.size()) begin
+          fail($sformatf("no recorded timing for tile %0d", n));
+        end else if (request_accept_cycle - request_offer_cycle != recorded_wait[n] ||
+                     first_valid_cycle - request_accept_cycle != recorded_latency[n] ||
+                     last_beat_cycle - first_valid_cycle != recorded_length[n]) begin
+          fail($sformatf("tile (%0d, %0d) waited %0d, first beat %0d, length %0d cycles; recorded %0d, %0d, %0d", x, y,
+                         request_accept_cycle - request_offer_cycle, first_valid_cycle - request_accept_cycle,
+                         last_beat_cycle - first_valid_cycle, recorded_wait[n], recorded_latency[n], recorded_length[n]));
+        end
+      end
       if (buffered) begin
         int latency;
         latency = int'((first_valid_time - accept_time) / core_period_ns);
@@ -718,6 +833,12 @@
         fail($sformatf("overlay read %0d beats, expected %0d", u_memory.beats - beats_start, expect_fetch_beats));
       end
     end
+    blank_active = 0;
+    while (overlay_reset_armed) core_step();
+    if (flags[OVERLAY_RECORD] || flags[OVERLAY_COMPARE]) begin
+      $display("tile timing: wait %0d, first beat %0d, length %0d cycles", request_accept_cycle - request_offer_cycle,
+               first_valid_cycle - request_accept_cycle, last_beat_cycle - first_valid_cycle);
+    end
     if (mismatches > 8) fail($sformatf("%0d tiles of %0d differ from the model", mismatches, count));
     if (flags[OVERLAY_LOOP_END] && mismatches > 0) begin
       $display("no loop figure: %0d tiles differ from the model", mismatches);
@@ -731,11 +852,14 @@
     if (latency_checked > 0) $display("buffered tiles %0d, longest latency %0d cycles", latency_checked, latency_max);
   endtask
 
+  // the ECO's cases lie beside its patched copies, named by +cases
   task automatic run_script(string name);
     string path;
+    string folder;
     int    op;
     int    count;
-    path = $sformatf("tests/cases/bench/%s.hex", name);
+    if (!$value$plusargs("cases=%s", folder)) folder = "tests/cases/bench";
+    path = $sformatf("%s/%s.hex", folder, name);
     for (int i = 0; i < 16; i++) script[i] = '0;
     $readmemh(path, script);
     if (script[0] !== SCRIPT_MAGIC) begin
@@ -808,6 +932,11 @@
           int flags;
           flags = next_word();
           if (flags[OVERLAY_FETCHES]) expect_fetch_beats = next_word();
+          if (flags[OVERLAY_LAST_ROW]) last_row_mode = next_word();
+          if (flags[OVERLAY_WRITE_CTRL]) begin
+            write_ctrl_value = next_word();
+            write_ctrl_delta = next_word();
+          end
           run_overlay(count, flags);
         end
         OP_WAIT_PIX: wait_pixels();
@@ -875,6 +1004,22 @@
     check_read(REG_DET_THRESHOLD, '1, 32'h1357_9BDF, "after reset");
   endtask
 
+  // a lite or pixel reset alone during the next overlay, after some beats of its first tile
+  int overlay_reset_kind;
+  int overlay_reset_beat;
+  bit overlay_reset_armed = 0;
+
+  initial begin
+    forever begin
+      wait (overlay_reset_armed);
+      while (tile_beat_count < overlay_reset_beat) @(posedge core_clk);
+      if (overlay_reset_kind == 1) pulse_resets(0, 0, 1, lite_reset_min_ns);
+      else pulse_resets(0, 1, 0, pix_reset_min_ns);
+      access_after_reset();
+      overlay_reset_armed = 0;
+    end
+  end
+
   task automatic run_hook(int kind, int argument);
     case (kind)
       // pixel reset alone while the background frame is at beat argument
@@ -990,6 +1135,12 @@
         lite_rst_n = 1'b1;
         access_after_reset();
       end
+      // lite (1) or pixel (2) reset alone during the next overlay, after argument[31:8] beats
+      10: begin
+        overlay_reset_kind = argument & 255;
+        overlay_reset_beat = argument >> 8;
+        overlay_reset_armed = 1;
+      end
       default: fail($sformatf("unknown hook %0d", kind));
     endcase
   endtask
@@ -1012,7 +1163,7 @@
 
     // writable fields
     lite_write(REG_CTRL, '1);
-    check_read(REG_CTRL, '1, 32'h0000_0171, "CTRL mask");
+    check_read(REG_CTRL, '1, 32'h0000_1171, "CTRL mask");
     lite_write(REG_FRAME_SIZE, '1);
     check_read(REG_FRAME_SIZE, '1, 32'h07FF_07FF, "FRAME_SIZE mask");
     lite_write(REG_RESP_SCALE, 32'hA5A5_5A5A);
diff -ruN a/tb/mcr_tb_pkg.sv b/tb/mcr_tb_pkg.sv
--- a/tb/mcr_tb_pkg.sv
+++ b/tb/mcr_tb_pkg.sv
@@ -29,6 +29,11 @@
   localparam int OVERLAY_DURING_FETCH = 2;
   localparam int OVERLAY_PIPELINED  = 3;
   localparam int OVERLAY_FETCHES    = 4;
+  localparam int OVERLAY_BLANK      = 5;
+  localparam int OVERLAY_RECORD     = 6;
+  localparam int OVERLAY_COMPARE    = 7;
+  localparam int OVERLAY_LAST_ROW   = 8;
+  localparam int OVERLAY_WRITE_CTRL = 9;
 
   localparam int MARKERS = 16;
 
