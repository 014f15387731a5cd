`timescale 1ns / 1ps

module mcr_tb;
  import mcr_pkg::*;
  import mcr_tb_pkg::*;

  // clocks and resets
  logic core_clk = 1'b0;
  logic lite_clk = 1'b0;
  logic pix_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic pix_rst_n = 1'b0;
  logic lite_rst_n = 1'b0;

  // pixel stream
  logic [63:0] s_pix_tdata = '0;
  logic [4:0]  s_pix_tuser = '0;
  logic        s_pix_tlast = 1'b0;
  logic        s_pix_tvalid = 1'b0;

  // register port
  logic [11:0] s_axil_awaddr = '0;
  logic [2:0]  s_axil_awprot = '0;
  logic        s_axil_awvalid = 1'b0;
  logic        s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0]  s_axil_wstrb = 4'hF;
  logic        s_axil_wvalid = 1'b0;
  logic        s_axil_wready;
  logic [1:0]  s_axil_bresp;
  logic        s_axil_bvalid;
  logic        s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic [2:0]  s_axil_arprot = '0;
  logic        s_axil_arvalid = 1'b0;
  logic        s_axil_arready;
  logic [31:0] s_axil_rdata;
  logic [1:0]  s_axil_rresp;
  logic        s_axil_rvalid;
  logic        s_axil_rready = 1'b0;

  // roadmap read port
  logic [31:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [127:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;

  // overlay stream and tile requests
  logic [31:0] m_ovl_tdata;
  logic        m_ovl_tlast;
  logic        m_ovl_tvalid;
  logic        m_ovl_tready = 1'b0;
  logic        s_req_valid = 1'b0;
  logic        s_req_ready;
  logic [4:0]  s_req_x = '0;
  logic [4:0]  s_req_y = '0;
  logic        s_req_first = 1'b0;

  // scan
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  mcr dut (.*);

  // run settings
  string  test_name;
  int     seed;
  real    core_period_ns;
  real    pix_period_ns;
  real    pix_phase_ns;
  int     errors;
  longint core_cycle;

  // reset lengths, from the specification's minimums
  real    core_reset_min_ns;
  real    pix_reset_min_ns;
  real    lite_reset_min_ns;

  // a run stops after a few errors, so a failing run costs little
  function automatic void fail(string text);
    $display("ERROR: %s at %0.3f ns", text, $realtime);
    errors++;
    if (errors >= 20) begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  initial begin
    errors = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "regs";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 0.714;
    pix_period_ns = 5.71;
    pix_phase_ns = 0.1 + 0.001 * ($urandom(seed) % 5000);
    core_reset_min_ns = 2.0 * pix_period_ns + 3.0 * core_period_ns;
    pix_reset_min_ns = 2.0 * pix_period_ns + 3.0 * core_period_ns;
    lite_reset_min_ns = 2.0 * core_period_ns;
  end

  // core_clk and lite_clk, rising edges aligned on every other core edge
  initial begin
    #(core_period_ns);
    forever begin
      core_clk = 1'b1;
      lite_clk = ~lite_clk;
      #(core_period_ns / 2.0);
      core_clk = 1'b0;
      #(core_period_ns / 2.0);
    end
  end

  initial begin
    #(pix_phase_ns);
    forever begin
      pix_clk = 1'b1;
      #(pix_period_ns / 2.0);
      pix_clk = 1'b0;
      #(pix_period_ns / 2.0);
    end
  end

  always @(posedge core_clk) core_cycle++;

  // watchdog
  real watchdog_us = 3000.0;

  initial begin
    real limit_us;
    if ($value$plusargs("watchdog_us=%f", limit_us)) watchdog_us = limit_us;
    #1;
    while ($realtime < watchdog_us * 1000.0) #1000;
    fail($sformatf("watchdog after %0.1f us", watchdog_us));
    finish_run();
  end

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // resets

  int   core_hold = 2;
  int   lite_hold = 2;
  logic core_in_reset;
  logic lite_in_reset;

  // a port is in reset while its reset input is low and for the two synchronizer edges after
  always @(posedge core_clk) begin
    if (!core_rst_n) core_hold = 2;
    else if (core_hold > 0) core_hold--;
  end

  always @(posedge lite_clk) begin
    if (!lite_rst_n) lite_hold = 2;
    else if (lite_hold > 0) lite_hold--;
  end

  // every monitor samples at the falling core edge, before the rising edge that takes a transfer
  always @(negedge core_clk) begin
    core_in_reset = !core_rst_n || core_hold > 0;
    lite_in_reset = !lite_rst_n || lite_hold > 0;
    check_ports_in_reset();
  end

  // inputs change a little after the edge so that no simulator orders them against the edge
  real drive_skew_ns = 0.05;

  task automatic core_step();
    @(posedge core_clk);
    #(drive_skew_ns);
  endtask

  task automatic lite_step();
    @(posedge lite_clk);
    #(drive_skew_ns);
  endtask

  task automatic pix_step();
    @(posedge pix_clk);
    #(drive_skew_ns);
  endtask

  task automatic pulse_resets(bit core, bit pix, bit lite, real length_ns);
    if (core) core_rst_n = 1'b0;
    if (pix) pix_rst_n = 1'b0;
    if (lite) lite_rst_n = 1'b0;
    #(length_ns);
    if (core) core_rst_n = 1'b1;
    if (pix) pix_rst_n = 1'b1;
    if (lite) lite_rst_n = 1'b1;
  endtask

  // no port completes a transfer while the logic behind it is in reset
  function automatic void check_ports_in_reset();
    if (core_in_reset) begin
      if (m_axi_arvalid && m_axi_arready) fail("read address accepted in core reset");
      if (m_axi_rvalid && m_axi_rready) fail("read data accepted in core reset");
      if (s_req_valid && s_req_ready) fail("tile request accepted in core reset");
      if (m_ovl_tvalid && m_ovl_tready) fail("overlay beat sent in core reset");
    end
    if (!lite_clk && (lite_in_reset || core_in_reset)) begin
      if (s_axil_awvalid && s_axil_awready) fail("write address accepted in reset");
      if (s_axil_wvalid && s_axil_wready) fail("write data accepted in reset");
      if (s_axil_arvalid && s_axil_arready) fail("read address accepted in reset");
    end

    // a response already valid may still be taken in a core reset alone
    if (!lite_clk && lite_in_reset) begin
      if (s_axil_bvalid && s_axil_bready) fail("write response sent in lite reset");
      if (s_axil_rvalid && s_axil_rready) fail("read data sent in lite reset");
    end
  endfunction

  // register port master

  // handshakes are sampled at the falling core edge before the lite edge that takes them
  task automatic lite_sample();
    @(negedge core_clk);
    if (lite_clk) @(negedge core_clk);
  endtask

  task automatic lite_write(logic [11:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    bit address_done;
    bit data_done;
    int waited;
    lite_step();
    s_axil_awaddr <= address;
    s_axil_awvalid <= 1'b1;
    s_axil_wdata <= data;
    s_axil_wstrb <= strobe;
    s_axil_wvalid <= 1'b1;
    s_axil_bready <= 1'b1;
    address_done = 0;
    data_done = 0;
    waited = 0;
    do begin
      bit address_fire;
      bit data_fire;
      lite_sample();
      address_fire = s_axil_awvalid && s_axil_awready;
      data_fire = s_axil_wvalid && s_axil_wready;
      lite_step();
      if (address_fire) begin
        address_done = 1;
        s_axil_awvalid <= 1'b0;
      end
      if (data_fire) begin
        data_done = 1;
        s_axil_wvalid <= 1'b0;
      end
      waited++;
    end while (!(address_done && data_done) && waited < 100000);
    forever begin
      lite_sample();
      if (s_axil_bvalid || waited >= 100000) break;
      lite_step();
      waited++;
    end
    if (waited >= 100000) fail($sformatf("write to %h never completed", address));
    else if (s_axil_bresp != 2'b00) fail($sformatf("write to %h gave response %0d", address, s_axil_bresp));
    lite_step();
    s_axil_bready <= 1'b0;
    s_axil_awvalid <= 1'b0;
    s_axil_wvalid <= 1'b0;
  endtask

  task automatic lite_read(logic [11:0] address, output logic [31:0] data);
    int waited;
    lite_step();
    s_axil_araddr <= address;
    s_axil_arvalid <= 1'b1;
    s_axil_rready <= 1'b1;
    waited = 0;
    forever begin
      bit fire;
      lite_sample();
      fire = s_axil_arvalid && s_axil_arready;
      lite_step();
      waited++;
      if (fire || waited >= 100000) break;
    end
    s_axil_arvalid <= 1'b0;
    forever begin
      lite_sample();
      if (s_axil_rvalid || waited >= 100000) break;
      lite_step();
      waited++;
    end
    data = s_axil_rdata;
    if (waited >= 100000) fail($sformatf("read of %h never completed", address));
    else if (s_axil_rresp != 2'b00) fail($sformatf("read of %h gave response %0d", address, s_axil_rresp));
    lite_step();
    s_axil_rready <= 1'b0;
  endtask

  task automatic check_read(logic [11:0] address, logic [31:0] mask, logic [31:0] expect_value, string what = "");
    logic [31:0] data;
    lite_read(address, data);
    if ((data & mask) !== (expect_value & mask)) begin
      fail($sformatf("register %h %s read %h, expected %h (mask %h)", address, what, data, expect_value, mask));
    end
  endtask

  task automatic poll_read(logic [11:0] address, logic [31:0] mask, logic [31:0] expect_value, longint timeout_cycles);
    logic [31:0] data;
    longint start;
    start = core_cycle;
    forever begin
      lite_read(address, data);
      if ((data & mask) === (expect_value & mask)) break;
      if (core_cycle - start > timeout_cycles) begin
        fail($sformatf("register %h read %h, expected %h (mask %h) within %0d cycles",
                       address, data, expect_value, mask, timeout_cycles));
        break;
      end
      repeat (64) core_step();
    end
  endtask

  // scene

  typedef struct {
    int width;
    int height;
    int phase;
    int flags;
    int m00;
    int m01;
    int m10;
    int m11;
    int t0;
    int t1;
    int line_gap;
    int gap_before;
  } frame_t;

  int marker_count = 0;
  int marker_x [MARKERS];
  int marker_y [MARKERS];
  int marker_radius [MARKERS];
  int marker_gain [MARKERS];

  function automatic logic [15:0] scene_pixel(int x, int y, frame_t f);
    int sx;
    int sy;
    int value;
    sx = (f.m00 * x + f.m01 * y + f.t0 + 512) >>> 10;
    sy = (f.m10 * x + f.m11 * y + f.t1 + 512) >>> 10;
    value = 1200 + fixed_noise(x, y) + 3 * triangle(sx + 3 * sy, 152) + 2 * triangle(5 * sx - 2 * sy, 216);
    for (int k = 0; k < marker_count; k++) begin
      int dx;
      int dy;
      int d2;
      int r2;
      dx = sx - marker_x[k];
      dy = sy - marker_y[k];
      d2 = dx * dx + dy * dy;
      r2 = marker_radius[k] * marker_radius[k];
      if (d2 < r2) value -= (marker_gain[k] * (r2 - d2)) >>> 6;
    end
    if (value < 0) value = 0;
    if (value > 65535) value = 65535;
    return value[15:0];
  endfunction

  // pixel stream driver

  frame_t frame_queue[$];
  logic   pix_busy = 1'b0;
  longint pix_beats_sent = 0;
  int     pix_frame_beat = -1;
  realtime last_beat_time = 0;
  realtime loop_start_time = 0;
  int     frames_sent = 0;

  // a frame with rows set in flags[31:16] stops after those rows, so the next start of frame
  // falls inside it
  task automatic send_frame(frame_t f);
    int beats_per_row;
    int rows;
    beats_per_row = f.width / 4;
    rows = (f.flags[31:16] != 0) ? f.flags[31:16] : f.height;
    repeat (f.gap_before) begin
      pix_step();
      s_pix_tvalid <= 1'b0;
    end
    for (int y = 0; y < rows; y++) begin
      for (int b = 0; b < beats_per_row; b++) begin
        logic [63:0] data;
        for (int i = 0; i < 4; i++) data[16*i +: 16] = scene_pixel(4 * b + i, y, f);
        pix_step();
        s_pix_tdata <= data;
        s_pix_tuser <= {4'(f.phase), (y == 0 && b == 0)};
        s_pix_tlast <= (b == beats_per_row - 1);
        s_pix_tvalid <= 1'b1;
        pix_beats_sent++;
        pix_frame_beat = y * beats_per_row + b;
      end
      if (y != rows - 1) begin
        repeat (f.line_gap) begin
          pix_step();
          s_pix_tvalid <= 1'b0;
        end
      end
    end
  endtask

  initial begin
    forever begin
      wait (frame_queue.size() > 0);
      pix_busy = 1'b1;
      send_frame(frame_queue[0]);
      if (frame_queue.size() == 1) begin
        pix_step();
        s_pix_tvalid <= 1'b0;
        s_pix_tuser <= '0;
        s_pix_tlast <= 1'b0;
      end
      last_beat_time = $realtime;
      if (frame_queue[0].flags[FRAME_LOOP_START]) loop_start_time = $realtime;
      pix_frame_beat = -1;
      frames_sent++;
      void'(frame_queue.pop_front());
      if (frame_queue.size() == 0) pix_busy = 1'b0;
    end
  end

  task automatic wait_pixels();
    while (pix_busy || frame_queue.size() > 0) core_step();
  endtask

  // roadmap memory

  int          memory_latency = 140;
  int          address_stall_percent = 0;
  logic [31:0] error_low = '0;
  logic [31:0] error_high = '0;
  int          memory_outstanding;
  int          memory_violations;

  mcr_tb_memory u_memory (
    .clk           (core_clk),
    .rst_n         (core_rst_n),
    .latency       (memory_latency),
    .address_stall_percent (address_stall_percent),
    .error_low     (error_low),
    .error_high    (error_high),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .outstanding   (memory_outstanding),
    .violations    (memory_violations)
  );

  // a read port violation counts as an error at once, so that a broken fetch ends the run early
  int memory_violations_seen = 0;

  always @(negedge core_clk) begin
    if (memory_violations > memory_violations_seen) begin
      memory_violations_seen = memory_violations;
      fail("read port violation");
    end
  end

  // idle cycles of the read port, for buffered-tile requests
  longint memory_idle_cycles = 0;

  always @(negedge core_clk) begin
    if (memory_outstanding == 0 && !m_axi_arvalid) memory_idle_cycles++;
    else memory_idle_cycles = 0;
  end

  // overlay sink

  int          display_stall_percent = 0;
  logic [31:0] tile_beats [256];
  int          tile_beat_count = 0;
  logic [31:0] running_crc = 32'hFFFF_FFFF;
  logic [31:0] tile_crcs[$];
  int          tiles_done = 0;
  int          tiles_expected = 0;
  realtime     first_valid_time = -1;
  realtime     last_pixel_time = 0;
  logic        held_valid = 1'b0;
  logic [31:0] held_data;
  logic        held_last;
  logic        display_enable = 1'b1;

  always @(negedge core_clk) begin
    if (m_ovl_tvalid && first_valid_time < 0 && tile_beat_count == 0) first_valid_time = $realtime + core_period_ns / 2.0;

    // a beat once offered stays until taken
    if (held_valid) begin
      if (!m_ovl_tvalid) fail("overlay tvalid dropped before tready");
      else if (m_ovl_tdata !== held_data || m_ovl_tlast !== held_last) fail("overlay beat changed while stalled");
    end
    held_valid = m_ovl_tvalid && !m_ovl_tready;
    held_data = m_ovl_tdata;
    held_last = m_ovl_tlast;

    // the stream stays valid within a tile
    if (tile_beat_count > 0 && !m_ovl_tvalid && !core_in_reset) begin
      fail($sformatf("overlay tvalid low within a tile after beat %0d", tile_beat_count));
    end

    if (m_ovl_tvalid && m_ovl_tready) begin
      if (tiles_done >= tiles_expected) fail("overlay beat without a tile request");
      if (m_ovl_tlast !== (tile_beat_count == 255)) fail($sformatf("overlay tlast %b on beat %0d", m_ovl_tlast, tile_beat_count));
      tile_beats[tile_beat_count] = m_ovl_tdata;
      for (int j = 0; j < 4; j++) running_crc = crc32_byte(running_crc, m_ovl_tdata[8*j +: 8]);
      if (tile_beat_count == 255 || m_ovl_tlast) begin
        tile_crcs.push_back(~running_crc);
        running_crc = 32'hFFFF_FFFF;
        tile_beat_count = 0;
        tiles_done++;
        last_pixel_time = $realtime + core_period_ns / 2.0;
      end else begin
        tile_beat_count++;
      end
    end
  end

  always @(posedge core_clk) begin
    m_ovl_tready <= display_enable && (($urandom % 100) >= display_stall_percent);
  end

  // display cycles without a beat while a requested tile is due, from the third tile of a
  // pipelined overlay on; the first two wait for the fit and for their own fetches
  bit     count_idle = 0;
  int     idle_from_tile;
  longint idle_cycles = 0;

  always @(negedge core_clk) begin
    if (count_idle && tiles_done >= idle_from_tile && tiles_done < tiles_expected && !m_ovl_tvalid && m_ovl_tready) begin
      idle_cycles++;
    end
  end

  // tile requester

  realtime accept_time;
  int     latency_max = 0;
  int     latency_checked = 0;
  int     tile_crc_errors = 0;

  // an immediate request is offered at once, so that it can follow the last pixel beat by one cycle
  task automatic request_tile(int x, int y, bit first, bit immediate = 0);
    if (!immediate) core_step();
    s_req_x <= 5'(x);
    s_req_y <= 5'(y);
    s_req_first <= first;
    s_req_valid <= 1'b1;
    forever begin
      bit fire;
      @(negedge core_clk);
      fire = s_req_valid && s_req_ready;
      core_step();
      if (fire) break;
    end
    accept_time = $realtime;
    first_valid_time = -1;
    tiles_expected++;
    s_req_valid <= 1'b0;
    s_req_first <= 1'b0;
  endtask

  // script interpreter

  logic [31:0] script [0:262143];
  int          pc;

  function automatic int next_word();
    int value;
    value = script[pc];
    pc++;
    return value;
  endfunction

  int request_x[$];
  int request_y[$];
  bit request_first[$];

  int expect_fetch_beats;

  task automatic run_overlay(int count, int flags);
    int      previous_x;
    int      previous_y;
    longint  busy_start;
    int      bursts_start;
    int      beats_start;
    realtime start_time;
    int      mismatches;
    mismatches = 0;
    previous_x = -1;
    previous_y = -1;

    // the read port is counted from idle to idle
    if (flags[OVERLAY_FETCHES]) begin
      while (memory_idle_cycles < 300) core_step();
    end
    busy_start = u_memory.busy_cycles;
    bursts_start = u_memory.bursts;
    beats_start = u_memory.beats;
    start_time = $realtime;
    tile_crcs.delete();
    if (flags[OVERLAY_LOOP_END]) begin
      $display("first tile request offered %0.3f ns after the last pixel beat", start_time - loop_start_time);
    end
    for (int n = 0; n < count; n++) begin
      int word;
      word = next_word();
      void'(next_word());
      request_x.push_back(word & 31);
      request_y.push_back((word >> 8) & 31);
      request_first.push_back(word[16]);
    end
    pc -= 2 * count;

    // requests back to back, as fast as the engine takes them
    if (flags[OVERLAY_PIPELINED]) begin
      idle_cycles = 0;
      idle_from_tile = tiles_done + 2;
      count_idle = 1;
      fork
        begin
          for (int n = 0; n < count; n++) request_tile(request_x[n], request_y[n], request_first[n], n == 0);
        end
      join_none
    end

    for (int n = 0; n < count; n++) begin
      logic [31:0] expect_crc;
      logic [31:0] crc;
      int          x;
      int          y;
      bit          first;
      bit          buffered;
      void'(next_word());
      expect_crc = next_word();
      x = request_x[n];
      y = request_y[n];
      first = request_first[n];
      buffered = 0;
      if (!flags[OVERLAY_PIPELINED]) begin
        if (flags[OVERLAY_LATENCY] && !first && n > 0 &&
            ((x == previous_x + 1 && y == previous_y) || (x == 0 && y == previous_y + 1))) begin
          // let the prefetch of the raster successor finish first
          while (memory_idle_cycles < 64) core_step();
          buffered = 1;
        end
        if (flags[OVERLAY_DURING_FETCH] && first && n == 0) begin
          while (memory_outstanding == 0) core_step();
        end
        request_tile(x, y, first, n == 0);
        if (flags[OVERLAY_DURING_FETCH] && first && n == 0 && memory_outstanding == 0) begin
          fail("first tile was not requested during a fetch");
        end
      end
      while (tile_crcs.size() == 0 && $realtime - start_time < 3.0e6) core_step();
      if (tile_crcs.size() == 0) begin
        fail($sformatf("tile (%0d, %0d) never completed", x, y));
        break;
      end
      crc = tile_crcs.pop_front();
      if (crc !== expect_crc) begin
        mismatches++;
        if (mismatches <= 8) fail($sformatf("tile (%0d, %0d) crc %h, expected %h; beats 0..3 %h %h %h %h", x, y, crc, expect_crc,
                       tile_beats[0], tile_beats[1], tile_beats[2], tile_beats[3]));
      end
      if (buffered) begin
        int latency;
        latency = int'((first_valid_time - accept_time) / core_period_ns);
        latency_checked++;
        if (latency > latency_max) latency_max = latency;
        if (latency > 10) fail($sformatf("buffered tile (%0d, %0d) took %0d cycles to its first pixel", x, y, latency));
      end
      previous_x = x;
      previous_y = y;
    end
    request_x.delete();
    request_y.delete();
    request_first.delete();

    // raster requests with the display never stalling give a tile every 256 cycles
    if (flags[OVERLAY_PIPELINED]) begin
      count_idle = 0;
      $display("display idle cycles from the third tile on %0d", idle_cycles);
      if (display_stall_percent == 0 && idle_cycles > 0) fail($sformatf("%0d idle display cycles between raster tiles", idle_cycles));
    end
    if (flags[OVERLAY_FETCHES]) begin
      while (memory_idle_cycles < 300) core_step();
      $display("read beats of the overlay %0d, expected %0d", u_memory.beats - beats_start, expect_fetch_beats);
      if (u_memory.beats - beats_start != expect_fetch_beats) begin
        fail($sformatf("overlay read %0d beats, expected %0d", u_memory.beats - beats_start, expect_fetch_beats));
      end
    end
    if (mismatches > 8) fail($sformatf("%0d tiles of %0d differ from the model", mismatches, count));
    if (flags[OVERLAY_LOOP_END] && mismatches > 0) begin
      $display("no loop figure: %0d tiles differ from the model", mismatches);
    end else if (flags[OVERLAY_LOOP_END]) begin
      $display("FIGURE loop_ns %0d", longint'(last_pixel_time - loop_start_time));
      $display("FIGURE fetch_cycles_per_tile %0d", (u_memory.busy_cycles - busy_start) / count);
      $display("FIGURE bursts_per_tile %0d", (u_memory.bursts - bursts_start) / count);
      $display("FIGURE fetch_beats_per_tile %0d", (u_memory.beats - beats_start) / count);
      $display("overlay of %0d tiles took %0.0f ns", count, last_pixel_time - start_time);
    end
    if (latency_checked > 0) $display("buffered tiles %0d, longest latency %0d cycles", latency_checked, latency_max);
  endtask

  task automatic run_script(string name);
    string path;
    int    op;
    int    count;
    path = $sformatf("tests/cases/bench/%s.hex", name);
    for (int i = 0; i < 16; i++) script[i] = '0;
    $readmemh(path, script);
    if (script[0] !== SCRIPT_MAGIC) begin
      fail($sformatf("no script in %s", path));
      return;
    end
    watchdog_us = real'(script[1]);
    pc = 2;
    forever begin
      int word;
      word = next_word();
      op = (word >> 24) & 255;
      count = word & 24'hFFFFFF;
      case (op)
        OP_END: break;
        OP_WRITE: begin
          int address;
          int data;
          address = next_word();
          data = next_word();
          lite_write(12'(address), data);
        end
        OP_READ: begin
          int address;
          int mask;
          int value;
          address = next_word();
          mask = next_word();
          value = next_word();
          check_read(12'(address), mask, value);
        end
        OP_POLL: begin
          int address;
          int mask;
          int value;
          int timeout;
          address = next_word();
          mask = next_word();
          value = next_word();
          timeout = next_word();
          poll_read(12'(address), mask, value, timeout);
        end
        OP_FRAME: begin
          frame_t f;
          f.width = next_word();
          f.height = next_word();
          f.phase = next_word();
          f.flags = next_word();
          f.m00 = next_word();
          f.m01 = next_word();
          f.m10 = next_word();
          f.m11 = next_word();
          f.t0 = next_word();
          f.t1 = next_word();
          f.line_gap = next_word();
          f.gap_before = next_word();
          frame_queue.push_back(f);
          if (!f.flags[FRAME_BACKGROUND]) wait_pixels();
        end
        OP_MARKERS: begin
          marker_count = count;
          for (int k = 0; k < count; k++) begin
            marker_x[k] = next_word();
            marker_y[k] = next_word();
            marker_radius[k] = next_word();
            marker_gain[k] = next_word();
          end
        end
        OP_OVERLAY: begin
          int flags;
          flags = next_word();
          if (flags[OVERLAY_FETCHES]) expect_fetch_beats = next_word();
          run_overlay(count, flags);
        end
        OP_WAIT_PIX: wait_pixels();
        OP_DELAY: repeat (count) core_step();
        OP_MEMORY: begin
          memory_latency = next_word();
          error_low = next_word();
          error_high = next_word();
        end
        OP_DISPLAY: display_stall_percent = count;
        OP_ADDRESS_STALL: address_stall_percent = count;
        OP_HOOK: begin
          int argument;
          argument = next_word();
          run_hook(count, argument);
        end
        OP_RANGE: begin
          int address;
          int mask;
          int low;
          int high;
          logic [31:0] data;
          address = next_word();
          mask = next_word();
          low = next_word();
          high = next_word();
          lite_read(12'(address), data);
          if ((data & mask) < low || (data & mask) > high) begin
            fail($sformatf("register %h read %h, expected %h to %h", address, data & mask, low, high));
          end
        end
        OP_NOTE: $display("step %0d at %0.1f ns, core cycle %0d", count, $realtime, core_cycle);
        default: begin
          fail($sformatf("unknown script operation %h at word %0d", op, pc - 1));
          break;
        end
      endcase
    end
  endtask

  // reset hooks

  bit first_tile_done;

  task automatic first_tile_after_core_reset();
    logic [31:0] crc;
    longint start;
    request_tile(0, 0, 1);
    start = core_cycle;
    while (tile_crcs.size() == 0 && core_cycle - start < 20000) core_step();
    if (tile_crcs.size() == 0) begin
      fail("first tile after a core reset never came");
      return;
    end
    crc = tile_crcs.pop_front();
    if (crc !== 32'hEFB5_AF2E) fail($sformatf("first tile after a core reset has crc %h, not zeros", crc));
  endtask

  task automatic access_after_reset();
    logic [31:0] data;
    // both accesses start in the first lite cycle after the reset input rises
    lite_read(REG_ID, data);
    if (data !== ID_VALUE) fail($sformatf("ID read %h after reset", data));
    lite_write(REG_DET_THRESHOLD, 32'h1357_9BDF);
    check_read(REG_DET_THRESHOLD, '1, 32'h1357_9BDF, "after reset");
  endtask

  task automatic run_hook(int kind, int argument);
    case (kind)
      // pixel reset alone while the background frame is at beat argument
      1: begin
        while (!(pix_busy && pix_frame_beat >= argument)) @(posedge pix_clk);
        pulse_resets(0, 1, 0, pix_reset_min_ns);
      end
      // pixel reset alone, argument core cycles after a beat of row 2
      2: begin
        while (!(pix_busy && pix_frame_beat >= 64)) @(posedge pix_clk);
        pix_step();
        repeat (argument) core_step();
        pulse_resets(0, 1, 0, pix_reset_min_ns);
      end
      // core reset alone during the overlay, after argument beats of the first tile
      3: begin
        fork
          request_tile(0, 0, 1);
        join_none
        while (!(tile_beat_count >= argument || tiles_done >= tiles_expected && tiles_expected > 0)) @(posedge core_clk);
        pulse_resets(1, 0, 0, core_reset_min_ns);
        disable fork;
        s_req_valid <= 1'b0;
        s_req_first <= 1'b0;
        tiles_expected = tiles_done;
        tile_beat_count = 0;
        running_crc = 32'hFFFF_FFFF;
        tile_crcs.delete();
        first_tile_done = 0;
        fork
          begin
            first_tile_after_core_reset();
            first_tile_done = 1;
          end
        join_none
        access_after_reset();
        while (!first_tile_done) core_step();
      end
      // core reset alone after argument cycles
      4: begin
        repeat (argument) core_step();
        pulse_resets(1, 0, 0, core_reset_min_ns);
        first_tile_done = 0;
        fork
          begin
            first_tile_after_core_reset();
            first_tile_done = 1;
          end
        join_none
        access_after_reset();
        while (!first_tile_done) core_step();
      end
      // lite reset alone during register traffic
      5: begin
        fork
          begin
            logic [31:0] data;
            forever begin
              lite_write(REG_RESP_SCALE, 32'h0102_0304);
              lite_read(REG_FRAME_SIZE, data);
            end
          end
        join_none
        repeat (argument) @(posedge lite_clk);
        lite_rst_n = 1'b0;
        #(lite_reset_min_ns);
        disable fork;
        s_axil_awvalid <= 1'b0;
        s_axil_wvalid <= 1'b0;
        s_axil_arvalid <= 1'b0;
        lite_rst_n = 1'b1;
        access_after_reset();
      end
      // every reset together at its minimum length
      6: begin
        repeat (argument) core_step();
        pulse_resets(1, 1, 1, (core_reset_min_ns > pix_reset_min_ns) ? core_reset_min_ns : pix_reset_min_ns);
        access_after_reset();
      end
      // pixel reset alone at beat argument of the second of two back-to-back frames
      7: begin
        int start;
        start = frames_sent;
        while (!(frames_sent > start && pix_frame_beat >= argument)) @(posedge pix_clk);
        pulse_resets(0, 1, 0, pix_reset_min_ns);
      end
      // core reset alone, argument core cycles after a beat, twelve times during one frame
      8: begin
        for (int n = 0; n < 12; n++) begin
          while (!(pix_busy && pix_frame_beat >= 64 * (n + 1))) @(posedge pix_clk);
          pix_step();
          repeat (argument + n) core_step();
          pulse_resets(1, 0, 0, core_reset_min_ns);
          repeat (64) core_step();
        end
        access_after_reset();
      end
      // an odd number of status clears, then a lite reset at its minimum length in each
      // lite cycle of the last clear's way to the core
      9: begin
        repeat (2) lite_write(REG_STATUS, 32'h0000_0001);
        fork
          lite_write(REG_STATUS, 32'h0000_0001);
        join_none
        repeat (argument) @(posedge lite_clk);
        #(drive_skew_ns);
        lite_rst_n = 1'b0;
        #(lite_reset_min_ns);
        disable fork;
        s_axil_awvalid <= 1'b0;
        s_axil_wvalid <= 1'b0;
        s_axil_bready <= 1'b0;
        lite_rst_n = 1'b1;
        access_after_reset();
      end
      default: fail($sformatf("unknown hook %0d", kind));
    endcase
  endtask

  // register test

  task automatic test_registers();
    logic [31:0] data;

    // values after reset
    check_read(REG_ID, '1, ID_VALUE, "ID");
    check_read(REG_CTRL, '1, 32'h0, "CTRL");
    check_read(REG_FRAME_SIZE, '1, 32'h0400_0400, "FRAME_SIZE");
    check_read(REG_COMMAND, '1, 32'h0, "COMMAND");
    check_read(REG_STATUS, '1, 32'h0, "STATUS");
    check_read(REG_UNTRACKED_COUNT, '1, 32'h0, "UNTRACKED_COUNT");
    check_read(REG_FRAME_COUNT, '1, 32'h0, "FRAME_COUNT");
    check_read(REG_ROADMAP_ROW, '1, 32'd1024, "ROADMAP_ROW");
    for (int e = 0; e < 16; e++) check_read(12'(REG_PHASE_BASE + 32 * e + 24), '1, 32'h0, "phase valid");

    // writable fields
    lite_write(REG_CTRL, '1);
    check_read(REG_CTRL, '1, 32'h0000_0171, "CTRL mask");
    lite_write(REG_FRAME_SIZE, '1);
    check_read(REG_FRAME_SIZE, '1, 32'h07FF_07FF, "FRAME_SIZE mask");
    lite_write(REG_RESP_SCALE, 32'hA5A5_5A5A);
    check_read(REG_RESP_SCALE, '1, 32'hA5A5_5A5A, "RESP_SCALE");
    lite_write(REG_DET_THRESHOLD, 32'hDEAD_BEEF);
    check_read(REG_DET_THRESHOLD, '1, 32'hDEAD_BEEF, "DET_THRESHOLD");
    lite_write(REG_ROADMAP_BASE, '1);
    check_read(REG_ROADMAP_BASE, '1, 32'hFFFF_FFF0, "ROADMAP_BASE mask");
    lite_write(REG_ROADMAP_PHASE, '1);
    check_read(REG_ROADMAP_PHASE, '1, 32'hFFFF_F000, "ROADMAP_PHASE mask");
    lite_write(REG_ROADMAP_ROW, '1);
    check_read(REG_ROADMAP_ROW, '1, 32'h0000_FFF0, "ROADMAP_ROW mask");
    for (int k = 0; k < 8; k++) begin
      lite_write(12'(REG_WINDOW_BASE + 8 * k), '1);
      lite_write(12'(REG_WINDOW_BASE + 8 * k + 4), '1);
      lite_write(12'(REG_TEMPLATE_BASE + 4 * k), '1);
    end
    for (int k = 0; k < 8; k++) begin
      check_read(12'(REG_WINDOW_BASE + 8 * k), '1, 32'h03FF_03FF, "WINDOW_POS mask");
      check_read(12'(REG_WINDOW_BASE + 8 * k + 4), '1, 32'h0000_FF03, "WINDOW_CFG mask");
      check_read(12'(REG_TEMPLATE_BASE + 4 * k), '1, 32'h03FF_03FF, "TEMPLATE_POS mask");
    end

    // distinct values, read back in reverse order
    for (int k = 0; k < 8; k++) begin
      lite_write(12'(REG_WINDOW_BASE + 8 * k), {6'd0, 10'(37 * k + 3), 6'd0, 10'(91 * k + 5)});
      lite_write(12'(REG_TEMPLATE_BASE + 4 * k), {6'd0, 10'(53 * k + 7), 6'd0, 10'(29 * k + 11)});
    end
    for (int k = 7; k >= 0; k--) begin
      check_read(12'(REG_WINDOW_BASE + 8 * k), '1, {6'd0, 10'(37 * k + 3), 6'd0, 10'(91 * k + 5)}, "WINDOW_POS");
      check_read(12'(REG_TEMPLATE_BASE + 4 * k), '1, {6'd0, 10'(53 * k + 7), 6'd0, 10'(29 * k + 11)}, "TEMPLATE_POS");
    end

    // read-only and unmapped addresses
    lite_write(REG_ID, 32'h1234_5678);
    check_read(REG_ID, '1, ID_VALUE, "ID after write");
    lite_write(REG_UNTRACKED_COUNT, '1);
    check_read(REG_UNTRACKED_COUNT, '1, 32'h0, "UNTRACKED_COUNT after write");
    lite_write(REG_FRAME_COUNT, '1);
    check_read(REG_FRAME_COUNT, '1, 32'h0, "FRAME_COUNT after write");
    lite_write(12'(REG_RESULT_BASE + 4), '1);
    check_read(12'(REG_RESULT_BASE + 4), '1, 32'h0, "RESULT after write");
    lite_write(12'(REG_PHASE_BASE + 32 * 3 + 8), '1);
    check_read(12'(REG_PHASE_BASE + 32 * 3 + 8), '1, 32'h0, "PHASE after write");
    lite_write(REG_STATUS, '1);
    check_read(REG_STATUS, '1, 32'h0, "STATUS after clearing nothing");
    lite_write(REG_COMMAND, 32'h0000_0000);
    check_read(REG_COMMAND, '1, 32'h0, "COMMAND");
    for (int a = 12'h034; a < 12'h040; a += 4) begin
      lite_write(12'(a), '1);
      check_read(12'(a), '1, 32'h0, "unmapped");
    end
    lite_write(12'h300, '1);
    check_read(12'h300, '1, 32'h0, "unmapped");
    check_read(12'hFFC, '1, 32'h0, "unmapped");

    // byte strobes
    lite_write(REG_DET_THRESHOLD, 32'h0000_0000);
    lite_write(REG_DET_THRESHOLD, 32'hFFFF_FFFF, 4'b0101);
    check_read(REG_DET_THRESHOLD, '1, 32'h00FF_00FF, "after strobes 0101");
    lite_write(REG_DET_THRESHOLD, 32'h1234_5678, 4'b1000);
    check_read(REG_DET_THRESHOLD, '1, 32'h12FF_00FF, "after strobes 1000");

    // collisions on one register
    lite_write(REG_DET_THRESHOLD, 32'h1111_1111);
    collide(REG_DET_THRESHOLD, 32'h2222_2222, data);
    if (data !== 32'h1111_1111) fail($sformatf("read accepted with a write of the same register gave %h", data));
    check_read(REG_DET_THRESHOLD, '1, 32'h2222_2222, "after collision");
    split_write(REG_DET_THRESHOLD, 32'h3333_3333, 1);
    check_read(REG_DET_THRESHOLD, '1, 32'h3333_3333, "address first");
    split_write(REG_DET_THRESHOLD, 32'h4444_4444, 0);
    check_read(REG_DET_THRESHOLD, '1, 32'h4444_4444, "data first");
    lite_write(REG_RESP_SCALE, 32'h0000_0001);
    lite_write(REG_RESP_SCALE, 32'h0000_0002);
    check_read(REG_RESP_SCALE, '1, 32'h0000_0002, "last write wins");
    lite_write(REG_STATUS, '1);
    collide(REG_STATUS, '1, data);
    if (data !== 0) fail($sformatf("STATUS read %h during a clear", data));
  endtask

  // a write and a read of one address offered in the same cycle
  task automatic collide(logic [11:0] address, logic [31:0] value, output logic [31:0] data);
    bit aw_done;
    bit w_done;
    bit ar_done;
    bit b_done;
    bit r_done;
    int waited;
    lite_step();
    s_axil_awaddr <= address;
    s_axil_wdata <= value;
    s_axil_wstrb <= 4'hF;
    s_axil_araddr <= address;
    s_axil_awvalid <= 1'b1;
    s_axil_wvalid <= 1'b1;
    s_axil_arvalid <= 1'b1;
    s_axil_bready <= 1'b1;
    s_axil_rready <= 1'b1;
    {aw_done, w_done, ar_done, b_done, r_done} = '0;
    waited = 0;
    while (!(aw_done && w_done && ar_done && b_done && r_done) && waited < 1000) begin
      bit aw_fire;
      bit w_fire;
      bit ar_fire;
      bit b_fire;
      bit r_fire;
      lite_sample();
      aw_fire = s_axil_awvalid && s_axil_awready;
      w_fire = s_axil_wvalid && s_axil_wready;
      ar_fire = s_axil_arvalid && s_axil_arready;
      b_fire = s_axil_bvalid && s_axil_bready;
      r_fire = s_axil_rvalid && s_axil_rready;
      if (r_fire) data = s_axil_rdata;
      lite_step();
      waited++;
      if (aw_fire) begin aw_done = 1; s_axil_awvalid <= 1'b0; end
      if (w_fire) begin w_done = 1; s_axil_wvalid <= 1'b0; end
      if (ar_fire) begin ar_done = 1; s_axil_arvalid <= 1'b0; end
      if (b_fire) begin b_done = 1; s_axil_bready <= 1'b0; end
      if (r_fire) begin r_done = 1; s_axil_rready <= 1'b0; end
    end
    if (waited >= 1000) fail($sformatf("colliding accesses to %h never completed", address));
    s_axil_awvalid <= 1'b0;
    s_axil_wvalid <= 1'b0;
    s_axil_arvalid <= 1'b0;
    s_axil_bready <= 1'b0;
    s_axil_rready <= 1'b0;
  endtask

  // a write whose address and data arrive in different cycles
  task automatic split_write(logic [11:0] address, logic [31:0] value, bit address_first);
    bit address_done;
    bit data_done;
    bit response_done;
    int waited;
    lite_step();
    s_axil_awaddr <= address;
    s_axil_wdata <= value;
    s_axil_wstrb <= 4'hF;
    s_axil_bready <= 1'b1;
    {address_done, data_done, response_done} = '0;
    waited = 0;
    while (!response_done && waited < 1000) begin
      bit aw_fire;
      bit w_fire;
      if (waited == 0) begin
        if (address_first) s_axil_awvalid <= 1'b1;
        else s_axil_wvalid <= 1'b1;
      end
      if (waited == 3) begin
        if (address_first) s_axil_wvalid <= 1'b1;
        else s_axil_awvalid <= 1'b1;
      end
      lite_sample();
      aw_fire = s_axil_awvalid && s_axil_awready;
      w_fire = s_axil_wvalid && s_axil_wready;
      response_done = s_axil_bvalid;
      lite_step();
      waited++;
      if (aw_fire) begin
        address_done = 1;
        s_axil_awvalid <= 1'b0;
      end
      if (w_fire) begin
        data_done = 1;
        s_axil_wvalid <= 1'b0;
      end
    end
    if (!(address_done && data_done && response_done)) fail($sformatf("split write to %h never completed", address));
    s_axil_awvalid <= 1'b0;
    s_axil_wvalid <= 1'b0;
    s_axil_bready <= 1'b0;
  endtask

  // main sequence

  initial begin
    #(0.3);
    $display("test %s, seed %0d, core period %0.3f ns", test_name, seed, core_period_ns);

    // every reset together at its minimum length, from whatever state the design starts in
    pulse_resets(1, 1, 1, (core_reset_min_ns > pix_reset_min_ns) ? core_reset_min_ns : pix_reset_min_ns);
    repeat (4) core_step();

    if (test_name == "regs") begin
      test_registers();
    end else begin
      run_script(test_name);
    end

    repeat (20) core_step();
    if (memory_violations > 0) fail($sformatf("%0d read port violations", memory_violations));
    $display("core cycles %0d, frames %0d, tiles %0d, bursts %0d", core_cycle, frames_sent, tiles_done, u_memory.bursts);
    finish_run();
  end

endmodule
