module mcr_fit
  import mcr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  // settings
  input  logic [2:0]             cfg_update_shift,
  input  logic                   cfg_resp_enable,
  input  logic [15:0]            cfg_resp_scale_x,
  input  logic [15:0]            cfg_resp_scale_y,
  input  logic [31:0]            cfg_det_threshold,

  // frames and results
  input  logic                   frame_last_line,
  input  logic                   res_valid,
  input  logic [2:0]             res_window,
  input  logic                   res_slot,
  input  logic                   res_found,
  input  logic [7:0]             res_dx,
  input  logic [7:0]             res_dy,
  input  logic                   res_edge_x,
  input  logic                   res_edge_y,
  input  logic                   fe_valid,
  input  logic                   fe_slot,
  input  logic                   fe_tracked,
  input  logic [7:0]             fe_complete,
  input  logic [3:0]             fe_phase,
  input  logic [1:0][7:0][9:0]   ctx_window_x,
  input  logic [1:0][7:0][9:0]   ctx_window_y,
  input  logic [1:0][7:0][9:0]   ctx_template_x,
  input  logic [1:0][7:0][9:0]   ctx_template_y,
  input  logic [1:0][7:0][7:0]   ctx_weight,
  input  logic [1:0][7:0]        ctx_diaphragm,
  output logic                   fit_done_valid,
  output logic                   fit_done_slot,

  // phase table
  output logic                   ovl_hold,
  output logic [3:0]             ovl_phase,
  output logic                   ovl_untracked,
  input  logic [3:0]             pt_index,
  output logic [ENTRY_WIDTH-1:0] pt_entry,
  input  logic [3:0]             reg_phase_index,
  output logic [ENTRY_WIDTH-1:0] reg_phase_entry,

  // status
  output logic [7:0][19:0]       result,
  output logic [15:0]            fit_status_next,
  output logic                   evt_fit_done,
  output logic                   evt_fallback,
  output logic                   evt_unchanged
);

  // results of each slot and window: edge y, edge x, found, dy, dx
  logic [18:0] stored [2][8];
  logic [7:0]  last_slot;
  logic [7:0]  seen;

  for (genvar s = 0; s < 2; s++) begin : g_slot
    for (genvar k = 0; k < 8; k++) begin : g_window
      logic enable;
      logic gated_clk;

      assign enable = res_valid & (res_slot == 1'(s)) & (res_window == 3'(k));

      mcr_clock_gate u_gate (
        .clk     (clk),
        .enable  (enable),
        .scan_en (scan_en),
        .gclk    (gated_clk)
      );

      logic [18:0] value;

      always_ff @(posedge gated_clk) begin
        value <= {res_edge_y, res_edge_x, res_found, res_dy, res_dx};
      end

      assign stored[s][k] = value;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      seen <= '0;
      last_slot <= '0;
    end else if (res_valid) begin
      seen[res_window] <= 1'b1;
      last_slot[res_window] <= res_slot;
    end
  end

  // the stores have no reset, so RESULT_k reads zero until its first result
  for (genvar k = 0; k < 8; k++) begin : g_result
    assign result[k] = seen[k] ? {1'b1, stored[last_slot[k]][k]} : 20'd0;
  end

  // frame bookkeeping
  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] START = 2'd1;
  localparam logic [1:0] SOLVE = 2'd2;
  localparam logic [1:0] FINISH = 2'd3;

  logic [1:0] state;
  logic [1:0] held;
  logic [7:0] complete [2];
  logic [7:0] arrived [2];
  logic [3:0] phase [2];
  logic [1:0] pending_last;
  logic       had_last;
  logic [1:0] queue;
  logic [1:0] queue_count;
  logic       head;
  logic       head_ready;
  logic       finish;
  logic       fit_slot;

  assign head = queue[0];
  assign had_last = pending_last != 2'd0;
  assign head_ready = (queue_count != 2'd0) && ((complete[head] & ~arrived[head]) == 8'd0);
  assign finish = state == FINISH;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_last <= '0;
    end else begin
      case ({frame_last_line, fe_valid & had_last})
        2'b10: pending_last <= (pending_last == 2'd3) ? pending_last : pending_last + 2'd1;
        2'b01: pending_last <= pending_last - 2'd1;
        default: pending_last <= pending_last;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ovl_phase <= '0;
      ovl_untracked <= 1'b0;
    end else if (fe_valid && had_last) begin
      ovl_phase <= fe_phase;
      ovl_untracked <= ~fe_tracked;
    end
  end

  // tracked frames wait in order of their ends
  always_ff @(posedge clk) begin
    if (rst) begin
      queue <= '0;
      queue_count <= '0;
    end else begin
      case ({fe_valid & fe_tracked, finish})
        2'b10: begin
          queue[queue_count[0]] <= fe_slot;
          queue_count <= queue_count + 2'd1;
        end
        2'b01: begin
          queue[0] <= queue[1];
          queue_count <= queue_count - 2'd1;
        end
        2'b11: begin
          queue[0] <= (queue_count == 2'd1) ? fe_slot : queue[1];
          queue[1] <= fe_slot;
        end
        default: begin
          queue <= queue;
        end
      endcase
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_slot_state
    logic clear;
    logic set;

    assign clear = finish & (fit_slot == 1'(s));
    assign set = fe_valid & fe_tracked & (fe_slot == 1'(s));

    always_ff @(posedge clk) begin
      if (rst) begin
        held[s] <= 1'b0;
        arrived[s] <= '0;
        complete[s] <= '0;
        phase[s] <= '0;
      end else begin
        if (clear) begin
          held[s] <= 1'b0;
          arrived[s] <= '0;
        end
        if (set) begin
          held[s] <= had_last;
          complete[s] <= fe_complete;
          phase[s] <= fe_phase;
        end
        if (res_valid && (res_slot == 1'(s))) begin
          arrived[s][res_window] <= 1'b1;
        end
      end
    end
  end

  assign ovl_hold = had_last | held[0] | held[1];

  // points of the slot being fitted
  logic [7:0]  usable;
  logic [7:0]  cardiac;
  logic [7:0]  diaphragm;
  logic [7:0]  first_dy;

  always_comb begin
    first_dy = '0;
    for (int k = 0; k < 8; k++) begin
      usable[k] = complete[head][k] & stored[head][k][16] & ~stored[head][k][17] & ~stored[head][k][18];
      cardiac[k] = usable[k] & ~ctx_diaphragm[head][k] & (ctx_weight[head][k] != 8'd0);
      diaphragm[k] = usable[k] & ctx_diaphragm[head][k];
    end
    for (int k = 7; k >= 0; k--) begin
      if (diaphragm[k]) begin
        first_dy = stored[head][k][15:8];
      end
    end
  end

  logic [7:0]  point_mask;
  logic [3:0]  point_count;
  logic [7:0]  resp_dy;
  logic [3:0]  fit_phase;
  logic [2:0]  point_index;
  logic [7:0]  point_weight;
  logic [13:0] point_x;
  logic [13:0] point_y;
  logic [13:0] point_u;
  logic [13:0] point_v;

  always_comb begin
    point_count = '0;
    for (int k = 0; k < 8; k++) begin
      point_count = point_count + 4'(point_mask[k]);
    end
  end

  // point fields take two register stages, select then add, and are read three cycles after the index moves
  logic [9:0]  selected_wx;
  logic [9:0]  selected_wy;
  logic [9:0]  selected_tx;
  logic [9:0]  selected_ty;
  logic [7:0]  selected_dx;
  logic [7:0]  selected_dy;
  logic [7:0]  offset_x;
  logic [7:0]  offset_y;

  always_ff @(posedge clk) begin
    selected_wx <= ctx_window_x[fit_slot][point_index];
    selected_wy <= ctx_window_y[fit_slot][point_index];
    selected_tx <= ctx_template_x[fit_slot][point_index];
    selected_ty <= ctx_template_y[fit_slot][point_index];
    selected_dx <= stored[fit_slot][point_index][7:0];
    selected_dy <= stored[fit_slot][point_index][15:8];
    point_weight <= ctx_weight[fit_slot][point_index];
  end

  // 160 + dx lies in 64 to 255, so it is added in eight bits
  assign offset_x = selected_dx + 8'd160;
  assign offset_y = selected_dy + 8'd160;

  always_ff @(posedge clk) begin
    point_x <= {2'b00, selected_wx, 2'b00} + 14'(offset_x);
    point_y <= {2'b00, selected_wy, 2'b00} + 14'(offset_y);
    point_u <= {2'b00, selected_tx, 2'b00} + 14'd64;
    point_v <= {2'b00, selected_ty, 2'b00} + 14'd64;
  end

  // solver
  logic                   solve_start;
  logic                   solve_done;
  logic                   fallback;
  logic [ENTRY_WIDTH-2:0] coefficients;
  logic [ENTRY_WIDTH-1:0] old_entry;
  logic [2:0]             effective_shift;

  assign solve_start = (state == START) && (point_count != 4'd0);
  assign effective_shift = old_entry[ENTRY_WIDTH-1] ? cfg_update_shift : 3'd0;

  mcr_fit_solver u_solver (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .start         (solve_start),
    .few_points    (point_count < 4'd3),
    .done          (solve_done),
    .fallback      (fallback),
    .point_mask    (point_mask),
    .point_index   (point_index),
    .point_weight  (point_weight),
    .point_x       (point_x),
    .point_y       (point_y),
    .point_u       (point_u),
    .point_v       (point_v),
    .det_threshold (cfg_det_threshold),
    .update_shift  (effective_shift),
    .resp_dy       (resp_dy),
    .resp_scale_x  (cfg_resp_scale_x),
    .resp_scale_y  (cfg_resp_scale_y),
    .old_entry     (old_entry),
    .coefficients  (coefficients)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      fit_slot <= 1'b0;
      fit_phase <= '0;
      point_mask <= '0;
      resp_dy <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (head_ready) begin
            state <= START;
            fit_slot <= head;
            fit_phase <= phase[head];
            point_mask <= cardiac;
            resp_dy <= cfg_resp_enable ? first_dy : 8'd0;
          end
        end
        START: begin
          state <= (point_count == 4'd0) ? FINISH : SOLVE;
        end
        SOLVE: begin
          if (solve_done) begin
            state <= FINISH;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // table write, slot release and status in the finishing cycle
  logic [1:0] fit_case;

  assign fit_case = (point_count == 4'd0) ? 2'd2 : {1'b0, fallback};

  mcr_fit_phase_table u_phase_table (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .write_valid  (finish && (point_count != 4'd0)),
    .write_index  (fit_phase),
    .write_entry  ({1'b1, coefficients}),
    .pt_index     (pt_index),
    .pt_entry     (pt_entry),
    .reg_index    (reg_phase_index),
    .reg_entry    (reg_phase_entry),
    .update_index (fit_phase),
    .update_entry (old_entry)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      fit_done_valid <= 1'b0;
      fit_done_slot <= 1'b0;
      evt_fit_done <= 1'b0;
      evt_fallback <= 1'b0;
      evt_unchanged <= 1'b0;
      fit_status_next <= '0;
    end else begin
      fit_done_valid <= finish;
      evt_fit_done <= finish;
      evt_fallback <= finish && (fit_case == 2'd1);
      evt_unchanged <= finish && (fit_case == 2'd2);
      if (finish) begin
        fit_done_slot <= fit_slot;
        fit_status_next <= {4'd0, point_count, fit_phase, 2'd0, fit_case};
      end
    end
  end

endmodule
