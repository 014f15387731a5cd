module mcr_fit_divider (
  input  logic               clk,
  input  logic               rst,
  input  logic               start,
  input  logic               round,
  input  logic signed [55:0] dividend,
  input  logic        [26:0] divisor,
  output logic               done,
  output logic signed [55:0] quotient,
  output logic        [26:0] remainder
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] SHIFT = 3'd1;
  localparam logic [2:0] ROUND = 3'd2;
  localparam logic [2:0] LOWER = 3'd3;
  localparam logic [2:0] UPPER = 3'd4;

  logic [2:0]  state;
  logic [5:0]  count;
  logic [55:0] work;
  logic [26:0] partial;
  logic [26:0] denominator;
  logic        negative;
  logic        rounding;

  // restoring step, one quotient bit a cycle
  logic [27:0] shifted;
  logic [28:0] trial;
  logic        fits;

  assign shifted = {partial, work[55]};
  assign trial = {1'b0, shifted} - {2'b00, denominator};
  assign fits = ~trial[28];

  // halves go away from zero, and the sign is applied as invert and add one, so a negative
  // quotient adds 1 - round_up to the inverted magnitude, in two halves
  logic        round_up;
  logic        increment;
  logic        carry;
  logic [28:0] lower_sum;

  assign round_up = rounding & ({partial, 1'b0} >= {1'b0, denominator});
  assign lower_sum = {1'b0, work[27:0]} + 29'(increment);

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
      done <= 1'b0;
      count <= '0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= SHIFT;
            count <= 6'd55;
          end
        end
        SHIFT: begin
          count <= count - 6'd1;
          if (count == 6'd0) begin
            state <= ROUND;
          end
        end
        ROUND: begin
          state <= LOWER;
        end
        LOWER: begin
          state <= UPPER;
        end
        default: begin
          state <= IDLE;
          done <= 1'b1;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    case (state)
      IDLE: begin
        if (start) begin
          work <= dividend[55] ? 56'(-dividend) : dividend;
          negative <= dividend[55];
          rounding <= round;
          denominator <= divisor;
          partial <= '0;
        end
      end
      SHIFT: begin
        work <= {work[54:0], fits};
        partial <= fits ? trial[26:0] : shifted[26:0];
      end
      ROUND: begin
        work <= negative ? ~work : work;
        increment <= negative ^ round_up;
      end
      LOWER: begin
        work[27:0] <= lower_sum[27:0];
        carry <= lower_sum[28];
      end
      default: begin
        work[55:28] <= work[55:28] + 28'(carry);
      end
    endcase
  end

  assign quotient = work;
  assign remainder = partial;

endmodule
