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

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] SHIFT = 2'd1;
  localparam logic [1:0] ROUND = 2'd2;
  localparam logic [1:0] SIGN = 2'd3;

  logic [1:0]  state;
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

  // halves go away from zero
  logic round_up;

  assign round_up = rounding & ({partial, 1'b0} >= {1'b0, denominator});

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
          state <= SIGN;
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
        work <= work + 56'(round_up);
      end
      default: begin
        work <= negative ? 56'(-work) : work;
      end
    endcase
  end

  assign quotient = work;
  assign remainder = partial;

endmodule
