module mcr_corr_control #(
  parameter int LANES   = 48,
  parameter int LANES_X = 48,
  parameter int LANES_Y = 1
) (
  input  logic             clk,
  input  logic             rst,

  // jobs
  input  logic             job_valid,
  output logic             job_ready,
  input  logic [2:0]       job_window,
  input  logic             job_slot,
  input  logic [7:0][17:0] tpl_sum,
  input  logic [7:0][25:0] tpl_sumsq,
  output logic             busy,
  output logic             job_start,
  output logic [2:0]       window,
  output logic             slot,
  output logic [17:0]      template_sum,
  output logic [25:0]      template_sumsq,

  // fills
  output logic             fill_start,
  output logic             fill_full,
  output logic [2:0]       fill_word,
  output logic [6:0]       fill_row,
  output logic [4:0]       fill_template_row,
  input  logic             fill_busy,

  // feed cycle
  output logic             feed_valid,
  output logic             feed_load,
  output logic             feed_capture,
  output logic             feed_drain,

  // pass being drained
  output logic [5:0]       drain_column,
  output logic [5:0]       drain_row,
  output logic             drain_refine,

  // peak and refinement
  input  logic             peak_done,
  input  logic [2:0]       refine_word,
  output logic [1:0]       refine_index,
  input  logic [5:0]       refine_row,
  output logic             result_start,
  input  logic             result_valid
);

  localparam int PASSES_X = 48 / LANES_X;
  localparam int PASSES_Y = 48 / LANES_Y;
  localparam int REFINE_PASSES = (LANES_Y == 1) ? 3 : (LANES_Y == 2) ? 2 : 1;
  localparam int WORD_STEP = LANES_X / 8;

  typedef enum logic [2:0] {
    IDLE,
    GAP,
    RUN,
    PEAK,
    FINAL,
    RESULT
  } state_t;

  state_t state;

  logic [6:0] gap;
  logic       drain_pending;
  logic [4:0] row;
  logic [4:0] column;
  logic       refine;
  logic [1:0] pass_x;
  logic [5:0] pass_y;
  logic [2:0] pass_word;
  logic [5:0] pass_row;
  logic [1:0] refine_pass;
  logic [6:0] gap_next;

  assign gap_next = (gap == 7'd127) ? gap : gap + 7'd1;

  // next pass of the same phase
  logic       last_pass;
  logic [1:0] next_pass_x;
  logic [5:0] next_pass_y;
  logic [2:0] next_word;
  logic [5:0] next_row;

  always_comb begin
    next_pass_x = pass_x;
    next_pass_y = pass_y;
    if (pass_x == 2'(PASSES_X - 1)) begin
      next_pass_x = '0;
      next_pass_y = pass_y + 6'd1;
    end else begin
      next_pass_x = pass_x + 2'd1;
    end
  end

  assign refine_index = refine ? 2'(refine_pass + 2'd1) : 2'd0;
  assign last_pass    = refine ? (refine_pass == 2'(REFINE_PASSES - 1))
                               : (pass_x == 2'(PASSES_X - 1) && pass_y == 6'(PASSES_Y - 1));
  assign next_word    = refine ? refine_word : 3'(next_pass_x * WORD_STEP);
  assign next_row     = refine ? refine_row : 6'(next_pass_y * LANES_Y);

  assign job_ready = (state == IDLE);

  // fill for the row after the one just loaded, started two cycles after the load
  // so that no response can reach the shadow before the shadow has been copied
  logic load_delayed;
  logic fill_ready;

  assign fill_ready = !fill_busy && !fill_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_delayed <= 1'b0;
    end else begin
      load_delayed <= feed_load;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state         <= IDLE;
      busy          <= 1'b0;
      job_start     <= 1'b0;
      fill_start    <= 1'b0;
      feed_valid    <= 1'b0;
      feed_load     <= 1'b0;
      feed_capture  <= 1'b0;
      feed_drain    <= 1'b0;
      result_start  <= 1'b0;
      window        <= '0;
      slot          <= 1'b0;
      gap           <= '0;
      drain_pending <= 1'b0;
      refine        <= 1'b0;
      refine_pass   <= '0;
    end else begin
      job_start    <= 1'b0;
      fill_start   <= 1'b0;
      feed_valid   <= 1'b0;
      feed_load    <= 1'b0;
      feed_capture <= 1'b0;
      feed_drain   <= 1'b0;
      result_start <= 1'b0;

      // template sums of the accepted job, taken a cycle late so that the
      // store's job_window does not select them in the acceptance cycle
      if (job_start) begin
        template_sum   <= tpl_sum[window];
        template_sumsq <= tpl_sumsq[window];
      end

      // next template row, or the next pass at the end of row 31
      if (load_delayed) begin
        if (row != 5'd31) begin
          fill_start        <= 1'b1;
          fill_full         <= 1'b0;
          fill_word         <= pass_word;
          fill_row          <= 7'(pass_row) + 7'(row) + 7'(LANES_Y);
          fill_template_row <= row + 5'd1;
        end else if (!last_pass) begin
          fill_start        <= 1'b1;
          fill_full         <= 1'b1;
          fill_word         <= next_word;
          fill_row          <= 7'(next_row);
          fill_template_row <= '0;
        end
      end

      case (state)
        IDLE: begin
          if (job_valid) begin
            state             <= GAP;
            busy              <= 1'b1;
            job_start         <= 1'b1;
            window            <= job_window;
            slot              <= job_slot;
            gap               <= 7'd1;
            drain_pending     <= 1'b0;
            refine            <= 1'b0;
            refine_pass       <= '0;
            pass_x            <= '0;
            pass_y            <= '0;
            pass_word         <= '0;
            pass_row          <= '0;
            fill_start        <= 1'b1;
            fill_full         <= 1'b1;
            fill_word         <= '0;
            fill_row          <= '0;
            fill_template_row <= '0;
            feed_drain        <= 1'b1;
          end
        end

        GAP: begin
          gap        <= gap_next;
          feed_drain   <= gap < 7'(LANES);
          feed_capture <= drain_pending && gap < 7'(LANES);
          if (gap >= 7'd64 && fill_ready) begin
            state      <= RUN;
            feed_valid <= 1'b1;
            feed_load  <= 1'b1;
            row        <= '0;
            column     <= '0;
          end
        end

        RUN: begin
          if (feed_valid && column != 5'd31) begin
            feed_valid <= 1'b1;
            column     <= column + 5'd1;
          end else if (!feed_valid || row != 5'd31) begin
            if (fill_ready) begin
              feed_valid <= 1'b1;
              feed_load  <= 1'b1;
              row        <= row + 5'd1;
              column     <= '0;
            end
          end else begin
            // end of the pass: drain it during the next gap
            drain_column  <= 6'({pass_word, 3'b000});
            drain_row     <= pass_row;
            drain_refine  <= refine;
            feed_drain    <= 1'b1;
            feed_capture  <= 1'b1;
            drain_pending <= 1'b1;
            gap           <= 7'd1;
            if (!last_pass) begin
              state     <= GAP;
              pass_word <= next_word;
              pass_row  <= next_row;
              if (refine) begin
                refine_pass <= refine_pass + 2'd1;
              end else begin
                pass_x <= next_pass_x;
                pass_y <= next_pass_y;
              end
            end else if (!refine) begin
              state <= PEAK;
            end else begin
              state <= FINAL;
            end
          end
        end

        PEAK: begin
          gap        <= gap_next;
          feed_drain   <= gap < 7'(LANES);
          feed_capture <= gap < 7'(LANES);
          if (peak_done) begin
            state             <= GAP;
            refine            <= 1'b1;
            refine_pass       <= '0;
            drain_pending     <= 1'b0;
            gap               <= 7'd1;
            pass_word         <= refine_word;
            pass_row          <= refine_row;
            fill_start        <= 1'b1;
            fill_full         <= 1'b1;
            fill_word         <= refine_word;
            fill_row          <= 7'(refine_row);
            fill_template_row <= '0;
          end
        end

        FINAL: begin
          gap        <= gap_next;
          feed_drain   <= gap < 7'(LANES);
          feed_capture <= gap < 7'(LANES);
          if (peak_done) begin
            state        <= RESULT;
            result_start <= 1'b1;
          end
        end

        RESULT: begin
          if (result_valid) begin
            state <= IDLE;
            busy  <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
