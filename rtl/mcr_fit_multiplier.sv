module mcr_fit_multiplier (
  input  logic               clk,
  input  logic               rst,
  input  logic               start,
  input  logic signed [25:0] multiplicand,
  input  logic signed [25:0] multiplier,
  output logic               done,
  output logic signed [51:0] product
);

  // radix-4 booth, two multiplier bits a cycle
  logic signed [25:0] operand;
  logic signed [27:0] upper;
  logic        [25:0] lower;
  logic               previous;
  logic        [3:0]  count;
  logic               busy;

  logic        [2:0]  digit;
  logic signed [27:0] partial;
  logic               negate;
  logic signed [27:0] sum;

  assign digit = {lower[1:0], previous};

  always_comb begin
    case (digit)
      3'b001, 3'b010, 3'b101, 3'b110: partial = 28'(operand);
      3'b011, 3'b100: partial = 28'(operand) <<< 1;
      default: partial = '0;
    endcase
  end

  assign negate = digit[2] & ~(digit[1] & digit[0]);
  assign sum = upper + (negate ? ~partial : partial) + 28'(negate);

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      count <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        busy <= 1'b1;
        count <= 4'd12;
      end else if (busy) begin
        count <= count - 4'd1;
        if (count == 4'd0) begin
          busy <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      operand <= multiplicand;
      upper <= '0;
      lower <= multiplier;
      previous <= 1'b0;
    end else if (busy) begin
      upper <= sum >>> 2;
      lower <= {sum[1:0], lower[25:2]};
      previous <= lower[1];
    end
  end

  assign product = {upper[25:0], lower};

endmodule
