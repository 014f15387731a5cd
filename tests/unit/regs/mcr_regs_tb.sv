`timescale 1ps / 1ps

module mcr_regs_tb;
  import mcr_pkg::*;

  localparam int CORE_HALF      = 357;
  localparam int CORE_PERIOD    = 714;
  localparam int LITE_PERIOD    = 1428;
  localparam int PIX_PERIOD     = 5710;
  localparam int CORE_RESET_MIN = 2 * PIX_PERIOD + 3 * CORE_PERIOD;
  localparam int LITE_RESET_MIN = LITE_PERIOD;
  localparam int WORDS          = 1024;

  // word kinds of the register map
  localparam int KIND_UNMAPPED = 0;
  localparam int KIND_RW       = 1;
  localparam int KIND_ID       = 2;
  localparam int KIND_COMMAND  = 3;
  localparam int KIND_STATUS   = 4;
  localparam int KIND_COUNTER  = 5;
  localparam int KIND_RESULT   = 6;
  localparam int KIND_PHASE    = 7;

  int errors = 0;
  bit checking = 0;

  // clocks, lite rising edges on every other core rising edge
  logic core_clk = 1'b0;
  logic lite_clk = 1'b0;

  initial begin
    forever begin
      #CORE_HALF;
      core_clk = ~core_clk;
    end
  end

  initial begin
    #CORE_HALF;
    forever begin
      lite_clk = 1'b1;
      #CORE_PERIOD;
      lite_clk = 1'b0;
      #CORE_PERIOD;
    end
  end

  // resets
  logic core_rst_n;
  logic lite_rst_n;
  logic core_rst;
  logic lite_rst;
  logic lite_rst_port;

  mcr_reset_sync u_core_reset (
    .clk       (core_clk),
    .arst_n    (core_rst_n),
    .rst       (core_rst),
    .rst_port  (),
    .rst_async ()
  );

  mcr_reset_sync u_lite_reset (
    .clk       (lite_clk),
    .arst_n    (lite_rst_n),
    .rst       (lite_rst),
    .rst_port  (lite_rst_port),
    .rst_async ()
  );

  // register port
  logic [11:0] awaddr;
  logic        awvalid;
  logic        awready;
  logic [31:0] wdata;
  logic [3:0]  wstrb;
  logic        wvalid;
  logic        wready;
  logic [1:0]  bresp;
  logic        bvalid;
  logic        bready;
  logic [11:0] araddr;
  logic        arvalid;
  logic        arready;
  logic [31:0] rdata;
  logic [1:0]  rresp;
  logic        rvalid;
  logic        rready;

  // configuration and core state
  logic                   cfg_enable;
  logic [2:0]             cfg_update_shift;
  logic                   cfg_resp_enable;
  logic                   cfg_blank_untracked;
  logic [10:0]            cfg_width;
  logic [10:0]            cfg_height;
  logic [15:0]            cfg_resp_scale_x;
  logic [15:0]            cfg_resp_scale_y;
  logic [31:0]            cfg_det_threshold;
  logic [31:0]            cfg_roadmap_base;
  logic [31:0]            cfg_roadmap_phase_stride;
  logic [15:0]            cfg_roadmap_row_stride;
  logic [7:0][9:0]        cfg_window_x;
  logic [7:0][9:0]        cfg_window_y;
  logic [7:0]             cfg_window_enable;
  logic [7:0]             cfg_window_diaphragm;
  logic [7:0][7:0]        cfg_window_weight;
  logic [7:0][9:0]        cfg_template_x;
  logic [7:0][9:0]        cfg_template_y;
  logic [7:0]             cmd_capture_template;
  logic [STATUS_BITS-1:0] status_clear;
  logic [STATUS_BITS-1:0] status;
  logic [15:0]            untracked_count;
  logic [15:0]            frame_count;
  logic [15:0]            fit_status;
  logic [7:0][19:0]       result;
  logic [3:0]             reg_phase_index;
  logic [ENTRY_WIDTH-1:0] reg_phase_entry;

  // events from the bench
  logic [STATUS_BITS-1:0] event_drive;
  logic [STATUS_BITS-1:0] event_with_clear;
  logic [STATUS_BITS-1:0] event_before_clear;
  logic [STATUS_BITS-1:0] event_after_clear;
  logic [STATUS_BITS-1:0] status_clear_late;
  logic [STATUS_BITS-1:0] event_in;
  logic                   frame_end_drive;
  logic                   fit_done_drive;
  logic [15:0]            fit_status_next;

  // The clear reaches the core as one core cycle inside the two core cycles
  // of its lite pulse, so the cycle before it is the first half of that pulse.
  assign event_in = event_drive
                  | (event_with_clear & status_clear)
                  | (event_before_clear & u_regs.clear_lite & ~status_clear)
                  | (event_after_clear & status_clear_late);

  always @(posedge core_clk) begin
    status_clear_late <= status_clear;
  end

  // phase table of the fit unit, read one core cycle after the index
  logic [ENTRY_WIDTH-1:0] phase_table [16];

  always @(posedge core_clk) begin
    reg_phase_entry <= phase_table[reg_phase_index];
  end

  mcr_regs u_regs (
    .lite_clk                 (lite_clk),
    .lite_rst                 (lite_rst),
    .lite_rst_port            (lite_rst_port),
    .core_clk                 (core_clk),
    .core_rst                 (core_rst),
    .core_rst_n               (core_rst_n),
    .s_axil_awaddr            (awaddr),
    .s_axil_awprot            (3'd0),
    .s_axil_awvalid           (awvalid),
    .s_axil_awready           (awready),
    .s_axil_wdata             (wdata),
    .s_axil_wstrb             (wstrb),
    .s_axil_wvalid            (wvalid),
    .s_axil_wready            (wready),
    .s_axil_bresp             (bresp),
    .s_axil_bvalid            (bvalid),
    .s_axil_bready            (bready),
    .s_axil_araddr            (araddr),
    .s_axil_arprot            (3'd0),
    .s_axil_arvalid           (arvalid),
    .s_axil_arready           (arready),
    .s_axil_rdata             (rdata),
    .s_axil_rresp             (rresp),
    .s_axil_rvalid            (rvalid),
    .s_axil_rready            (rready),
    .cfg_enable               (cfg_enable),
    .cfg_update_shift         (cfg_update_shift),
    .cfg_resp_enable          (cfg_resp_enable),
    .cfg_blank_untracked      (cfg_blank_untracked),
    .cfg_width                (cfg_width),
    .cfg_height               (cfg_height),
    .cfg_resp_scale_x         (cfg_resp_scale_x),
    .cfg_resp_scale_y         (cfg_resp_scale_y),
    .cfg_det_threshold        (cfg_det_threshold),
    .cfg_roadmap_base         (cfg_roadmap_base),
    .cfg_roadmap_phase_stride (cfg_roadmap_phase_stride),
    .cfg_roadmap_row_stride   (cfg_roadmap_row_stride),
    .cfg_window_x             (cfg_window_x),
    .cfg_window_y             (cfg_window_y),
    .cfg_window_enable        (cfg_window_enable),
    .cfg_window_diaphragm     (cfg_window_diaphragm),
    .cfg_window_weight        (cfg_window_weight),
    .cfg_template_x           (cfg_template_x),
    .cfg_template_y           (cfg_template_y),
    .cmd_capture_template     (cmd_capture_template),
    .status_clear             (status_clear),
    .status                   (status),
    .untracked_count          (untracked_count),
    .frame_count              (frame_count),
    .fit_status               (fit_status),
    .result                   (result),
    .reg_phase_index          (reg_phase_index),
    .reg_phase_entry          (reg_phase_entry)
  );

  mcr_events u_events (
    .clk              (core_clk),
    .rst              (core_rst),
    .status_clear     (status_clear),
    .evt_untracked    (event_in[STATUS_UNTRACKED]),
    .evt_fallback     (event_in[STATUS_FALLBACK]),
    .evt_unchanged    (event_in[STATUS_UNCHANGED]),
    .evt_warp_range   (event_in[STATUS_WARP_RANGE]),
    .evt_warp_region  (event_in[STATUS_WARP_REGION]),
    .evt_read_error   (event_in[STATUS_READ_ERROR]),
    .evt_fifo_overrun (event_in[STATUS_FIFO_OVERRUN]),
    .evt_peak_edge    (event_in[STATUS_PEAK_EDGE]),
    .evt_frame_end    (frame_end_drive),
    .evt_fit_done     (fit_done_drive),
    .fit_status_next  (fit_status_next),
    .status           (status),
    .untracked_count  (untracked_count),
    .frame_count      (frame_count),
    .fit_status       (fit_status)
  );

  // errors
  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL at %0t ps: %s", $time, message);
  endtask

  // reference of the core state
  logic [STATUS_BITS-1:0] model_status;
  logic [15:0]            model_untracked;
  logic [15:0]            model_frames;
  logic [15:0]            model_fit_status;

  always @(posedge core_clk) begin
    if (checking) begin
      if (status !== model_status) begin
        fail($sformatf("status %02h, expected %02h", status, model_status));
      end
      if (untracked_count !== model_untracked || frame_count !== model_frames) begin
        fail("event counters differ from the reference");
      end
      if (fit_status !== model_fit_status) begin
        fail("fit status differs from the reference");
      end
    end
    if (core_rst) begin
      model_status     <= '0;
      model_untracked  <= '0;
      model_frames     <= '0;
      model_fit_status <= '0;
    end else begin
      model_status <= (model_status & ~status_clear) | event_in;
      if (event_in[STATUS_UNTRACKED] && model_untracked != 16'hFFFF) begin
        model_untracked <= model_untracked + 16'd1;
      end
      if (frame_end_drive) begin
        model_frames <= model_frames + 16'd1;
      end
      if (fit_done_drive) begin
        model_fit_status <= fit_status_next;
      end
    end
  end

  // handshakes seen at each lite edge, numbered
  int   lite_edge = 0;
  logic hs_aw;
  logic hs_w;
  logic hs_b;
  logic hs_ar;
  logic hs_r;
  logic [1:0]  seen_bresp;
  logic [1:0]  seen_rresp;
  logic [31:0] seen_rdata;

  always @(posedge lite_clk) begin
    lite_edge  <= lite_edge + 1;
    hs_aw      <= awvalid & awready;
    hs_w       <= wvalid & wready;
    hs_b       <= bvalid & bready;
    hs_ar      <= arvalid & arready;
    hs_r       <= rvalid & rready;
    seen_bresp <= bresp;
    seen_rresp <= rresp;
    seen_rdata <= rdata;
  end

  // reference of the port, taken from the reset inputs alone
  // After lite_rst_n rises the port is ready from the third lite edge and
  // accepts from the fourth. After core_rst_n falls it may still accept at the
  // first lite edge and not from the second, and after core_rst_n rises it is
  // ready from the third lite edge and accepts from the fourth.
  int   lite_edges_high = 0;
  bit   core_low_since = 1'b1;
  bit   core_low_before = 1'b1;
  logic core_closed = 1'b1;
  logic lite_open;
  logic core_open;
  logic port_open;
  logic port_allowed = 1'b0;

  assign lite_open = lite_rst_n && lite_edges_high >= 3;
  assign core_open = !core_closed;
  assign port_open = lite_open && core_open;

  always @(negedge lite_rst_n) begin
    lite_edges_high = 0;
  end

  always @(negedge core_rst_n) begin
    core_low_since = 1'b1;
  end

  // port rules, sampled before each lite edge
  logic bvalid_before;
  logic rvalid_before;
  logic bready_before;
  logic rready_before;
  logic [31:0] rdata_before;

  always @(posedge lite_clk) begin
    bit core_low_now;
    if (!port_open && ((awvalid && awready) || (wvalid && wready) || (arvalid && arready))) begin
      fail("a handshake completed while the port was closed");
    end
    if (checking && bvalid && !bvalid_before && !port_allowed) begin
      fail("a write response started while the port was closed");
    end
    if (checking && rvalid && !rvalid_before && !port_allowed) begin
      fail("a read response started while the port was closed");
    end
    if (checking && lite_open && bvalid_before && !bready_before && !bvalid) begin
      fail("bvalid fell without a handshake");
    end
    if (checking && lite_open && rvalid_before && !rready_before && (!rvalid || rdata !== rdata_before)) begin
      fail("rvalid fell or rdata changed without a handshake");
    end
    if (checking && !lite_open && (bvalid || rvalid)) begin
      fail("a response is valid in the lite reset");
    end
    port_allowed    <= port_open;
    lite_edges_high <= !lite_rst_n ? 0 : (lite_edges_high < 3) ? lite_edges_high + 1 : 3;
    core_low_now    = core_low_since || !core_rst_n;
    core_closed     <= core_low_now || core_low_before;
    core_low_before = core_low_now;
    core_low_since  = !core_rst_n;
    bvalid_before <= bvalid;
    rvalid_before <= rvalid;
    bready_before <= bready;
    rready_before <= rready;
    rdata_before  <= rdata;
  end

  // Between lite edges the port closes at once on a lite reset, and a core
  // reset has closed the readies from the first lite edge after its fall.
  task automatic check_port_closed();
    if (checking && !lite_open && (awready || wready || arready || bvalid || rvalid)) begin
      fail("the port is open in the lite reset");
    end
    if (checking && !core_open && (awready || wready || arready)) begin
      fail("a ready is high in the core reset");
    end
  endtask

  always @(negedge core_clk) begin
    check_port_closed();
  end

  always @(negedge lite_rst_n) begin
    #1;
    check_port_closed();
  end

  // commands issued and pulses seen
  int issued [16];
  int pulses [16];
  logic [15:0] commands_seen;
  logic [15:0] pulse_last;
  logic        aw_taken;
  logic        w_taken;
  logic [11:0] aw_taken_address;
  logic [31:0] w_taken_data;
  logic [3:0]  w_taken_strobe;

  assign commands_seen = {status_clear, cmd_capture_template};

  always @(posedge core_clk) begin
    for (int b = 0; b < 16; b++) begin
      if (checking && commands_seen[b]) begin
        pulses[b]++;
        if (pulses[b] > issued[b]) begin
          fail($sformatf("command bit %0d fired more often than written", b));
        end
      end
    end
    if (checking && (commands_seen & pulse_last) != 0) begin
      fail("a command pulse lasted more than one core cycle");
    end
    pulse_last <= commands_seen;
  end

  always @(posedge lite_clk) begin
    logic aw_now;
    logic w_now;
    logic [11:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    aw_now  = aw_taken || (awvalid && awready);
    w_now   = w_taken || (wvalid && wready);
    address = aw_taken ? aw_taken_address : awaddr;
    data    = w_taken ? w_taken_data : wdata;
    strobe  = w_taken ? w_taken_strobe : wstrb;
    if (lite_rst) begin
      aw_taken <= 1'b0;
      w_taken  <= 1'b0;
    end else if (aw_now && w_now) begin
      aw_taken <= 1'b0;
      w_taken  <= 1'b0;
      if (strobe[0] && address[11:2] == REG_COMMAND[11:2]) begin
        for (int b = 0; b < 8; b++) begin
          issued[b] += int'(data[b]);
        end
      end
      if (strobe[0] && address[11:2] == REG_STATUS[11:2]) begin
        for (int b = 0; b < 8; b++) begin
          issued[8 + b] += int'(data[b]);
        end
      end
    end else begin
      if (awvalid && awready) begin
        aw_taken         <= 1'b1;
        aw_taken_address <= awaddr;
      end
      if (wvalid && wready) begin
        w_taken        <= 1'b1;
        w_taken_data   <= wdata;
        w_taken_strobe <= wstrb;
      end
    end
  end

  task automatic check_commands_delivered();
    for (int b = 0; b < 16; b++) begin
      if (pulses[b] != issued[b]) begin
        fail($sformatf("command bit %0d: %0d pulses for %0d written", b, pulses[b], issued[b]));
      end
    end
  endtask

  // register map reference
  int          kind [WORDS];
  logic [31:0] writable [WORDS];
  logic [31:0] default_value [WORDS];
  logic [31:0] shadow [WORDS];

  task automatic map_word(input logic [11:0] address, input int word_kind, input logic [31:0] mask, input logic [31:0] value);
    kind[address[11:2]]          = word_kind;
    writable[address[11:2]]      = mask;
    default_value[address[11:2]] = value;
  endtask

  task automatic build_map();
    for (int w = 0; w < WORDS; w++) begin
      kind[w]          = KIND_UNMAPPED;
      writable[w]      = '0;
      default_value[w] = '0;
    end
    map_word(REG_ID, KIND_ID, 32'h0, ID_VALUE);
    map_word(REG_CTRL, KIND_RW, 32'h0000_1171, 32'h0);
    map_word(REG_FRAME_SIZE, KIND_RW, 32'h07FF_07FF, 32'h0400_0400);
    map_word(REG_COMMAND, KIND_COMMAND, 32'h0, 32'h0);
    map_word(REG_STATUS, KIND_STATUS, 32'h0, 32'h0);
    map_word(REG_UNTRACKED_COUNT, KIND_COUNTER, 32'h0, 32'h0);
    map_word(REG_FRAME_COUNT, KIND_COUNTER, 32'h0, 32'h0);
    map_word(REG_FIT_STATUS, KIND_COUNTER, 32'h0, 32'h0);
    map_word(REG_RESP_SCALE, KIND_RW, 32'hFFFF_FFFF, 32'h0);
    map_word(REG_DET_THRESHOLD, KIND_RW, 32'hFFFF_FFFF, 32'h0);
    map_word(REG_ROADMAP_BASE, KIND_RW, 32'hFFFF_FFF0, 32'h0);
    map_word(REG_ROADMAP_PHASE, KIND_RW, 32'hFFFF_F000, 32'h0);
    map_word(REG_ROADMAP_ROW, KIND_RW, 32'h0000_FFF0, 32'h0000_0400);
    for (int k = 0; k < 8; k++) begin
      map_word(REG_WINDOW_BASE + 12'(8 * k), KIND_RW, 32'h03FF_03FF, 32'h0);
      map_word(REG_WINDOW_BASE + 12'(8 * k + 4), KIND_RW, 32'h0000_FF03, 32'h0);
      map_word(REG_TEMPLATE_BASE + 12'(4 * k), KIND_RW, 32'h03FF_03FF, 32'h0);
      map_word(REG_RESULT_BASE + 12'(4 * k), KIND_RESULT, 32'h0, 32'h0);
    end
    for (int e = 0; e < 16; e++) begin
      for (int i = 0; i < 8; i++) begin
        map_word(REG_PHASE_BASE + 12'(32 * e + 4 * i), KIND_PHASE, 32'h0, 32'h0);
      end
    end
  endtask

  task automatic reset_shadow();
    for (int w = 0; w < WORDS; w++) begin
      shadow[w] = default_value[w];
    end
  endtask

  function automatic logic [31:0] strobe_mask(input logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  function automatic logic [31:0] sign_extend(input logic [31:0] value, input int width);
    logic [31:0] extended;
    extended = value;
    for (int b = width; b < 32; b++) begin
      extended[b] = value[width - 1];
    end
    return extended;
  endfunction

  function automatic logic [31:0] phase_word(input int entry, input int word);
    logic [ENTRY_WIDTH-1:0] value;
    value = phase_table[entry];
    case (word)
      0: return sign_extend(32'(value[123:106]), 18);
      1: return sign_extend(32'(value[105:88]), 18);
      2: return sign_extend(32'(value[87:62]), 26);
      3: return sign_extend(32'(value[61:44]), 18);
      4: return sign_extend(32'(value[43:26]), 18);
      5: return sign_extend(32'(value[25:0]), 26);
      6: return {31'd0, value[124]};
      default: return 32'd0;
    endcase
  endfunction

  function automatic logic [31:0] expected_word(input int w);
    case (kind[w])
      KIND_RW:     return shadow[w];
      KIND_ID:     return ID_VALUE;
      KIND_STATUS: return 32'(model_status);
      KIND_COUNTER: begin
        if (w == int'(REG_UNTRACKED_COUNT[11:2])) begin
          return 32'(model_untracked);
        end
        if (w == int'(REG_FRAME_COUNT[11:2])) begin
          return 32'(model_frames);
        end
        return 32'(model_fit_status & 16'hFFF3);
      end
      KIND_RESULT: return 32'(result[w[2:0]]);
      KIND_PHASE:  return phase_word({w[7], w[5:3]}, w[2:0]);
      default:     return 32'd0;
    endcase
  endfunction

  // bus master
  task automatic tick();
    @(posedge lite_clk);
    #1;
  endtask

  task automatic core_tick();
    @(posedge core_clk);
    #1;
  endtask

  function automatic bit master_in_reset();
    return !lite_rst_n || lite_rst;
  endfunction

  // Writes give up when the lite reset takes the transfer away.
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe, output bit done);
    bit aw_done;
    bit w_done;
    int wait_cycles;
    aw_done     = 0;
    w_done      = 0;
    done        = 0;
    wait_cycles = 0;
    awaddr  = address;
    wdata   = data;
    wstrb   = strobe;
    awvalid = 1'b1;
    wvalid  = 1'b1;
    bready  = 1'b1;
    while (!(aw_done && w_done)) begin
      tick();
      wait_cycles++;
      if (hs_aw) begin
        aw_done = 1;
        awvalid = 1'b0;
      end
      if (hs_w) begin
        w_done = 1;
        wvalid = 1'b0;
      end
      if (master_in_reset()) begin
        awvalid = 1'b0;
        wvalid  = 1'b0;
        return;
      end
      if (wait_cycles > 500) begin
        fail("write address or data never accepted");
        return;
      end
    end
    do begin
      tick();
      wait_cycles++;
      if (master_in_reset()) begin
        return;
      end
      if (wait_cycles > 500) begin
        fail("write response never came");
        return;
      end
    end while (!hs_b);
    if (seen_bresp != 2'b00) begin
      fail("write response not OKAY");
    end
    done = 1;
    if (kind[address[11:2]] == KIND_RW) begin
      shadow[address[11:2]] = (shadow[address[11:2]] & ~(strobe_mask(strobe) & writable[address[11:2]]))
                            | (data & strobe_mask(strobe) & writable[address[11:2]]);
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output bit done);
    int wait_cycles;
    done        = 0;
    data        = '0;
    wait_cycles = 0;
    araddr  = address;
    arvalid = 1'b1;
    rready  = 1'b1;
    do begin
      tick();
      wait_cycles++;
      if (master_in_reset()) begin
        arvalid = 1'b0;
        return;
      end
      if (wait_cycles > 500) begin
        fail("read address never accepted");
        return;
      end
    end while (!hs_ar);
    arvalid = 1'b0;
    do begin
      tick();
      wait_cycles++;
      if (master_in_reset()) begin
        return;
      end
      if (wait_cycles > 500) begin
        fail("read data never came");
        return;
      end
    end while (!hs_r);
    if (seen_rresp != 2'b00) begin
      fail("read response not OKAY");
    end
    data = seen_rdata;
    done = 1;
  endtask

  task automatic write_word(input logic [11:0] address, input logic [31:0] data);
    bit done;
    axi_write(address, data, 4'hF, done);
    if (!done) begin
      fail($sformatf("write to %03h did not complete", address));
    end
  endtask

  task automatic expect_word(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] data;
    bit done;
    axi_read(address, data, done);
    if (!done || data !== value) begin
      fail($sformatf("read %03h gave %08h, expected %08h", address, data, value));
    end
  endtask

  task automatic check_all_words();
    for (int w = 0; w < WORDS; w++) begin
      expect_word(12'(4 * w), expected_word(w));
    end
  endtask

  task automatic check_configuration();
    logic [31:0] expected_fields;
    expected_fields = {19'd0, cfg_blank_untracked, 3'd0, cfg_resp_enable, 1'b0, cfg_update_shift, 3'd0, cfg_enable};
    if (expected_fields !== shadow[REG_CTRL[11:2]]) fail("CTRL outputs");
    if ({5'd0, cfg_height, 5'd0, cfg_width} !== shadow[REG_FRAME_SIZE[11:2]]) fail("FRAME_SIZE outputs");
    if ({cfg_resp_scale_y, cfg_resp_scale_x} !== shadow[REG_RESP_SCALE[11:2]]) fail("RESP_SCALE outputs");
    if (cfg_det_threshold !== shadow[REG_DET_THRESHOLD[11:2]]) fail("DET_THRESHOLD output");
    if (cfg_roadmap_base !== shadow[REG_ROADMAP_BASE[11:2]]) fail("ROADMAP_BASE output");
    if (cfg_roadmap_phase_stride !== shadow[REG_ROADMAP_PHASE[11:2]]) fail("ROADMAP_PHASE output");
    if ({16'd0, cfg_roadmap_row_stride} !== shadow[REG_ROADMAP_ROW[11:2]]) fail("ROADMAP_ROW output");
    for (int k = 0; k < 8; k++) begin
      if ({6'd0, cfg_window_y[k], 6'd0, cfg_window_x[k]} !== shadow[REG_WINDOW_BASE[11:2] + 10'(2 * k)]) fail("WINDOW_POS outputs");
      if ({16'd0, cfg_window_weight[k], 6'd0, cfg_window_diaphragm[k], cfg_window_enable[k]} !== shadow[REG_WINDOW_BASE[11:2] + 10'(2 * k + 1)]) fail("WINDOW_CFG outputs");
      if ({6'd0, cfg_template_y[k], 6'd0, cfg_template_x[k]} !== shadow[REG_TEMPLATE_BASE[11:2] + 10'(k)]) fail("TEMPLATE_POS outputs");
    end
  endtask

  // events
  task automatic pulse_events(input logic [STATUS_BITS-1:0] bits);
    @(posedge core_clk);
    event_drive <= bits;
    @(posedge core_clk);
    event_drive <= '0;
  endtask

  task automatic settle();
    repeat (8) begin
      tick();
    end
  endtask

  // resets
  task automatic apply_reset(input bit core, input bit lite, input int length_ps);
    if (core) begin
      core_rst_n = 1'b0;
    end
    if (lite) begin
      lite_rst_n = 1'b0;
    end
    #(length_ps);
    core_rst_n = 1'b1;
    lite_rst_n = 1'b1;
  endtask

  // Reset edges are kept 3 ps or more away from every core_clk rising edge,
  // so that no synchronizer flop sees its input change with its clock.
  function automatic bit off_edge(input longint at);
    int phase;
    phase = int'((at - CORE_HALF) % CORE_PERIOD);
    return phase >= 3 && phase <= CORE_PERIOD - 3;
  endfunction

  function automatic int delay_off_edges(input int length_ps);
    int delay;
    do begin
      delay = $urandom_range(0, LITE_PERIOD - 1);
    end while (!off_edge($time + delay) || !off_edge($time + delay + length_ps));
    return delay;
  endfunction

  function automatic int length_off_edge(input int minimum_ps);
    int extra;
    do begin
      extra = $urandom_range(0, LITE_PERIOD - 1);
    end while (!off_edge($time + minimum_ps + extra));
    return minimum_ps + extra;
  endfunction

  // tests
  task automatic test_reset_values();
    $display("test reset values");
    reset_shadow();
    check_configuration();
    check_all_words();
  endtask

  task automatic test_read_write();
    $display("test read and write with byte strobes");
    for (int pass = 0; pass < 6; pass++) begin
      for (int w = 0; w < WORDS; w++) begin
        if (kind[w] == KIND_RW) begin
          bit done;
          logic [3:0] strobe;
          strobe = (pass == 0) ? 4'hF : 4'($urandom);
          axi_write(12'(4 * w), $urandom, strobe, done);
          if (!done) fail("write did not complete");
        end
      end
      check_configuration();
      for (int w = 0; w < WORDS; w++) begin
        if (kind[w] == KIND_RW) begin
          expect_word(12'(4 * w), shadow[w]);
        end
      end
    end
  endtask

  task automatic test_ignored_writes();
    $display("test writes to read-only and unmapped words");
    for (int w = 0; w < WORDS; w++) begin
      if (kind[w] != KIND_RW && kind[w] != KIND_COMMAND && kind[w] != KIND_STATUS) begin
        write_word(12'(4 * w), $urandom);
      end
    end
    // unaligned byte addresses select the word
    write_word(REG_CTRL + 12'd3, 32'h0000_0171);
    expect_word(REG_CTRL + 12'd2, 32'h0000_0171);
    check_configuration();
    check_all_words();
  endtask

  task automatic test_phase_and_results();
    $display("test phase table and result words");
    for (int e = 0; e < 16; e++) begin
      for (int b = 0; b < ENTRY_WIDTH; b += 32) begin
        logic [31:0] bits;
        bits = $urandom;
        for (int i = 0; i < 32 && b + i < ENTRY_WIDTH; i++) begin
          phase_table[e][b + i] = bits[i];
        end
      end
    end
    for (int k = 0; k < 8; k++) begin
      result[k] = 20'($urandom);
    end
    check_all_words();
  endtask

  task automatic test_status_and_counters();
    $display("test sticky status, counters and fit status");
    for (int b = 0; b < STATUS_BITS; b++) begin
      pulse_events(8'(1 << b));
      settle();
      expect_word(REG_STATUS, 32'(model_status));
    end
    write_word(REG_STATUS, 32'h0000_005A);
    settle();
    expect_word(REG_STATUS, 32'h0000_00A5);
    write_word(REG_STATUS, 32'hFFFF_FFFF);
    settle();
    expect_word(REG_STATUS, 32'h0);

    // a clear without strobe on byte 0 does nothing
    pulse_events(8'hFF);
    settle();
    begin
      bit done;
      axi_write(REG_STATUS, 32'hFFFF_FFFF, 4'hE, done);
    end
    settle();
    expect_word(REG_STATUS, 32'h0000_00FF);
    write_word(REG_STATUS, 32'h0000_00FF);

    // fit status holds the value given with the last fit
    for (int i = 0; i < 4; i++) begin
      @(posedge core_clk);
      fit_status_next <= 16'($urandom);
      fit_done_drive  <= 1'b1;
      @(posedge core_clk);
      fit_done_drive  <= 1'b0;
      fit_status_next <= 16'($urandom);
      settle();
      expect_word(REG_FIT_STATUS, 32'(model_fit_status & 16'hFFF3));
    end

    // the untracked count saturates and the frame count wraps
    @(posedge core_clk);
    event_drive[STATUS_UNTRACKED] <= 1'b1;
    frame_end_drive               <= 1'b1;
    repeat (65536 + 5) begin
      @(posedge core_clk);
    end
    event_drive[STATUS_UNTRACKED] <= 1'b0;
    frame_end_drive               <= 1'b0;
    settle();
    if (untracked_count != 16'hFFFF) fail("untracked count did not saturate");
    expect_word(REG_UNTRACKED_COUNT, 32'h0000_FFFF);
    expect_word(REG_FRAME_COUNT, 32'(model_frames));
    if (model_frames != 16'd5 && model_frames != 16'd6) fail("frame count did not wrap");
    write_word(REG_STATUS, 32'h0000_00FF);
  endtask

  task automatic test_clear_collisions();
    $display("test status clear against events");
    for (int b = 0; b < STATUS_BITS; b++) begin
      // same core cycle, the bit stays set
      pulse_events(8'(1 << b));
      settle();
      event_with_clear = 8'(1 << b);
      write_word(REG_STATUS, 32'(1 << b));
      settle();
      event_with_clear = '0;
      expect_word(REG_STATUS, 32'(1 << b));

      // event one core cycle before the clear, the bit is cleared
      event_before_clear = 8'(1 << b);
      write_word(REG_STATUS, 32'(1 << b));
      settle();
      event_before_clear = '0;
      expect_word(REG_STATUS, 32'h0);

      // event one core cycle after the clear, the bit is set
      event_after_clear = 8'(1 << b);
      write_word(REG_STATUS, 32'(1 << b));
      settle();
      event_after_clear = '0;
      expect_word(REG_STATUS, 32'(1 << b));
      write_word(REG_STATUS, 32'(1 << b));
      settle();
      expect_word(REG_STATUS, 32'h0);
    end
  endtask

  // Read and write presented together to one word.
  task automatic read_with_write(input logic [11:0] address, input logic [31:0] data, input int read_delay, output logic [31:0] read_value);
    bit aw_done;
    bit w_done;
    bit ar_done;
    int cycles;
    aw_done = 0;
    w_done  = 0;
    ar_done = 0;
    cycles  = 0;
    awaddr  = address;
    wdata   = data;
    wstrb   = 4'hF;
    awvalid = 1'b1;
    wvalid  = 1'b1;
    bready  = 1'b1;
    araddr  = address;
    rready  = 1'b1;
    arvalid = (read_delay == 0);
    while (!(aw_done && w_done && ar_done)) begin
      tick();
      cycles++;
      if (hs_aw) begin
        aw_done = 1;
        awvalid = 1'b0;
      end
      if (hs_w) begin
        w_done = 1;
        wvalid = 1'b0;
      end
      if (hs_ar) begin
        ar_done = 1;
        arvalid = 1'b0;
        if (cycles != read_delay + 1) fail("read address not taken in the planned cycle");
      end
      if (cycles == read_delay) begin
        arvalid = 1'b1;
      end
      if (hs_aw && cycles != 1) fail("write not taken in the first cycle");
    end
    while (!hs_r) begin
      tick();
    end
    read_value = seen_rdata;
    settle();
    if (kind[address[11:2]] == KIND_RW) begin
      shadow[address[11:2]] = data & writable[address[11:2]];
    end
  endtask

  task automatic test_same_cycle();
    logic [31:0] value;
    $display("test read and write of one word in one cycle");
    write_word(REG_CTRL, 32'h0000_0001);
    read_with_write(REG_CTRL, 32'h0000_0170, 0, value);
    if (value !== 32'h0000_0001) fail("same-cycle read of CTRL did not return the old value");
    expect_word(REG_CTRL, 32'h0000_0170);

    read_with_write(REG_CTRL, 32'h0000_0051, 1, value);
    if (value !== 32'h0000_0051) fail("read one cycle after a CTRL write did not return the new value");

    pulse_events(8'h81);
    settle();
    read_with_write(REG_STATUS, 32'h0000_0001, 0, value);
    if (value !== 32'h0000_0081) fail("same-cycle read of STATUS did not return the old value");
    expect_word(REG_STATUS, 32'h0000_0080);

    read_with_write(REG_STATUS, 32'h0000_0080, 1, value);
    if (value !== 32'h0000_0080) fail("read one cycle after a STATUS clear did not return the old value");
    expect_word(REG_STATUS, 32'h0);

    pulse_events(8'h10);
    settle();
    read_with_write(REG_STATUS, 32'h0000_0010, 2, value);
    if (value !== 32'h0) fail("read two cycles after a STATUS clear did not return the new value");
  endtask

  task automatic test_commands();
    $display("test commands as one-cycle core pulses");
    for (int i = 0; i < 40; i++) begin
      write_word(REG_COMMAND, $urandom);
    end
    for (int i = 0; i < 10; i++) begin
      write_word(REG_STATUS, $urandom);
    end
    settle();
    check_commands_delivered();
    expect_word(REG_COMMAND, 32'h0);
  endtask

  // An odd number of commands followed by a reset creates none.
  task automatic test_reset_alone(input bit core, input bit lite);
    logic [STATUS_BITS-1:0] status_before;
    logic [15:0]            untracked_before;
    $display("test reset alone: core %0d lite %0d", core, lite);
    write_word(REG_CTRL, 32'h0000_0161);
    write_word(REG_WINDOW_BASE, 32'h0123_0045);
    pulse_events(8'h3C);
    event_drive[STATUS_UNTRACKED] = 1'b1;
    core_tick();
    event_drive[STATUS_UNTRACKED] = 1'b0;
    write_word(REG_COMMAND, 32'h0000_0015);
    write_word(REG_COMMAND, 32'h0000_0081);
    write_word(REG_COMMAND, 32'h0000_0004);
    settle();
    check_commands_delivered();
    status_before    = status;
    untracked_before = untracked_count;

    // reset from a random phase of both clocks
    #(delay_off_edges(core ? CORE_RESET_MIN : LITE_RESET_MIN));
    apply_reset(core, lite, core ? CORE_RESET_MIN : LITE_RESET_MIN);
    settle();
    settle();
    check_commands_delivered();
    if (lite) begin
      reset_shadow();
    end
    check_configuration();
    if (!core && (status !== status_before || untracked_count !== untracked_before)) begin
      fail("a lite reset changed the core state");
    end
    if (core && (status !== '0 || untracked_count !== '0 || frame_count !== '0)) begin
      fail("a core reset left core state");
    end
    check_all_words();
  endtask

  // An access presented when a reset input rises is taken at the fourth lite
  // edge after the rise, for either reset.
  task automatic test_first_access(input bit core, input bit lite);
    int expected_edge;
    int taken_edge;
    int length;
    $display("test first access after reset: core %0d lite %0d", core, lite);
    settle();
    length = core ? CORE_RESET_MIN : LITE_RESET_MIN;
    #(delay_off_edges(length));
    if (core) core_rst_n = 1'b0;
    if (lite) lite_rst_n = 1'b0;
    #(length);
    core_rst_n = 1'b1;
    lite_rst_n = 1'b1;

    // present a write and a read at once
    awaddr  = REG_RESP_SCALE;
    wdata   = 32'h1357_9BDF;
    wstrb   = 4'hF;
    awvalid = 1'b1;
    wvalid  = 1'b1;
    bready  = 1'b1;
    araddr  = REG_ID;
    arvalid = 1'b1;
    rready  = 1'b1;

    expected_edge = 3;
    taken_edge    = -1;
    for (int cycle = 0; cycle < 100 && taken_edge < 0; cycle++) begin
      tick();
      if (port_allowed != (cycle >= expected_edge)) begin
        fail($sformatf("port reference open %0d at lite edge %0d after the rise", port_allowed, cycle));
      end
      if (hs_aw) begin
        taken_edge = cycle;
        if (!hs_w || !hs_ar) fail("write data or read address not taken with the write address");
      end
    end
    awvalid = 1'b0;
    wvalid  = 1'b0;
    arvalid = 1'b0;
    if (taken_edge != expected_edge) begin
      fail($sformatf("first access taken at lite edge %0d, expected %0d", taken_edge, expected_edge));
    end
    while (!hs_b) tick();
    shadow[REG_RESP_SCALE[11:2]] = 32'h1357_9BDF;
    if (lite) begin
      reset_shadow();
      shadow[REG_RESP_SCALE[11:2]] = 32'h1357_9BDF;
    end
    settle();
    expect_word(REG_RESP_SCALE, 32'h1357_9BDF);
  endtask

  // A reset in each core cycle of a command's way from the port to the core
  // either delivers the whole command once or drops it.
  task automatic test_reset_in_transfer(input bit core, input bit lite);
    $display("test reset in each cycle of a command transfer: core %0d lite %0d", core, lite);
    for (int offset = 0; offset < 8; offset++) begin
      int pulses_before [16];
      int delivered;
      logic [11:0] address;
      logic [7:0]  pattern;
      address = offset[0] ? REG_STATUS : REG_COMMAND;
      pattern = offset[0] ? 8'h5A : 8'hA5;
      for (int b = 0; b < 16; b++) begin
        pulses_before[b] = pulses[b];
      end
      fork
        begin
          bit done;
          axi_write(address, 32'(pattern), 4'hF, done);
        end
        begin
          do begin
            core_tick();
          end while (!hs_aw);
          repeat (offset) begin
            core_tick();
          end
          apply_reset(core, lite, core ? CORE_RESET_MIN : LITE_RESET_MIN);
        end
      join
      while (master_in_reset()) begin
        tick();
      end
      settle();
      settle();
      delivered = -1;
      for (int b = 0; b < 8; b++) begin
        int index;
        int count;
        index = offset[0] ? 8 + b : b;
        count = pulses[index] - pulses_before[index];
        if (!pattern[b] && count != 0) begin
          fail("a reset created a command");
        end
        if (pattern[b] && delivered < 0) begin
          delivered = count;
        end
        if (pattern[b] && (count != delivered || count > 1)) begin
          fail($sformatf("command delivered in part after a reset at offset %0d", offset));
        end
      end

      // Both handshakes are complete before the reset falls, so the write is
      // carried out at the next lite edge at the latest, and a lite reset alone
      // leaves its command whole.
      if (lite && !core && delivered != 1) begin
        fail($sformatf("a lite reset %0d core cycles after the handshake lost the command of a held write", offset));
      end
      $display("  reset %0d core cycles after the handshake: %0d delivered", offset, delivered);
      for (int b = 0; b < 16; b++) begin
        issued[b] = pulses[b];
      end
      if (lite) begin
        reset_shadow();
      end
    end
    check_configuration();
  endtask

  // port events by lite edge, for the reset tests below
  bit watch = 0;
  int aw_edges [$];
  int w_edges [$];
  int ar_edges [$];
  int b_edges [$];
  int r_edges [$];
  logic [31:0] r_values [$];
  int b_taken;
  int r_taken;
  int no_edges [$];

  // a response is listed at the edge after which its valid rose
  always @(posedge lite_clk) begin
    if (watch) begin
      if (awvalid && awready) aw_edges.push_back(lite_edge + 1);
      if (wvalid && wready) w_edges.push_back(lite_edge + 1);
      if (arvalid && arready) ar_edges.push_back(lite_edge + 1);
      if (bvalid && !bvalid_before) b_edges.push_back(lite_edge);
      if (rvalid && !rvalid_before) begin
        r_edges.push_back(lite_edge);
        r_values.push_back(rdata);
      end
      if (bvalid && bready) b_taken++;
      if (rvalid && rready) r_taken++;
    end
  end

  task automatic watch_start();
    aw_edges.delete();
    w_edges.delete();
    ar_edges.delete();
    b_edges.delete();
    r_edges.delete();
    r_values.delete();
    b_taken = 0;
    r_taken = 0;
    watch   = 1;
  endtask

  function automatic string edge_list(input int edges [$]);
    string text;
    text = "{";
    foreach (edges[i]) begin
      text = {text, (i == 0) ? "" : " ", $sformatf("%0d", edges[i])};
    end
    return {text, "}"};
  endfunction

  task automatic expect_edges(input string what, input int edges [$], input int expected [$]);
    if (edges != expected) begin
      fail($sformatf("%s at lite edges %s, expected %s", what, edge_list(edges), edge_list(expected)));
    end
  endtask

  task automatic randomize_registers();
    for (int w = 0; w < WORDS; w++) begin
      if (kind[w] == KIND_RW) begin
        write_word(12'(4 * w), $urandom);
      end
    end
    check_configuration();
  endtask

  task automatic count_pulses(output int counts [16]);
    for (int b = 0; b < 16; b++) begin
      counts[b] = pulses[b];
    end
  endtask

  // Pulses since the counts given, against the set bits of a COMMAND or
  // STATUS write that was carried out the number of times given.
  task automatic expect_pulses(input int counted [16], input logic [11:0] address, input logic [7:0] bits, input int times);
    for (int b = 0; b < 16; b++) begin
      int expected;
      expected = 0;
      if (address == REG_COMMAND && b < 8) expected = times * int'(bits[b]);
      if (address == REG_STATUS && b >= 8) expected = times * int'(bits[b - 8]);
      if (pulses[b] - counted[b] != expected) begin
        fail($sformatf("command bit %0d: %0d pulses, expected %0d", b, pulses[b] - counted[b], expected));
      end
    end
    for (int b = 0; b < 16; b++) begin
      issued[b] = pulses[b];
    end
  endtask

  // where a write or read stands when a reset input falls
  localparam int PRESENTED_AT_FALL    = 0;
  localparam int ADDRESS_TAKEN_BEFORE = 1;
  localparam int TAKEN_BEFORE         = 2;
  localparam int CARRIED_OUT_BEFORE   = 3;
  localparam int RESPONSE_WAITING     = 4;
  localparam int PRESENTED_AFTER_FALL = 5;
  localparam int HELD_BEHIND_RESPONSE = 6;

  function automatic string variant_name(input int variant);
    case (variant)
      PRESENTED_AT_FALL:    return "presented at the fall";
      ADDRESS_TAKEN_BEFORE: return "address taken before the fall";
      TAKEN_BEFORE:         return "taken just before the fall";
      CARRIED_OUT_BEFORE:   return "carried out just before the fall";
      RESPONSE_WAITING:     return "response waiting at the fall";
      HELD_BEHIND_RESPONSE: return "held behind a waiting response at the fall";
      default:              return "presented after the fall";
    endcase
  endfunction

  // A core reset falls just after a lite edge with a write at the port: taken
  // at the edge before the fall, presented at the fall, or presented one lite
  // cycle after it. A handshake may complete at the first lite edge after the
  // fall and none from the second, the write is carried out once with one
  // response, and the read-write registers keep their values.
  task automatic test_core_reset_write(input int variant, input logic [11:0] address);
    logic [31:0] data;
    int pulses_before [16];
    int fall_edge;
    int rise_edge;
    int length;
    int take_edge;
    int response_edge;
    $display("test core reset with a write at the port: %s, address %03h", variant_name(variant), address);
    randomize_registers();
    data = $urandom | 32'h1;
    awaddr = address;
    wdata  = data;
    wstrb  = 4'hF;
    bready = 1'b1;
    rise_edge = -1;
    tick();
    watch_start();
    count_pulses(pulses_before);

    if (variant == TAKEN_BEFORE) begin
      awvalid = 1'b1;
      wvalid  = 1'b1;
      tick();
      awvalid = 1'b0;
      wvalid  = 1'b0;
    end
    fall_edge  = lite_edge;
    core_rst_n = 1'b0;
    if (variant == PRESENTED_AT_FALL) begin
      awvalid = 1'b1;
      wvalid  = 1'b1;
    end
    length = length_off_edge(CORE_RESET_MIN);

    fork
      begin
        #(length);
        core_rst_n = 1'b1;
        rise_edge  = lite_edge;
      end
      begin
        while (rise_edge < 0 || lite_edge < rise_edge + 8) begin
          tick();
          if (hs_aw) awvalid = 1'b0;
          if (hs_w) wvalid = 1'b0;
          if (variant == PRESENTED_AFTER_FALL && lite_edge == fall_edge + 1) begin
            awvalid = 1'b1;
            wvalid  = 1'b1;
          end
        end
      end
    join
    watch = 0;
    awvalid = 1'b0;
    wvalid  = 1'b0;

    case (variant)
      TAKEN_BEFORE: begin
        take_edge     = fall_edge;
        response_edge = fall_edge + 1;
      end
      PRESENTED_AT_FALL: begin
        take_edge     = fall_edge + 1;
        response_edge = rise_edge + 4;
      end
      default: begin
        take_edge     = rise_edge + 4;
        response_edge = rise_edge + 5;
      end
    endcase
    expect_edges("write address taken", aw_edges, {take_edge});
    expect_edges("write data taken", w_edges, {take_edge});
    expect_edges("bvalid rose", b_edges, {response_edge});
    if (b_taken != 1) fail($sformatf("%0d write responses, expected 1", b_taken));
    if (seen_bresp != 2'b00) fail("write response not OKAY");

    // A write carried out at the first lite edge after the fall reaches
    // the core in reset, which drops its command.
    expect_pulses(pulses_before, address, data[7:0], (variant == TAKEN_BEFORE) ? 0 : 1);
    if (kind[address[11:2]] == KIND_RW) begin
      shadow[address[11:2]] = data & writable[address[11:2]];
    end
    settle();
    check_configuration();
    for (int w = 0; w < WORDS; w++) begin
      if (kind[w] == KIND_RW) begin
        expect_word(12'(4 * w), shadow[w]);
      end
    end
  endtask

  // The same with a read. A read carried out after the reset returns the
  // state after it, so STATUS reads 0.
  task automatic test_core_reset_read(input int variant, input logic [11:0] address);
    logic [31:0] expected;
    int fall_edge;
    int rise_edge;
    int length;
    int take_edge;
    int response_edge;
    $display("test core reset with a read at the port: %s, address %03h", variant_name(variant), address);
    randomize_registers();
    pulse_events(8'h96);
    settle();
    expected = (address == REG_STATUS) ? 32'h0 : shadow[address[11:2]];
    araddr = address;
    rready = 1'b1;
    rise_edge = -1;
    tick();
    watch_start();

    if (variant == TAKEN_BEFORE) begin
      arvalid = 1'b1;
      tick();
      arvalid = 1'b0;
    end
    fall_edge  = lite_edge;
    core_rst_n = 1'b0;
    if (variant == PRESENTED_AT_FALL) begin
      arvalid = 1'b1;
    end
    length = length_off_edge(CORE_RESET_MIN);

    fork
      begin
        #(length);
        core_rst_n = 1'b1;
        rise_edge  = lite_edge;
      end
      begin
        while (rise_edge < 0 || lite_edge < rise_edge + 8) begin
          tick();
          if (hs_ar) arvalid = 1'b0;
          if (variant == PRESENTED_AFTER_FALL && lite_edge == fall_edge + 1) begin
            arvalid = 1'b1;
          end
        end
      end
    join
    watch = 0;
    arvalid = 1'b0;

    case (variant)
      TAKEN_BEFORE: begin
        take_edge     = fall_edge;
        response_edge = fall_edge + 1;
      end
      PRESENTED_AT_FALL: begin
        take_edge     = fall_edge + 1;
        response_edge = rise_edge + 4;
      end
      default: begin
        take_edge     = rise_edge + 4;
        response_edge = rise_edge + 5;
      end
    endcase
    expect_edges("read address taken", ar_edges, {take_edge});
    expect_edges("rvalid rose", r_edges, {response_edge});
    if (r_taken != 1) fail($sformatf("%0d read responses, expected 1", r_taken));
    if (r_values.size() == 1 && r_values[0] !== expected) begin
      fail($sformatf("read %03h across a core reset gave %08h, expected %08h", address, r_values[0], expected));
    end
    settle();
    check_configuration();
    check_all_words();
  endtask

  // A lite reset falls during a write: with the write presented, with only
  // its address taken, just after its handshakes, just after it is carried
  // out, with its response waiting, or held behind the waiting response of a
  // write before it. A write is presented at the fall and held until the reset
  // input rises. From the fall on the port makes no handshake and shows no
  // response, the registers return to their defaults, and a write whose
  // handshakes are both complete at the fall is carried out at the next lite
  // edge and sends its command, unless a response is waiting.
  task automatic test_lite_reset_write(input int variant, input logic [11:0] address);
    logic [31:0] data;
    logic [STATUS_BITS-1:0] status_before;
    int pulses_before [16];
    int fall_edge;
    int rise_edge;
    int length;
    int take_edge;
    bit carried_out;
    $display("test lite reset during a write: %s, address %03h", variant_name(variant), address);
    randomize_registers();
    pulse_events(8'hFF);
    settle();
    status_before = status;
    data = (address == REG_CTRL) ? 32'h0000_1171 : 32'($urandom_range(1, 255));
    awaddr = address;
    wdata  = data;
    wstrb  = 4'hF;
    bready = 1'b0;
    rise_edge = -1;
    tick();
    watch_start();
    count_pulses(pulses_before);

    // a write to a read-write word first, whose response is left waiting
    if (variant == HELD_BEHIND_RESPONSE) begin
      awaddr  = REG_DET_THRESHOLD;
      wdata   = $urandom;
      awvalid = 1'b1;
      wvalid  = 1'b1;
      tick();
      awvalid = 1'b0;
      wvalid  = 1'b0;
      tick();
      awaddr = address;
      wdata  = data;
    end

    // handshakes at the next edge unless the write is presented at the fall
    take_edge = lite_edge + 1;
    if (variant != PRESENTED_AT_FALL) begin
      awvalid = 1'b1;
      wvalid  = (variant != ADDRESS_TAKEN_BEFORE);
      tick();
      awvalid = 1'b0;
      wvalid  = 1'b0;
    end
    if (variant == CARRIED_OUT_BEFORE || variant == RESPONSE_WAITING) begin
      tick();
    end
    if (variant == RESPONSE_WAITING) begin
      tick();
    end
    fall_edge  = lite_edge;
    lite_rst_n = 1'b0;
    awvalid    = (variant != ADDRESS_TAKEN_BEFORE);
    wvalid     = 1'b1;
    bready     = 1'b1;
    length = length_off_edge(LITE_RESET_MIN);

    fork
      begin
        #(length);
        lite_rst_n = 1'b1;
        awvalid    = 1'b0;
        wvalid     = 1'b0;
        rise_edge  = lite_edge;
      end
      begin
        while (rise_edge < 0 || lite_edge < rise_edge + 8) begin
          tick();
        end
      end
    join
    watch = 0;

    case (variant)
      PRESENTED_AT_FALL: begin
        expect_edges("write address taken", aw_edges, no_edges);
        expect_edges("write data taken", w_edges, no_edges);
      end
      ADDRESS_TAKEN_BEFORE: begin
        expect_edges("write address taken", aw_edges, {take_edge});
        expect_edges("write data taken", w_edges, no_edges);
      end
      HELD_BEHIND_RESPONSE: begin
        expect_edges("write address taken", aw_edges, {take_edge - 2, take_edge});
        expect_edges("write data taken", w_edges, {take_edge - 2, take_edge});
      end
      default: begin
        expect_edges("write address taken", aw_edges, {take_edge});
        expect_edges("write data taken", w_edges, {take_edge});
      end
    endcase

    // a response is seen only when it waited a whole lite cycle before the fall
    if (variant == RESPONSE_WAITING) begin
      expect_edges("bvalid rose", b_edges, {take_edge + 1});
    end else if (variant == HELD_BEHIND_RESPONSE) begin
      expect_edges("bvalid rose", b_edges, {take_edge - 1});
    end else begin
      expect_edges("bvalid rose", b_edges, no_edges);
    end
    if (b_taken != 0) fail($sformatf("%0d write responses across a lite reset, expected none", b_taken));

    carried_out = (variant == TAKEN_BEFORE || variant == CARRIED_OUT_BEFORE || variant == RESPONSE_WAITING);
    expect_pulses(pulses_before, address, data[7:0], carried_out ? 1 : 0);
    if (address == REG_STATUS && carried_out) begin
      if (status !== (status_before & ~data[STATUS_BITS-1:0])) fail("STATUS not cleared by a write carried out before a lite reset");
    end else if (status !== status_before) begin
      fail($sformatf("STATUS %02h after a lite reset, expected %02h", status, status_before));
    end
    reset_shadow();
    check_configuration();
    check_all_words();
    write_word(REG_STATUS, 32'h0000_00FF);
    settle();
  endtask

  // traffic with resets at random times
  bit traffic_on;
  bit storm_on;

  task automatic random_access();
    logic [11:0] address;
    logic [31:0] data;
    bit done;
    case ($urandom_range(0, 5))
      0: address = REG_COMMAND;
      1: address = REG_STATUS;
      2: address = 12'($urandom_range(0, 63) * 4);
      3: address = REG_PHASE_BASE + 12'($urandom_range(0, 127) * 4);
      default: address = 12'($urandom);
    endcase
    if ($urandom_range(0, 1) == 1) begin
      axi_write(address, $urandom, 4'($urandom), done);
    end else begin
      axi_read(address, data, done);
    end
    if (master_in_reset()) begin
      awvalid = 1'b0;
      wvalid  = 1'b0;
      arvalid = 1'b0;
      while (master_in_reset()) tick();
    end
  endtask

  task automatic test_mid_traffic();
    $display("test resets in mid-traffic");
    storm_on = 1;
    fork
      begin
        for (int i = 0; i < 3000; i++) begin
          random_access();
        end
        storm_on = 0;
      end
      begin
        for (int r = 0; r < 60 && storm_on; r++) begin
          int choice;
          int length;
          int wait_ps;
          choice = $urandom_range(0, 2);
          length = (choice != 1 ? CORE_RESET_MIN : LITE_RESET_MIN)
                 + (($urandom_range(0, 3) == 0) ? $urandom_range(0, 20000) : 0);
          do begin
            wait_ps = $urandom_range(50000, 600000);
          end while (!off_edge($time + wait_ps) || !off_edge($time + wait_ps + length));
          #(wait_ps);
          apply_reset(choice != 1, choice != 0, length);
        end
      end
      begin
        while (storm_on) begin
          @(posedge core_clk);
          event_drive     <= ($urandom_range(0, 7) == 0) ? 8'($urandom) : 8'd0;
          frame_end_drive <= ($urandom_range(0, 15) == 0);
        end
      end
    join
    event_drive     = '0;
    frame_end_drive = 1'b0;
    settle();

    // resets may drop commands but never add one, which the pulse monitor
    // has checked, so the counts start level again
    for (int b = 0; b < 16; b++) begin
      issued[b] = pulses[b];
    end

    // the register file is known again after a lite reset
    apply_reset(0, 1, LITE_RESET_MIN);
    settle();
    reset_shadow();
    check_configuration();
    check_all_words();
  endtask

  int core_variants [3] = '{TAKEN_BEFORE, PRESENTED_AT_FALL, PRESENTED_AFTER_FALL};
  int lite_variants [6] = '{PRESENTED_AT_FALL, ADDRESS_TAKEN_BEFORE, TAKEN_BEFORE, CARRIED_OUT_BEFORE,
                            RESPONSE_WAITING, HELD_BEHIND_RESPONSE};

  // watchdog
  initial begin
    #2_000_000_000;
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    build_map();
    for (int e = 0; e < 16; e++) begin
      phase_table[e] = '0;
    end
    result             = '0;
    event_drive        = '0;
    event_with_clear   = '0;
    event_before_clear = '0;
    event_after_clear  = '0;
    frame_end_drive    = 1'b0;
    fit_done_drive     = 1'b0;
    fit_status_next    = '0;
    awaddr  = '0;
    awvalid = 1'b0;
    wdata   = '0;
    wstrb   = '0;
    wvalid  = 1'b0;
    bready  = 1'b0;
    araddr  = '0;
    arvalid = 1'b0;
    rready  = 1'b0;
    for (int b = 0; b < 16; b++) begin
      issued[b] = 0;
      pulses[b] = 0;
    end

    // both resets from a random start
    core_rst_n = 1'b0;
    lite_rst_n = 1'b0;
    #(CORE_RESET_MIN + $urandom_range(0, LITE_PERIOD));
    core_rst_n = 1'b1;
    lite_rst_n = 1'b1;
    repeat (4) tick();
    checking = 1;

    test_reset_values();
    test_read_write();
    test_ignored_writes();
    test_phase_and_results();
    test_status_and_counters();
    test_clear_collisions();
    test_same_cycle();
    test_commands();
    test_reset_alone(0, 1);
    test_reset_alone(1, 0);
    test_reset_alone(1, 1);
    for (int i = 0; i < 4; i++) begin
      test_first_access(0, 1);
      test_first_access(1, 0);
      test_first_access(1, 1);
    end
    test_reset_in_transfer(1, 0);
    test_reset_in_transfer(0, 1);
    test_reset_in_transfer(1, 1);
    foreach (core_variants[i]) begin
      test_core_reset_write(core_variants[i], REG_COMMAND);
      test_core_reset_write(core_variants[i], REG_DET_THRESHOLD);
      test_core_reset_read(core_variants[i], REG_DET_THRESHOLD);
      if (core_variants[i] != TAKEN_BEFORE) test_core_reset_read(core_variants[i], REG_STATUS);
    end
    foreach (lite_variants[i]) begin
      test_lite_reset_write(lite_variants[i], REG_COMMAND);
      test_lite_reset_write(lite_variants[i], REG_STATUS);
      test_lite_reset_write(lite_variants[i], REG_CTRL);
    end
    test_mid_traffic();
    test_commands();

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
