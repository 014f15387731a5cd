module mcr_warp
  import mcr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   port_rst,
  input  logic                   scan_en,
  input  logic [10:0]            cfg_width,
  input  logic [10:0]            cfg_height,
  input  logic [31:0]            cfg_roadmap_base,
  input  logic [31:0]            cfg_roadmap_phase_stride,
  input  logic [15:0]            cfg_roadmap_row_stride,
  input  logic                   ovl_hold,
  input  logic [3:0]             ovl_phase,
  input  logic                   ovl_untracked,
  input  logic                   cfg_blank_untracked,
  output logic [3:0]             pt_index,
  input  logic [ENTRY_WIDTH-1:0] pt_entry,
  output logic [31:0]            m_axi_araddr,
  output logic [7:0]             m_axi_arlen,
  output logic [2:0]             m_axi_arsize,
  output logic [1:0]             m_axi_arburst,
  output logic                   m_axi_arvalid,
  input  logic                   m_axi_arready,
  input  logic [127:0]           m_axi_rdata,
  input  logic [1:0]             m_axi_rresp,
  input  logic                   m_axi_rlast,
  input  logic                   m_axi_rvalid,
  output logic                   m_axi_rready,
  output logic [31:0]            m_ovl_tdata,
  output logic                   m_ovl_tlast,
  output logic                   m_ovl_tvalid,
  input  logic                   m_ovl_tready,
  input  logic                   s_req_valid,
  output logic                   s_req_ready,
  input  logic [4:0]             s_req_x,
  input  logic [4:0]             s_req_y,
  input  logic                   s_req_first,
  output logic                   evt_warp_range,
  output logic                   evt_warp_region,
  output logic                   evt_read_error
);

  // ahead of the end of a tile by this many beats, the tile after next is fetched into its buffer
  localparam int EARLY_BEATS = 150;
  localparam int OUTPUT_SLOTS = 9;

  logic        step_active;
  logic        step_buffer;
  logic [7:0]  step_beat;
  logic        step_issue;
  logic        step_load;
  logic        step_ends;

  assign step_ends = step_issue & (step_beat == 8'd255);

  // tile requests
  logic       ready_q;
  logic       request_fire;
  logic       pending;
  logic [4:0] pending_x;
  logic [4:0] pending_y;
  logic       pending_first;
  logic       pending_done;
  logic [2:0] latch_step;
  logic       step_quiet;
  logic       step_near_end;

  // in a reset the port stops at once and the logic one edge later
  assign s_req_ready  = ready_q & ~port_rst;
  assign request_fire = s_req_valid & ready_q;

  assign step_quiet    = ~step_active & ~step_load;
  assign step_near_end = step_quiet | (step_active & ((step_beat >= 8'd254) | ((step_beat == 8'd253) & step_issue)));

  // ready follows a request seen for one cycle, so the first flag it was based on is still on the port
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= s_req_valid & ~request_fire & ~pending & (s_req_first ? (~ovl_hold & step_quiet) : step_near_end);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
    end else if (request_fire) begin
      pending <= 1'b1;
    end else if (pending_done) begin
      pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (request_fire) begin
      pending_x <= s_req_x;
      pending_y <= s_req_y;
    end
  end

  assign pt_index = ovl_phase;

  // frame latch on a first tile
  logic                latch_start;
  logic                latch_end;
  logic [3:0]          phase_q;
  logic                entry_valid;
  logic                blank;
  logic signed [17:0]  coef_a;
  logic signed [17:0]  coef_b;
  logic signed [25:0]  coef_c;
  logic signed [17:0]  coef_d;
  logic signed [17:0]  coef_e;
  logic signed [25:0]  coef_f;
  logic                range_bad;
  logic                frame_ok;
  logic [10:0]         width;
  logic [10:0]         height;
  logic [31:0]         base;
  logic [31:0]         phase_stride;
  logic [15:0]         row_stride;

  assign latch_start = pending & pending_first & (latch_step == 3'd0);
  assign latch_end   = (latch_step == 3'd3);

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_first <= 1'b0;
    end else if (request_fire) begin
      pending_first <= s_req_first;
    end else if (latch_end) begin
      pending_first <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      latch_step <= '0;
    end else if (latch_start) begin
      latch_step <= 3'd1;
    end else if (latch_end) begin
      latch_step <= '0;
    end else if (latch_step != '0) begin
      latch_step <= latch_step + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (request_fire) begin
      phase_q <= ovl_phase;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= 1'b0;
      range_bad   <= 1'b0;
    end else if (latch_start) begin
      entry_valid <= pt_entry[ENTRY_WIDTH-1] & ~blank;
      range_bad   <= 1'b0;
    end else if (latch_step == 3'd1) begin
      range_bad   <= entry_valid & ((coef_a > 18'sd27306) | (coef_a < -18'sd27306) | (coef_d > 18'sd5461) | (coef_d < -18'sd5461));
    end
  end

  always_ff @(posedge clk) begin
    if (latch_start) begin
      coef_a       <= pt_entry[123:106];
      coef_b       <= pt_entry[105:88];
      coef_c       <= pt_entry[87:62];
      coef_d       <= pt_entry[61:44];
      coef_e       <= pt_entry[43:26];
      coef_f       <= pt_entry[25:0];
    end
  end

  // settings are taken in the cycle of acceptance, the entry one cycle later.
  // ready_q is high only after the request was seen, and a request holds until it is
  // accepted, so the registered flag stands in for the port on this wide enable.
  logic first_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      first_seen <= 1'b0;
    end else begin
      first_seen <= s_req_valid & s_req_first;
    end
  end

  // an untracked frame's overlay, blanked on request, reads as an empty entry
  always_ff @(posedge clk) begin
    if (rst) begin
      blank <= 1'b0;
    end else if (ready_q & first_seen) begin
      blank <= cfg_blank_untracked & ovl_untracked;
    end
  end

  // the tile counts are latched with the frame size, which keeps the adders off
  // the path from the last tile to a new job's tag
  logic [5:0] tile_columns;
  logic [5:0] tile_rows;

  always_ff @(posedge clk) begin
    if (ready_q & first_seen) begin
      width        <= cfg_width;
      height       <= cfg_height;
      tile_columns <= 6'((12'(cfg_width) + 12'd31) >> 5);
      tile_rows    <= 6'((12'(cfg_height) + 12'd31) >> 5);
      base         <= cfg_roadmap_base;
      phase_stride <= cfg_roadmap_phase_stride;
      row_stride   <= cfg_roadmap_row_stride;
    end
  end

  assign frame_ok = entry_valid & ~range_bad;

  // multiples of the coefficients
  logic [3:1][20:0]    offset_u;
  logic [3:1][20:0]    offset_v;
  logic [20:0]         step_u;
  logic [20:0]         step_v;
  logic [20:0]         row_step_u;
  logic [20:0]         row_step_v;
  logic signed [18:0]  u_low_sum;
  logic signed [18:0]  u_high_sum;
  logic signed [18:0]  v_low_sum;
  logic signed [18:0]  v_high_sum;
  logic signed [23:0]  u_low_offset;
  logic signed [23:0]  u_high_offset;
  logic signed [23:0]  v_low_offset;
  logic signed [23:0]  v_high_offset;
  logic [31:0]         plane_low;
  logic [31:0]         plane_high;
  logic [31:0]         plane;

  assign offset_u[1] = 21'(coef_a);
  assign offset_u[2] = 21'(coef_a) <<< 1;
  assign offset_v[1] = 21'(coef_d);
  assign offset_v[2] = 21'(coef_d) <<< 1;
  assign step_u      = 21'(coef_a) <<< 2;
  assign step_v      = 21'(coef_d) <<< 2;

  always_ff @(posedge clk) begin
    if (latch_step == 3'd1) begin
      offset_u[3] <= 21'(coef_a) + (21'(coef_a) <<< 1);
      offset_v[3] <= 21'(coef_d) + (21'(coef_d) <<< 1);
      row_step_u  <= 21'(coef_b) - (21'(coef_a) <<< 5) + (21'(coef_a) <<< 2);
      row_step_v  <= 21'(coef_e) - (21'(coef_d) <<< 5) + (21'(coef_d) <<< 2);
      u_low_sum   <= 19'(coef_a[17] ? coef_a : 18'sd0) + 19'(coef_b[17] ? coef_b : 18'sd0);
      u_high_sum  <= 19'(coef_a[17] ? 18'sd0 : coef_a) + 19'(coef_b[17] ? 18'sd0 : coef_b);
      v_low_sum   <= 19'(coef_d[17] ? coef_d : 18'sd0) + 19'(coef_e[17] ? coef_e : 18'sd0);
      v_high_sum  <= 19'(coef_d[17] ? 18'sd0 : coef_d) + 19'(coef_e[17] ? 18'sd0 : coef_e);
      plane_low   <= (phase_q[0] ? phase_stride : 32'd0) + (phase_q[1] ? phase_stride << 1 : 32'd0);
      plane_high  <= (phase_q[2] ? phase_stride << 2 : 32'd0) + (phase_q[3] ? phase_stride << 3 : 32'd0);
    end
  end

  // bounding box offsets, 31 times the sums
  always_ff @(posedge clk) begin
    if (latch_step == 3'd2) begin
      u_low_offset  <= (24'(u_low_sum) <<< 5) - 24'(u_low_sum);
      u_high_offset <= (24'(u_high_sum) <<< 5) - 24'(u_high_sum);
      v_low_offset  <= (24'(v_low_sum) <<< 5) - 24'(v_low_sum);
      v_high_offset <= (24'(v_high_sum) <<< 5) - 24'(v_high_sum);
      plane         <= base + plane_low + plane_high;
    end
  end

  // buffer state
  logic [1:0]          valid;
  logic [1:0]          busy;
  logic [1:0][9:0]     tag;
  logic [1:0]          zero_region;
  logic [1:0]          zero_error;
  logic [1:0][20:0]    start_u;
  logic [1:0][20:0]    start_v;
  logic [1:0]          set_up;
  logic [1:0]          fetch_started;
  logic [1:0]          fill_started;
  logic [1:0][2:0]     job_beats;
  logic [1:0][6:0]     job_rows;
  logic [1:0]          job_rows_any;
  logic [1:0][6:0]     job_row_first;
  logic [1:0][6:0]     job_row_last;
  logic [1:0]          job_cols_any;
  logic [1:0][1:0]     job_beat_first;
  logic [1:0][1:0]     job_beat_last;
  logic [1:0]          job_half_last;
  logic [1:0][31:0]    job_row_address;

  // jobs in order of creation, each on its own buffer
  logic [1:0]          queue_count;
  logic                queue_head;
  logic                queue_tail;
  logic                cancel;
  logic                create;
  logic [9:0]          create_tile;
  logic                create_buffer;
  logic                setup_busy;
  logic                setup_done;
  logic                setup_buffer;
  logic                setup_region_bad;
  logic [20:0]         setup_start_u;
  logic [20:0]         setup_start_v;
  logic [2:0]          setup_beats;
  logic [6:0]          setup_rows;
  logic                setup_rows_any;
  logic [6:0]          setup_row_first;
  logic [6:0]          setup_row_last;
  logic                setup_cols_any;
  logic [1:0]          setup_beat_first;
  logic [1:0]          setup_beat_last;
  logic                setup_half_last;
  logic [31:0]         setup_row_address;
  logic                fetch_busy;
  logic                fetch_start;
  logic                fetch_buffer;
  logic                fetch_pick;
  logic                fetch_ready;
  logic                fill_busy;
  logic                fill_start;
  logic                fill_done;
  logic                fill_error;
  logic                fill_permit;
  logic [8:0]          beats_outstanding;
  logic                r_beat;

  // last tile sent and its raster successors
  logic                have_last;
  logic [9:0]          last_tile;
  logic                last_buffer;
  logic [9:0]          next_tile;
  logic [9:0]          after_next_tile;

  function automatic logic [9:0] successor(input logic [9:0] tile, input logic [5:0] columns, input logic [5:0] rows);
    logic [5:0] x_next;
    logic [5:0] y_next;
    x_next = 6'(tile[4:0]) + 6'd1;
    y_next = 6'(tile[9:5]) + 6'd1;
    if (x_next < columns) begin
      return {tile[9:5], x_next[4:0]};
    end else if (y_next < rows) begin
      return {y_next[4:0], 5'd0};
    end
    return '0;
  endfunction

  assign next_tile       = successor(last_tile, tile_columns, tile_rows);
  assign after_next_tile = successor(next_tile, tile_columns, tile_rows);

  // request decision
  logic [9:0] pending_tile;
  logic       can_load;
  logic [1:0] hit;
  logic [1:0] covered;
  logic       serve;
  logic       miss;
  logic       can_create;

  assign pending_tile = {pending_y, pending_x};
  assign can_load     = ~step_active | step_ends;

  for (genvar k = 0; k < 2; k++) begin : g_match
    assign hit[k]     = valid[k] & (tag[k] == pending_tile);
    assign covered[k] = busy[k] & (tag[k] == pending_tile);
  end

  logic request_open;

  assign request_open = pending & ~pending_first & (latch_step == 3'd0);
  assign serve        = request_open & can_load & (~frame_ok | (hit != 2'b00));
  assign miss         = request_open & frame_ok & (hit == 2'b00) & (covered == 2'b00);
  assign cancel       = latch_start | (miss & (busy != 2'b00));
  assign can_create   = frame_ok & ~setup_busy & (queue_count != 2'd2) & ~cancel & (latch_step == 3'd0) & ~step_load;

  assign step_load    = serve;
  assign pending_done = serve;

  logic load_buffer;

  assign load_buffer = hit[1];

  // job creation, for a miss or a prefetch
  logic [1:0] next_where;
  logic [1:0] after_next_where;
  logic       miss_target;

  for (genvar k = 0; k < 2; k++) begin : g_where
    assign next_where[k]       = (valid[k] | busy[k]) & (tag[k] == next_tile);
    assign after_next_where[k] = (valid[k] | busy[k]) & (tag[k] == after_next_tile);
  end

  assign miss_target = step_active ? ~step_buffer : (have_last ? ~last_buffer : 1'b0);

  always_comb begin
    create        = 1'b0;
    create_tile   = pending_tile;
    create_buffer = miss_target;
    if (miss) begin
      create = can_create & (busy == 2'b00);
    end else if (~pending & have_last) begin
      if (next_where == 2'b00) begin
        create_tile   = next_tile;
        create_buffer = ~last_buffer;
        create        = can_create & ~busy[~last_buffer];
      end else if (next_where[~last_buffer] & ~after_next_where[last_buffer] & (after_next_tile != last_tile)) begin
        create_tile   = after_next_tile;
        create_buffer = last_buffer;
        create        = can_create & ~busy[last_buffer] & (~step_active | (step_beat >= 8'(256 - EARLY_BEATS)));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      have_last <= 1'b0;
    end else if (latch_start) begin
      have_last <= 1'b0;
    end else if (serve & frame_ok) begin
      have_last <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (serve & frame_ok) begin
      last_tile   <= pending_tile;
      last_buffer <= load_buffer;
    end
  end

  // queue of jobs
  always_ff @(posedge clk) begin
    if (rst | cancel) begin
      queue_count <= '0;
    end else begin
      queue_count <= queue_count + 2'(create) - 2'(fill_done) - 2'(setup_done & setup_region_bad);
    end
  end

  always_ff @(posedge clk) begin
    if (create) begin
      if (queue_count == 2'd0 || (queue_count == 2'd1 && fill_done)) begin
        queue_head <= create_buffer;
      end
      queue_tail <= create_buffer;
    end else if (fill_done) begin
      queue_head <= queue_tail;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      setup_buffer <= 1'b0;
    end else if (create) begin
      setup_buffer <= create_buffer;
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_state
    logic created;
    logic completed_empty;
    logic completed_fill;

    assign created         = create & (create_buffer == 1'(k));
    assign completed_empty = setup_done & setup_region_bad & (setup_buffer == 1'(k));
    assign completed_fill  = fill_done & (queue_head == 1'(k));

    always_ff @(posedge clk) begin
      if (rst | latch_start) begin
        valid[k] <= 1'b0;
        busy[k]  <= 1'b0;
      end else if (cancel) begin
        busy[k]  <= 1'b0;
      end else if (created) begin
        valid[k] <= 1'b0;
        busy[k]  <= 1'b1;
      end else if (completed_empty | completed_fill) begin
        valid[k] <= 1'b1;
        busy[k]  <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (created) begin
        tag[k]           <= create_tile;
        set_up[k]        <= 1'b0;
        fetch_started[k] <= 1'b0;
        fill_started[k]  <= 1'b0;
        zero_region[k]   <= 1'b0;
        zero_error[k]    <= 1'b0;
      end else begin
        if (setup_done & (setup_buffer == 1'(k))) begin
          set_up[k]      <= 1'b1;
          zero_region[k] <= setup_region_bad;
        end
        if (fetch_start & (fetch_pick == 1'(k))) begin
          fetch_started[k] <= 1'b1;
        end
        if (fill_start & (queue_head == 1'(k))) begin
          fill_started[k] <= 1'b1;
        end
        if (completed_fill) begin
          zero_error[k] <= fill_error;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (setup_done & (setup_buffer == 1'(k))) begin
        start_u[k]         <= setup_start_u;
        start_v[k]         <= setup_start_v;
        job_beats[k]       <= setup_beats;
        job_rows[k]        <= setup_rows;
        job_rows_any[k]    <= setup_rows_any;
        job_row_first[k]   <= setup_row_first;
        job_row_last[k]    <= setup_row_last;
        job_cols_any[k]    <= setup_cols_any;
        job_beat_first[k]  <= setup_beat_first;
        job_beat_last[k]   <= setup_beat_last;
        job_half_last[k]   <= setup_half_last;
        job_row_address[k] <= setup_row_address;
      end
    end
  end

  mcr_warp_setup u_setup (
    .clk           (clk),
    .rst           (rst),
    .cancel        (cancel),
    .start         (create),
    .tile_x        (create_tile[4:0]),
    .tile_y        (create_tile[9:5]),
    .coef_a        (coef_a),
    .coef_b        (coef_b),
    .coef_c        (coef_c),
    .coef_d        (coef_d),
    .coef_e        (coef_e),
    .coef_f        (coef_f),
    .u_low_offset  (32'(u_low_offset)),
    .u_high_offset (32'(u_high_offset)),
    .v_low_offset  (32'(v_low_offset)),
    .v_high_offset (32'(v_high_offset)),
    .width         (width),
    .height        (height),
    .plane         (plane),
    .row_stride    (row_stride),
    .busy          (setup_busy),
    .done          (setup_done),
    .region_bad    (setup_region_bad),
    .start_u       (setup_start_u),
    .start_v       (setup_start_v),
    .beats         (setup_beats),
    .rows          (setup_rows),
    .rows_any      (setup_rows_any),
    .row_first     (setup_row_first),
    .row_last      (setup_row_last),
    .cols_any      (setup_cols_any),
    .beat_first    (setup_beat_first),
    .beat_last     (setup_beat_last),
    .half_last     (setup_half_last),
    .row_address   (setup_row_address)
  );

  // fetch takes the oldest job whose addresses are not sent

  always_comb begin
    fetch_pick  = queue_head;
    fetch_ready = 1'b0;
    if (queue_count != 2'd0) begin
      if (~fetch_started[queue_head]) begin
        fetch_pick  = queue_head;
        fetch_ready = set_up[queue_head] & ~zero_region[queue_head];
      end else if (queue_count == 2'd2) begin
        fetch_pick  = queue_tail;
        fetch_ready = ~fetch_started[queue_tail] & set_up[queue_tail] & ~zero_region[queue_tail];
      end
    end
  end

  assign fetch_start = fetch_ready & ~fetch_busy & ~cancel;

  always_ff @(posedge clk) begin
    if (fetch_start) begin
      fetch_buffer <= fetch_pick;
    end
  end

  logic fetch_use;

  assign fetch_use = fetch_start ? fetch_pick : fetch_buffer;

  mcr_warp_fetch u_fetch (
    .clk               (clk),
    .rst               (rst),
    .port_rst          (port_rst),
    .cancel            (cancel),
    .start             (fetch_start),
    .rows_any          (job_rows_any[fetch_use]),
    .cols_any          (job_cols_any[fetch_use]),
    .row_first         (job_row_first[fetch_use]),
    .row_last          (job_row_last[fetch_use]),
    .beat_first        (job_beat_first[fetch_use]),
    .beat_last         (job_beat_last[fetch_use]),
    .row_address       (job_row_address[fetch_use]),
    .row_stride        (row_stride),
    .busy              (fetch_busy),
    .done              (),
    .beats_outstanding (beats_outstanding),
    .m_axi_araddr      (m_axi_araddr),
    .m_axi_arlen       (m_axi_arlen),
    .m_axi_arsize      (m_axi_arsize),
    .m_axi_arburst     (m_axi_arburst),
    .m_axi_arvalid     (m_axi_arvalid),
    .m_axi_arready     (m_axi_arready),
    .r_beat            (r_beat),
    .r_last            (m_axi_rlast)
  );

  // fill writes the head job once its buffer is no longer read
  logic                 fill_buffer_free;
  logic [3:0]           write_enable;
  logic [3:0][7:0]      write_address;
  logic [3:0][63:0]     write_data;
  logic                 step_zero_tile;

  assign fill_buffer_free = ~(step_active & ~step_zero_tile & (step_buffer == queue_head));
  assign fill_start  = (queue_count != 2'd0) & set_up[queue_head] & ~zero_region[queue_head] & ~fill_started[queue_head] & ~fill_busy & ~cancel;
  assign fill_permit = fill_buffer_free;

  mcr_warp_fill u_fill (
    .clk               (clk),
    .rst               (rst),
    .port_rst          (port_rst),
    .cancel            (cancel),
    .beats_outstanding (beats_outstanding),
    .start             (fill_start),
    .rows              (job_rows[queue_head]),
    .beats             (job_beats[queue_head]),
    .rows_any          (job_rows_any[queue_head]),
    .cols_any          (job_cols_any[queue_head]),
    .row_first         (job_row_first[queue_head]),
    .row_last          (job_row_last[queue_head]),
    .beat_first        (job_beat_first[queue_head]),
    .beat_last         (job_beat_last[queue_head]),
    .half_last         (job_half_last[queue_head]),
    .permit            (fill_permit),
    .busy              (fill_busy),
    .done              (fill_done),
    .error             (fill_error),
    .write_enable      (write_enable),
    .write_address     (write_address),
    .write_data        (write_data),
    .m_axi_rdata       (m_axi_rdata),
    .m_axi_rresp       (m_axi_rresp),
    .m_axi_rvalid      (m_axi_rvalid),
    .m_axi_rready      (m_axi_rready),
    .r_beat            (r_beat)
  );

  // tile stepper
  logic                 credit;
  logic [3:0]           output_used;
  logic                 output_pop;
  logic                 read_enable;
  logic [3:0][7:0]      read_address;
  logic                 side_valid;
  logic                 side_zero;
  logic                 side_last;
  logic                 side_row_swap;
  logic                 side_column_swap;
  logic [3:0][2:0]      side_column;
  logic [3:0][1:0]      side_row;
  logic [3:0][7:0]      side_fraction_u;
  logic [3:0][7:0]      side_fraction_v;

  assign credit = (output_used < 4'(OUTPUT_SLOTS));

  always_ff @(posedge clk) begin
    if (rst) begin
      output_used <= '0;
    end else begin
      output_used <= output_used + 4'(step_issue) - 4'(output_pop);
    end
  end

  logic load_zero;

  assign load_zero = ~frame_ok | zero_region[load_buffer] | zero_error[load_buffer];

  always_ff @(posedge clk) begin
    if (rst) begin
      step_zero_tile <= 1'b0;
    end else if (step_load) begin
      step_zero_tile <= load_zero;
    end
  end

  mcr_warp_step u_step (
    .clk              (clk),
    .rst              (rst),
    .load             (step_load),
    .start_u          (start_u[load_buffer]),
    .start_v          (start_v[load_buffer]),
    .load_zero        (load_zero),
    .load_buffer      (load_buffer),
    .offset_u         (offset_u),
    .offset_v         (offset_v),
    .step_u           (step_u),
    .step_v           (step_v),
    .row_step_u       (row_step_u),
    .row_step_v       (row_step_v),
    .u_falls          (coef_a[17]),
    .v_falls          (coef_d[17]),
    .credit           (credit),
    .active           (step_active),
    .buffer           (step_buffer),
    .beat             (step_beat),
    .issue            (step_issue),
    .read_enable      (read_enable),
    .read_address     (read_address),
    .side_valid       (side_valid),
    .side_zero        (side_zero),
    .side_last        (side_last),
    .side_row_swap    (side_row_swap),
    .side_column_swap (side_column_swap),
    .side_column      (side_column),
    .side_row         (side_row),
    .side_fraction_u  (side_fraction_u),
    .side_fraction_v  (side_fraction_v)
  );

  logic [3:0][63:0] bank_data;

  mcr_warp_buffers u_buffers (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .read_enable   (read_enable),
    .read_buffer   (step_buffer),
    .read_address  (read_address),
    .write_buffer  (queue_head),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .bank_data     (bank_data)
  );

  logic        pixel_valid;
  logic        pixel_last;
  logic [31:0] pixel_data;

  mcr_warp_interp u_interp (
    .clk              (clk),
    .rst              (rst),
    .side_valid       (side_valid),
    .side_zero        (side_zero),
    .side_last        (side_last),
    .side_row_swap    (side_row_swap),
    .side_column_swap (side_column_swap),
    .side_column      (side_column),
    .side_row         (side_row),
    .side_fraction_u  (side_fraction_u),
    .side_fraction_v  (side_fraction_v),
    .bank_data        (bank_data),
    .out_valid        (pixel_valid),
    .out_last         (pixel_last),
    .out_data         (pixel_data)
  );

  mcr_warp_output u_output (
    .clk          (clk),
    .rst          (rst),
    .port_rst     (port_rst),
    .in_valid     (pixel_valid),
    .in_last      (pixel_last),
    .in_data      (pixel_data),
    .pop          (output_pop),
    .m_ovl_tdata  (m_ovl_tdata),
    .m_ovl_tlast  (m_ovl_tlast),
    .m_ovl_tvalid (m_ovl_tvalid),
    .m_ovl_tready (m_ovl_tready)
  );

  // status events, raised as a zero tile starts
  always_ff @(posedge clk) begin
    if (rst) begin
      evt_warp_range  <= 1'b0;
      evt_warp_region <= 1'b0;
      evt_read_error  <= 1'b0;
    end else begin
      evt_warp_range  <= serve & entry_valid & range_bad;
      evt_warp_region <= serve & frame_ok & zero_region[load_buffer];
      evt_read_error  <= serve & frame_ok & ~zero_region[load_buffer] & zero_error[load_buffer];
    end
  end

endmodule
