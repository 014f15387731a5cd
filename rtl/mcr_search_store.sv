module mcr_search_store (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // settings
  input  logic [7:0][9:0]      cfg_window_x,
  input  logic [7:0][9:0]      cfg_window_y,
  input  logic [7:0]           cfg_window_enable,
  input  logic [7:0]           cfg_window_diaphragm,
  input  logic [7:0][7:0]      cfg_window_weight,
  input  logic [7:0][9:0]      cfg_template_x,
  input  logic [7:0][9:0]      cfg_template_y,
  input  logic [7:0]           cmd_capture_template,

  // pre-filter
  input  logic                 frame_start,
  input  logic [3:0]           frame_phase,
  input  logic                 flt_valid,
  input  logic [31:0]          flt_data,
  input  logic [7:0]           flt_col,
  input  logic [9:0]           flt_row,
  input  logic                 flt_sof,
  input  logic                 flt_eof,
  input  logic                 flt_abort,
  input  logic [10:0]          flt_width,
  input  logic [10:0]          flt_height,

  // correlation array
  output logic                 job_valid,
  input  logic                 job_ready,
  output logic [2:0]           job_window,
  output logic                 job_slot,
  input  logic                 rd_valid,
  output logic                 rd_ready,
  input  logic                 rd_template,
  input  logic [2:0]           rd_index,
  input  logic [9:0]           rd_addr,
  output logic                 rd_data_valid,
  output logic [63:0]          rd_data,
  output logic [7:0][17:0]     tpl_sum,
  output logic [7:0][25:0]     tpl_sumsq,
  input  logic                 res_valid,
  input  logic [2:0]           res_window,
  input  logic                 res_slot,

  // fit unit
  output logic                 fe_valid,
  output logic                 fe_slot,
  output logic                 fe_tracked,
  output logic [7:0]           fe_complete,
  output logic [3:0]           fe_phase,
  output logic [1:0][7:0][9:0] ctx_window_x,
  output logic [1:0][7:0][9:0] ctx_window_y,
  output logic [1:0][7:0][9:0] ctx_template_x,
  output logic [1:0][7:0][9:0] ctx_template_y,
  output logic [1:0][7:0][7:0] ctx_weight,
  output logic [1:0][7:0]      ctx_diaphragm,
  input  logic                 fit_done_valid,
  input  logic                 fit_done_slot,

  // events
  output logic                 evt_untracked
);

  localparam logic [1:0] SLOT_FREE  = 2'd0;
  localparam logic [1:0] SLOT_OPEN  = 2'd1;
  localparam logic [1:0] SLOT_ENDED = 2'd2;

  // capture pipeline
  logic                 head_sof;
  logic                 head_eof;
  logic                 head_abort;
  logic                 head_fits;
  logic [9:0]           window_x_limit;
  logic [9:0]           window_y_limit;
  logic [9:0]           template_x_limit;
  logic [9:0]           template_y_limit;
  logic [6:0]           head_tag;
  logic                 geometry_slot;
  logic                 geometry_active;
  logic [15:0][9:0]     geometry_x;
  logic [15:0][9:0]     geometry_y;
  logic [15:0]          geometry_enable;
  logic                 tail_end;
  logic                 tail_abort;
  logic [6:0]           tail_tag;
  logic [15:0]          tail_last;
  logic [95:0]          history;
  logic [15:0]          word_valid;
  logic [15:0][1:0]     word_shift;
  logic [7:0][12:0]     window_address;
  logic [7:0][6:0]      template_address;
  logic                 write_pending;

  mcr_store_capture u_capture (
    .clk              (clk),
    .rst              (rst),
    .flt_valid        (flt_valid),
    .flt_data         (flt_data),
    .flt_col          (flt_col),
    .flt_row          (flt_row),
    .flt_sof          (flt_sof),
    .flt_eof          (flt_eof),
    .flt_abort        (flt_abort),
    .flt_width        (flt_width),
    .flt_height       (flt_height),
    .head_sof         (head_sof),
    .head_eof         (head_eof),
    .head_abort       (head_abort),
    .head_fits             (head_fits),
    .head_window_x_limit   (window_x_limit),
    .head_window_y_limit   (window_y_limit),
    .head_template_x_limit (template_x_limit),
    .head_template_y_limit (template_y_limit),
    .head_tag         (head_tag),
    .geometry_slot    (geometry_slot),
    .geometry_active  (geometry_active),
    .geometry_x       (geometry_x),
    .geometry_y       (geometry_y),
    .geometry_enable  (geometry_enable),
    .tail_end         (tail_end),
    .tail_abort       (tail_abort),
    .tail_tag         (tail_tag),
    .tail_last        (tail_last),
    .history          (history),
    .word_valid       (word_valid),
    .word_shift       (word_shift),
    .window_address   (window_address),
    .template_address (template_address),
    .tpl_sum          (tpl_sum),
    .tpl_sumsq        (tpl_sumsq)
  );

  mcr_store_memory u_memory (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .history          (history),
    .word_valid       (word_valid),
    .word_shift       (word_shift),
    .window_address   (window_address),
    .template_address (template_address),
    .write_pending    (write_pending),
    .rd_valid         (rd_valid),
    .rd_ready         (rd_ready),
    .rd_template      (rd_template),
    .rd_index         (rd_index),
    .rd_addr          (rd_addr),
    .rd_data_valid    (rd_data_valid),
    .rd_data          (rd_data)
  );

  // context slots
  logic [1:0][1:0] slot_state;
  logic [1:0][7:0] ctx_window_enable;
  logic [1:0][7:0] slot_window_capture;
  logic [1:0][7:0] slot_template_capture;

  // frame latched at start of frame, waiting for its first filtered row
  logic       latched_valid;
  logic       latched_has_slot;
  logic       latched_slot;
  logic [3:0] latched_phase;
  logic [7:0] latched_request;

  // frame whose rows enter the pipeline
  logic       current_open;
  logic       current_tracked;
  logic       current_slot;
  logic [3:0] current_phase;

  // frame dropped by an abort before its first row
  logic       dropped_valid;
  logic       dropped_due;
  logic [3:0] dropped_phase;

  // windows and templates
  logic [7:0] busy;
  logic [7:0] complete;
  logic [7:0] scored;
  logic [7:0] template_capturing;
  logic [7:0] window_slot;
  logic [7:0] pending;

  logic       start_take;
  logic       drop_take;
  logic       drop_fire;

  // slot for a new frame
  logic start_has_slot;
  logic start_slot;

  assign start_has_slot = (slot_state[0] == SLOT_FREE) | (slot_state[1] == SLOT_FREE);
  assign start_slot     = (slot_state[0] != SLOT_FREE);

  // tracking decision at the first beat
  logic       sof_take;
  logic [7:0] sof_capture;
  logic       sof_tracked;
  logic [7:0] sof_templates;

  assign sof_take      = head_sof & latched_valid;
  assign sof_capture   = ctx_window_enable[latched_slot] & {8{head_fits}};
  assign sof_tracked   = latched_has_slot & ~|(sof_capture & busy);
  assign sof_templates = latched_request & ~busy;

  always_comb begin
    if (head_sof) begin
      head_tag = {latched_valid, sof_tracked & latched_valid, latched_slot, latched_phase};
    end else begin
      head_tag = {current_open, current_tracked, current_slot, current_phase};
    end
  end

  // Settings are sampled one cycle after frame_start to keep the start pulse off the
  // 800 enables of the slot registers. The first beat of that frame is rows later.
  logic settings_write;
  logic settings_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      settings_write <= 1'b0;
    end else begin
      settings_write <= start_take & start_has_slot;
    end
  end

  always_ff @(posedge clk) begin
    settings_slot <= start_slot;
  end

  // settings at start of frame, positions clamped at the first beat
  always_ff @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (settings_write & (settings_slot == 1'(s))) begin
        ctx_window_x[s]      <= cfg_window_x;
        ctx_window_y[s]      <= cfg_window_y;
        ctx_template_x[s]    <= cfg_template_x;
        ctx_template_y[s]    <= cfg_template_y;
        ctx_weight[s]        <= cfg_window_weight;
        ctx_diaphragm[s]     <= cfg_window_diaphragm;
        ctx_window_enable[s] <= cfg_window_enable;
      end else if (sof_take & latched_has_slot & (latched_slot == 1'(s))) begin
        for (int k = 0; k < 8; k++) begin
          if (head_fits & (ctx_window_x[s][k] > window_x_limit)) begin
            ctx_window_x[s][k] <= window_x_limit;
          end
          if (head_fits & (ctx_window_y[s][k] > window_y_limit)) begin
            ctx_window_y[s][k] <= window_y_limit;
          end
          if (ctx_template_x[s][k] > template_x_limit) begin
            ctx_template_x[s][k] <= template_x_limit;
          end
          if (ctx_template_y[s][k] > template_y_limit) begin
            ctx_template_y[s][k] <= template_y_limit;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sof_take & sof_tracked) begin
      slot_window_capture[latched_slot]   <= sof_capture;
      slot_template_capture[latched_slot] <= sof_templates;
    end
  end

  // geometry of the frame in the second stage
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      geometry_x[k]       = ctx_window_x[geometry_slot][k];
      geometry_y[k]       = ctx_window_y[geometry_slot][k];
      geometry_x[8+k]     = ctx_template_x[geometry_slot][k];
      geometry_y[8+k]     = ctx_template_y[geometry_slot][k];
    end
    geometry_enable = {slot_template_capture[geometry_slot], slot_window_capture[geometry_slot]} & {16{geometry_active}};
  end

  // end of a frame's capture
  logic       end_take;
  logic       end_tracked;
  logic       end_slot;
  logic [7:0] end_windows;
  logic [7:0] end_templates;
  logic [7:0] end_template_done;
  logic [7:0] end_complete;
  logic [7:0] end_left;
  logic [7:0] end_template_left;

  assign end_take          = tail_end & tail_tag[6];
  assign end_tracked       = tail_tag[5];
  assign end_slot          = tail_tag[4];
  assign end_windows       = slot_window_capture[end_slot];
  assign end_templates     = slot_template_capture[end_slot];
  assign end_template_done = ~template_capturing | tail_last[15:8];
  // a window scored before its frame ends still counts for the fit
  assign end_complete      = end_windows & (((complete | tail_last[7:0]) & end_template_done) | scored);
  assign end_left          = end_windows & ~end_complete;
  assign end_template_left = end_templates & ~end_template_done;

  // frame records
  logic [7:0] result_clear;
  logic [7:0] end_clear;
  logic [7:0] refused;
  logic [7:0] returned;
  logic       start_takes_work;
  logic       latched_takes_work;
  logic [7:0] pending_next;
  logic [7:0] busy_next;
  logic [7:0] complete_next;
  logic [7:0] scored_next;
  logic [7:0] capturing_next;

  assign start_take   = frame_start & (~latched_valid | head_abort);
  assign drop_take    = head_abort & latched_valid;
  assign drop_fire    = dropped_valid & (dropped_due | tail_abort) & ~end_take;
  assign result_clear = res_valid ? (8'd1 << res_window) : 8'd0;
  assign end_clear    = (end_take & end_tracked) ? end_left : 8'd0;

  // Templates that an abort cut short and the request of a dropped frame go to the frame that is
  // latched with a slot, or that latches with one in this cycle, because its frame_start may
  // precede the end of the aborted frame by a few cycles. They stay pending only when there is
  // no such frame, so each command still gives one capture.
  assign start_takes_work   = start_take & start_has_slot;
  assign latched_takes_work = latched_valid & latched_has_slot & ~head_sof & ~head_abort;

  always_comb begin
    refused = '0;
    if (sof_take) begin
      refused = sof_tracked ? (latched_request & busy) : latched_request;
    end
    returned = '0;
    if (drop_take) begin
      returned = latched_request;
    end
    if (end_take & end_tracked) begin
      returned = returned | end_template_left;
    end
    if (start_takes_work) begin
      pending_next = refused;
    end else if (latched_takes_work) begin
      pending_next = pending | cmd_capture_template | refused;
    end else begin
      pending_next = pending | cmd_capture_template | refused | returned;
    end
  end

  always_comb begin
    busy_next      = busy;
    capturing_next = template_capturing & ~tail_last[15:8];
    if (end_take & end_tracked) begin
      capturing_next = capturing_next & ~end_templates;
    end
    if (sof_take & sof_tracked) begin
      busy_next      = busy_next | sof_capture;
      capturing_next = capturing_next | sof_templates;
    end
    busy_next     = busy_next & ~result_clear & ~end_clear;
    complete_next = (complete | (tail_last[7:0] & busy)) & ~result_clear & ~end_clear;
    scored_next   = scored | result_clear;
    if (end_take & end_tracked) begin
      scored_next = scored_next & ~end_windows;
    end
    if (sof_take & sof_tracked) begin
      scored_next = scored_next & ~sof_capture;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_state         <= '0;
      latched_valid      <= 1'b0;
      current_open       <= 1'b0;
      current_tracked    <= 1'b0;
      dropped_valid      <= 1'b0;
      dropped_due        <= 1'b0;
      busy               <= '0;
      complete           <= '0;
      scored             <= '0;
      template_capturing <= '0;
      pending            <= '0;
      fe_valid           <= 1'b0;
      evt_untracked      <= 1'b0;
    end else begin
      busy               <= busy_next;
      complete           <= complete_next;
      scored             <= scored_next;
      template_capturing <= capturing_next;
      pending            <= pending_next;

      // latched frame
      if (start_take) begin
        latched_valid    <= 1'b1;
        latched_has_slot <= start_has_slot;
        latched_slot     <= start_slot;
        latched_phase    <= frame_phase;
        latched_request  <= start_has_slot ? (pending | cmd_capture_template | returned) : 8'b0;
      end else if (sof_take | drop_take) begin
        latched_valid <= 1'b0;
      end else if (latched_takes_work) begin
        latched_request <= latched_request | returned;
      end

      // frame in the first stage
      if (head_sof) begin
        current_open    <= latched_valid;
        current_tracked <= sof_tracked & latched_valid;
        current_slot    <= latched_slot;
        current_phase   <= latched_phase;
      end else if (head_eof | head_abort) begin
        current_open <= 1'b0;
      end

      // slots
      for (int s = 0; s < 2; s++) begin
        if (start_take & start_has_slot & (start_slot == 1'(s))) begin
          slot_state[s] <= SLOT_OPEN;
        end else if ((sof_take & ~sof_tracked | drop_take) & latched_has_slot & (latched_slot == 1'(s))) begin
          slot_state[s] <= SLOT_FREE;
        end else if (end_take & end_tracked & (end_slot == 1'(s))) begin
          slot_state[s] <= SLOT_ENDED;
        end else if (fit_done_valid & (fit_done_slot == 1'(s)) & (slot_state[s] == SLOT_ENDED)) begin
          slot_state[s] <= SLOT_FREE;
        end
      end

      // windows of a tracked frame
      if (sof_take & sof_tracked) begin
        for (int k = 0; k < 8; k++) begin
          if (sof_capture[k]) begin
            window_slot[k] <= latched_slot;
          end
        end
      end

      // frame dropped before its first row
      if (drop_take) begin
        dropped_valid <= 1'b1;
        dropped_due   <= 1'b0;
        dropped_phase <= latched_phase;
      end else if (drop_fire) begin
        dropped_valid <= 1'b0;
        dropped_due   <= 1'b0;
      end else if (end_take & tail_abort & dropped_valid) begin
        dropped_due <= 1'b1;
      end

      // frame end report
      fe_valid      <= end_take | drop_fire;
      evt_untracked <= end_take ? ~end_tracked : drop_fire;
      if (end_take) begin
        fe_tracked  <= end_tracked;
        fe_slot     <= end_tracked & end_slot;
        fe_complete <= end_tracked ? end_complete : 8'b0;
        fe_phase    <= tail_tag[3:0];
      end else if (drop_fire) begin
        fe_tracked  <= 1'b0;
        fe_slot     <= 1'b0;
        fe_complete <= '0;
        fe_phase    <= dropped_phase;
      end
    end
  end

  // jobs
  logic [7:0] eligible;

  assign eligible = busy & complete & ~template_capturing;

  mcr_store_jobs u_jobs (
    .clk           (clk),
    .rst           (rst),
    .eligible      (eligible),
    .window_slot   (window_slot),
    .write_pending (write_pending),
    .job_valid     (job_valid),
    .job_ready     (job_ready),
    .job_window    (job_window),
    .job_slot      (job_slot)
  );

  // protocol checks
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(frame_start & latched_valid & ~head_abort));
      assert (!(frame_start & sof_take));
      assert (!(head_sof & current_open));
      assert (!(res_valid & ~busy[res_window]));
      assert (!(res_valid & (window_slot[res_window] != res_slot)));
    end
  end

endmodule
