module mcr_regs
  import mcr_pkg::*;
(
  input  logic                   lite_clk,
  input  logic                   lite_rst,
  input  logic                   lite_rst_port,
  input  logic                   core_clk,
  input  logic                   core_rst,
  input  logic                   core_rst_n,

  // register port
  input  logic [11:0]            s_axil_awaddr,
  input  logic [2:0]             s_axil_awprot,
  input  logic                   s_axil_awvalid,
  output logic                   s_axil_awready,
  input  logic [31:0]            s_axil_wdata,
  input  logic [3:0]             s_axil_wstrb,
  input  logic                   s_axil_wvalid,
  output logic                   s_axil_wready,
  output logic [1:0]             s_axil_bresp,
  output logic                   s_axil_bvalid,
  input  logic                   s_axil_bready,
  input  logic [11:0]            s_axil_araddr,
  input  logic [2:0]             s_axil_arprot,
  input  logic                   s_axil_arvalid,
  output logic                   s_axil_arready,
  output logic [31:0]            s_axil_rdata,
  output logic [1:0]             s_axil_rresp,
  output logic                   s_axil_rvalid,
  input  logic                   s_axil_rready,

  // configuration
  output logic                   cfg_enable,
  output logic [2:0]             cfg_update_shift,
  output logic                   cfg_resp_enable,
  output logic                   cfg_blank_untracked,
  output logic [10:0]            cfg_width,
  output logic [10:0]            cfg_height,
  output logic [15:0]            cfg_resp_scale_x,
  output logic [15:0]            cfg_resp_scale_y,
  output logic [31:0]            cfg_det_threshold,
  output logic [31:0]            cfg_roadmap_base,
  output logic [31:0]            cfg_roadmap_phase_stride,
  output logic [15:0]            cfg_roadmap_row_stride,
  output logic [7:0][9:0]        cfg_window_x,
  output logic [7:0][9:0]        cfg_window_y,
  output logic [7:0]             cfg_window_enable,
  output logic [7:0]             cfg_window_diaphragm,
  output logic [7:0][7:0]        cfg_window_weight,
  output logic [7:0][9:0]        cfg_template_x,
  output logic [7:0][9:0]        cfg_template_y,

  // commands, core pulses
  output logic [7:0]             cmd_capture_template,
  output logic [STATUS_BITS-1:0] status_clear,

  // core state
  input  logic [STATUS_BITS-1:0] status,
  input  logic [15:0]            untracked_count,
  input  logic [15:0]            frame_count,
  input  logic [15:0]            fit_status,
  input  logic [7:0][19:0]       result,
  output logic [3:0]             reg_phase_index,
  input  logic [ENTRY_WIDTH-1:0] reg_phase_entry
);

  localparam int F_LSB     = 0;
  localparam int E_LSB     = F_LSB + OFFSET_WIDTH;
  localparam int D_LSB     = E_LSB + LINEAR_WIDTH;
  localparam int C_LSB     = D_LSB + LINEAR_WIDTH;
  localparam int B_LSB     = C_LSB + OFFSET_WIDTH;
  localparam int A_LSB     = B_LSB + LINEAR_WIDTH;
  localparam int VALID_BIT = A_LSB + LINEAR_WIDTH;

  // core reset in the lite domain
  // The port takes a core reset through a register on lite_clk, so the handshakes,
  // the held address and data and the read-write registers all see one edge.
  logic core_rst_lite;

  mcr_reset_sync u_core_reset_lite (
    .clk       (lite_clk),
    .arst_n    (core_rst_n),
    .rst       (core_rst_lite),
    .rst_port  (),
    .rst_async ()
  );

  // write address and data
  logic        aw_held;
  logic [11:2] write_address;
  logic        w_held;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        bvalid;
  logic        write_go;

  logic        aw_open;
  logic        w_open;
  logic        aw_take;
  logic        w_take;

  // A lite reset stops the handshakes at the port at once and clears the held
  // flags with them, so the port and the logic agree on every handshake. The
  // write itself and its command pulse see only the held flags, so a write held
  // at the reset is carried out or dropped whole.
  assign aw_open        = ~aw_held & ~core_rst_lite;
  assign w_open         = ~w_held & ~core_rst_lite;
  assign s_axil_awready = aw_open & ~lite_rst_port;
  assign s_axil_wready  = w_open & ~lite_rst_port;
  assign aw_take        = s_axil_awvalid & s_axil_awready;
  assign w_take         = s_axil_wvalid & s_axil_wready;
  assign write_go       = aw_held & w_held & ~bvalid & ~core_rst_lite;

  always_ff @(posedge lite_clk) begin
    if (lite_rst_port) begin
      aw_held <= 1'b0;
    end else if (aw_take) begin
      aw_held <= 1'b1;
    end else if (write_go) begin
      aw_held <= 1'b0;
    end
  end

  // address and data are taken whenever the flag is open, and mean something once it is held
  always_ff @(posedge lite_clk) begin
    if (s_axil_awvalid & aw_open) begin
      write_address <= s_axil_awaddr[11:2];
    end
  end

  always_ff @(posedge lite_clk) begin
    if (lite_rst_port) begin
      w_held <= 1'b0;
    end else if (w_take) begin
      w_held <= 1'b1;
    end else if (write_go) begin
      w_held <= 1'b0;
    end
  end

  always_ff @(posedge lite_clk) begin
    if (s_axil_wvalid & w_open) begin
      write_data   <= s_axil_wdata;
      write_strobe <= s_axil_wstrb;
    end
  end

  // write response
  always_ff @(posedge lite_clk) begin
    if (lite_rst) begin
      bvalid <= 1'b0;
    end else if (write_go) begin
      bvalid <= 1'b1;
    end else if (s_axil_bready) begin
      bvalid <= 1'b0;
    end
  end

  assign s_axil_bvalid = bvalid & ~lite_rst_port;
  assign s_axil_bresp  = 2'b00;

  // byte lanes
  logic [31:0] byte_mask;
  logic [31:0] write_bits;

  assign byte_mask  = {{8{write_strobe[3]}}, {8{write_strobe[2]}}, {8{write_strobe[1]}}, {8{write_strobe[0]}}};
  assign write_bits = write_data & byte_mask;

  // write decode
  logic write_ctrl;
  logic write_frame_size;
  logic write_command;
  logic write_status;
  logic write_resp_scale;
  logic write_det_threshold;
  logic write_roadmap_base;
  logic write_roadmap_phase;
  logic write_roadmap_row;
  logic write_window;
  logic write_template;

  assign write_ctrl          = write_go && write_address == REG_CTRL[11:2];
  assign write_frame_size    = write_go && write_address == REG_FRAME_SIZE[11:2];
  assign write_command       = write_go && write_address == REG_COMMAND[11:2];
  assign write_status        = write_go && write_address == REG_STATUS[11:2];
  assign write_resp_scale    = write_go && write_address == REG_RESP_SCALE[11:2];
  assign write_det_threshold = write_go && write_address == REG_DET_THRESHOLD[11:2];
  assign write_roadmap_base  = write_go && write_address == REG_ROADMAP_BASE[11:2];
  assign write_roadmap_phase = write_go && write_address == REG_ROADMAP_PHASE[11:2];
  assign write_roadmap_row   = write_go && write_address == REG_ROADMAP_ROW[11:2];
  assign write_window        = write_go && write_address[11:6] == REG_WINDOW_BASE[11:6];
  assign write_template      = write_go && write_address[11:5] == REG_TEMPLATE_BASE[11:5];

  // stored words, read-only bits held at zero
  logic [31:0] ctrl_word;
  logic [31:0] frame_size_word;
  logic [31:0] resp_scale_word;
  logic [31:0] roadmap_row_word;
  logic [7:0][31:0] window_pos_word;
  logic [7:0][31:0] window_cfg_word;
  logic [7:0][31:0] template_pos_word;

  assign ctrl_word        = {19'd0, cfg_blank_untracked, 3'd0, cfg_resp_enable, 1'b0, cfg_update_shift, 3'd0, cfg_enable};
  assign frame_size_word  = {5'd0, cfg_height, 5'd0, cfg_width};
  assign resp_scale_word  = {cfg_resp_scale_y, cfg_resp_scale_x};
  assign roadmap_row_word = {16'd0, cfg_roadmap_row_stride};

  for (genvar k = 0; k < 8; k++) begin : g_words
    assign window_pos_word[k]   = {6'd0, cfg_window_y[k], 6'd0, cfg_window_x[k]};
    assign window_cfg_word[k]   = {16'd0, cfg_window_weight[k], 6'd0, cfg_window_diaphragm[k], cfg_window_enable[k]};
    assign template_pos_word[k] = {6'd0, cfg_template_y[k], 6'd0, cfg_template_x[k]};
  end

  // merged words for byte-lane writes
  logic [31:0] ctrl_next;
  logic [31:0] frame_size_next;
  logic [31:0] resp_scale_next;
  logic [31:0] det_threshold_next;
  logic [31:0] roadmap_base_next;
  logic [31:0] roadmap_phase_next;
  logic [31:0] roadmap_row_next;
  logic [31:0] window_pos_next;
  logic [31:0] window_cfg_next;
  logic [31:0] template_pos_next;
  logic [2:0]  window_index;
  logic [2:0]  template_index;

  assign window_index   = write_address[5:3];
  assign template_index = write_address[4:2];

  assign ctrl_next          = (ctrl_word & ~byte_mask) | write_bits;
  assign frame_size_next    = (frame_size_word & ~byte_mask) | write_bits;
  assign resp_scale_next    = (resp_scale_word & ~byte_mask) | write_bits;
  assign det_threshold_next = (cfg_det_threshold & ~byte_mask) | write_bits;
  assign roadmap_base_next  = (cfg_roadmap_base & ~byte_mask) | write_bits;
  assign roadmap_phase_next = (cfg_roadmap_phase_stride & ~byte_mask) | write_bits;
  assign roadmap_row_next   = (roadmap_row_word & ~byte_mask) | write_bits;
  assign window_pos_next    = (window_pos_word[window_index] & ~byte_mask) | write_bits;
  assign window_cfg_next    = (window_cfg_word[window_index] & ~byte_mask) | write_bits;
  assign template_pos_next  = (template_pos_word[template_index] & ~byte_mask) | write_bits;

  // global settings
  logic [31:4]  roadmap_base_stored;
  logic [31:12] roadmap_phase_stored;
  logic [15:4]  roadmap_row_stored;

  always_ff @(posedge lite_clk) begin
    if (lite_rst) begin
      cfg_enable           <= 1'b0;
      cfg_update_shift     <= 3'd0;
      cfg_resp_enable      <= 1'b0;
      cfg_blank_untracked  <= 1'b0;
      cfg_width            <= 11'd1024;
      cfg_height           <= 11'd1024;
      cfg_resp_scale_x     <= 16'd0;
      cfg_resp_scale_y     <= 16'd0;
      cfg_det_threshold    <= 32'd0;
      roadmap_base_stored  <= '0;
      roadmap_phase_stored <= '0;
      roadmap_row_stored   <= 12'd64;
    end else begin
      if (write_ctrl) begin
        cfg_enable       <= ctrl_next[0];
        cfg_update_shift <= ctrl_next[6:4];
        cfg_resp_enable  <= ctrl_next[8];
        cfg_blank_untracked <= ctrl_next[12];
      end
      if (write_frame_size) begin
        cfg_width  <= frame_size_next[10:0];
        cfg_height <= frame_size_next[26:16];
      end
      if (write_resp_scale) begin
        cfg_resp_scale_x <= resp_scale_next[15:0];
        cfg_resp_scale_y <= resp_scale_next[31:16];
      end
      if (write_det_threshold) begin
        cfg_det_threshold <= det_threshold_next;
      end
      if (write_roadmap_base) begin
        roadmap_base_stored <= roadmap_base_next[31:4];
      end
      if (write_roadmap_phase) begin
        roadmap_phase_stored <= roadmap_phase_next[31:12];
      end
      if (write_roadmap_row) begin
        roadmap_row_stored <= roadmap_row_next[15:4];
      end
    end
  end

  assign cfg_roadmap_base         = {roadmap_base_stored, 4'd0};
  assign cfg_roadmap_phase_stride = {roadmap_phase_stored, 12'd0};
  assign cfg_roadmap_row_stride   = {roadmap_row_stored, 4'd0};

  // windows and templates
  always_ff @(posedge lite_clk) begin
    if (lite_rst) begin
      cfg_window_x         <= '0;
      cfg_window_y         <= '0;
      cfg_window_enable    <= '0;
      cfg_window_diaphragm <= '0;
      cfg_window_weight    <= '0;
      cfg_template_x       <= '0;
      cfg_template_y       <= '0;
    end else begin
      if (write_window && !write_address[2]) begin
        cfg_window_x[window_index] <= window_pos_next[9:0];
        cfg_window_y[window_index] <= window_pos_next[25:16];
      end
      if (write_window && write_address[2]) begin
        cfg_window_enable[window_index]    <= window_cfg_next[0];
        cfg_window_diaphragm[window_index] <= window_cfg_next[1];
        cfg_window_weight[window_index]    <= window_cfg_next[15:8];
      end
      if (write_template) begin
        cfg_template_x[template_index] <= template_pos_next[9:0];
        cfg_template_y[template_index] <= template_pos_next[25:16];
      end
    end
  end

  // commands, one lite cycle each
  logic [7:0]             capture_lite;
  logic [STATUS_BITS-1:0] clear_lite;

  always_ff @(posedge lite_clk) begin
    if (lite_rst) begin
      capture_lite <= '0;
      clear_lite   <= '0;
    end else begin
      capture_lite <= write_command ? write_bits[7:0] : 8'd0;
      clear_lite   <= write_status ? write_bits[STATUS_BITS-1:0] : '0;
    end
  end

  mcr_regs_pulse #(
    .WIDTH (8 + STATUS_BITS)
  ) u_command_pulse (
    .core_clk   (core_clk),
    .core_rst   (core_rst),
    .lite_pulse ({clear_lite, capture_lite}),
    .core_pulse ({status_clear, cmd_capture_template})
  );

  // read address
  logic        ar_held;
  logic [11:2] read_address;
  logic        rvalid;
  logic        read_go;

  logic        ar_open;
  logic        ar_take;

  assign ar_open        = ~ar_held & ~rvalid & ~core_rst_lite;
  assign s_axil_arready = ar_open & ~lite_rst_port;
  assign ar_take        = s_axil_arvalid & s_axil_arready;
  assign read_go        = ar_held & ~core_rst_lite;

  always_ff @(posedge lite_clk) begin
    if (lite_rst_port) begin
      ar_held <= 1'b0;
    end else if (ar_take) begin
      ar_held <= 1'b1;
    end else if (read_go) begin
      ar_held <= 1'b0;
    end
  end

  // The phase index leaves with the address so that the fit unit's
  // registered entry is ready one core cycle before the read data is taken.
  always_ff @(posedge lite_clk) begin
    if (s_axil_arvalid & ar_open) begin
      read_address <= s_axil_araddr[11:2];
    end
  end

  always_ff @(posedge lite_clk) begin
    if (lite_rst) begin
      reg_phase_index <= 4'd0;
    end else if (s_axil_arvalid & ar_open) begin
      reg_phase_index <= {s_axil_araddr[9], s_axil_araddr[7:5]};
    end
  end

  // phase-table word
  logic [31:0] phase_word;

  always_comb begin
    case (read_address[4:2])
      3'd0: phase_word = {{(32 - LINEAR_WIDTH){reg_phase_entry[A_LSB + LINEAR_WIDTH - 1]}}, reg_phase_entry[A_LSB +: LINEAR_WIDTH]};
      3'd1: phase_word = {{(32 - LINEAR_WIDTH){reg_phase_entry[B_LSB + LINEAR_WIDTH - 1]}}, reg_phase_entry[B_LSB +: LINEAR_WIDTH]};
      3'd2: phase_word = {{(32 - OFFSET_WIDTH){reg_phase_entry[C_LSB + OFFSET_WIDTH - 1]}}, reg_phase_entry[C_LSB +: OFFSET_WIDTH]};
      3'd3: phase_word = {{(32 - LINEAR_WIDTH){reg_phase_entry[D_LSB + LINEAR_WIDTH - 1]}}, reg_phase_entry[D_LSB +: LINEAR_WIDTH]};
      3'd4: phase_word = {{(32 - LINEAR_WIDTH){reg_phase_entry[E_LSB + LINEAR_WIDTH - 1]}}, reg_phase_entry[E_LSB +: LINEAR_WIDTH]};
      3'd5: phase_word = {{(32 - OFFSET_WIDTH){reg_phase_entry[F_LSB + OFFSET_WIDTH - 1]}}, reg_phase_entry[F_LSB +: OFFSET_WIDTH]};
      3'd6: phase_word = {31'd0, reg_phase_entry[VALID_BIT]};
      default: phase_word = 32'd0;
    endcase
  end

  // read multiplexer
  logic [31:0] read_word;
  logic        read_phase;
  logic        read_window;
  logic        read_template;
  logic        read_result;

  assign read_phase    = read_address[11:10] == 2'b00 && (read_address[9] ^ read_address[8]);
  assign read_window   = read_address[11:6] == REG_WINDOW_BASE[11:6];
  assign read_template = read_address[11:5] == REG_TEMPLATE_BASE[11:5];
  assign read_result   = read_address[11:5] == REG_RESULT_BASE[11:5];

  always_comb begin
    read_word = 32'd0;
    if (read_phase) begin
      read_word = phase_word;
    end else if (read_window && !read_address[2]) begin
      read_word = window_pos_word[read_address[5:3]];
    end else if (read_window) begin
      read_word = window_cfg_word[read_address[5:3]];
    end else if (read_template) begin
      read_word = template_pos_word[read_address[4:2]];
    end else if (read_result) begin
      read_word = {12'd0, result[read_address[4:2]]};
    end else begin
      case (read_address)
        REG_ID[11:2]:              read_word = ID_VALUE;
        REG_CTRL[11:2]:            read_word = ctrl_word;
        REG_FRAME_SIZE[11:2]:      read_word = frame_size_word;
        REG_STATUS[11:2]:          read_word = {{(32 - STATUS_BITS){1'b0}}, status};
        REG_UNTRACKED_COUNT[11:2]: read_word = {16'd0, untracked_count};
        REG_FRAME_COUNT[11:2]:     read_word = {16'd0, frame_count};
        REG_FIT_STATUS[11:2]:      read_word = {16'd0, fit_status[15:4], 2'd0, fit_status[1:0]};
        REG_RESP_SCALE[11:2]:      read_word = resp_scale_word;
        REG_DET_THRESHOLD[11:2]:   read_word = cfg_det_threshold;
        REG_ROADMAP_BASE[11:2]:    read_word = cfg_roadmap_base;
        REG_ROADMAP_PHASE[11:2]:   read_word = cfg_roadmap_phase_stride;
        REG_ROADMAP_ROW[11:2]:     read_word = roadmap_row_word;
        default:                   read_word = 32'd0;
      endcase
    end
  end

  // read data and response
  // The data register is reset so that the port shows no unknown value
  // before the first read.
  logic [31:0] read_data;

  always_ff @(posedge lite_clk) begin
    if (lite_rst) begin
      read_data <= 32'd0;
    end else if (read_go) begin
      read_data <= read_word;
    end
  end

  always_ff @(posedge lite_clk) begin
    if (lite_rst) begin
      rvalid <= 1'b0;
    end else if (read_go) begin
      rvalid <= 1'b1;
    end else if (s_axil_rready) begin
      rvalid <= 1'b0;
    end
  end

  assign s_axil_rvalid = rvalid & ~lite_rst_port;
  assign s_axil_rdata  = read_data;
  assign s_axil_rresp  = 2'b00;

endmodule
