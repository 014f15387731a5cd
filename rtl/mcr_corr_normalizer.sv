module mcr_corr_normalizer (
  input  logic               clk,
  input  logic               rst,
  input  logic [17:0]        template_sum,

  input  logic               in_valid,
  input  logic               in_first,
  input  logic [1:0]         in_kind,
  input  logic [25:0]        in_sum_tw,
  input  logic [17:0]        in_sum_w,
  input  logic [25:0]        in_sum_ww,

  output logic               out_valid,
  output logic               out_first,
  output logic [1:0]         out_kind,
  output logic               out_eligible,
  output logic signed [22:0] out_key
);

  localparam int STAGES = 20;
  localparam int DIVIDE_STAGES = 9;

  // valid and item tags, one entry per stage
  logic [STAGES-1:0]      valid;
  logic [STAGES-1:0]      first;
  logic [STAGES-1:0][1:0] kind;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-2:0], in_valid};
    end
  end

  always_ff @(posedge clk) begin
    first <= {first[STAGES-2:0], in_first};
    kind  <= {kind[STAGES-2:0], in_kind};
  end

  // stage 1: input register, with Sw held twice to halve the fan-out into
  // the two sets of partial products
  logic [25:0] s1_tw;
  logic [17:0] s1_w;
  logic [17:0] s1_w_square;
  logic [25:0] s1_ww;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      s1_tw       <= in_sum_tw;
      s1_w        <= in_sum_w;
      s1_w_square <= in_sum_w;
      s1_ww       <= in_sum_ww;
    end
  end

  // stage 2: nine-bit partial products of St*Sw and Sw*Sw
  logic [8:0]  t_high;
  logic [8:0]  t_low;
  logic [8:0]  w_high;
  logic [8:0]  w_low;
  logic [17:0] s2_tw_hh;
  logic [17:0] s2_tw_hl;
  logic [17:0] s2_tw_lh;
  logic [17:0] s2_tw_ll;
  logic [17:0] s2_ww_hh;
  logic [17:0] s2_ww_hl;
  logic [17:0] s2_ww_ll;
  logic [25:0] s2_tw;
  logic [25:0] s2_ww;

  assign t_high = template_sum[17:9];
  assign t_low  = template_sum[8:0];
  assign w_high = s1_w[17:9];
  assign w_low  = s1_w[8:0];

  always_ff @(posedge clk) begin
    s2_tw_hh <= t_high * w_high;
    s2_tw_hl <= t_high * w_low;
    s2_tw_lh <= t_low * w_high;
    s2_tw_ll <= t_low * w_low;
    s2_ww_hh <= s1_w_square[17:9] * s1_w_square[17:9];
    s2_ww_hl <= s1_w_square[17:9] * s1_w_square[8:0];
    s2_ww_ll <= s1_w_square[8:0] * s1_w_square[8:0];
    s2_tw    <= s1_tw;
    s2_ww    <= s1_ww;
  end

  // stage 3: middle terms, outer terms placed side by side
  logic [18:0] s3_tw_mid;
  logic [35:0] s3_tw_outer;
  logic [18:0] s3_ww_mid;
  logic [35:0] s3_ww_outer;
  logic [25:0] s3_tw;
  logic [25:0] s3_ww;

  always_ff @(posedge clk) begin
    s3_tw_mid   <= 19'(s2_tw_hl) + 19'(s2_tw_lh);
    s3_tw_outer <= {s2_tw_hh, s2_tw_ll};
    s3_ww_mid   <= {s2_ww_hl, 1'b0};
    s3_ww_outer <= {s2_ww_hh, s2_ww_ll};
    s3_tw       <= s2_tw;
    s3_ww       <= s2_ww;
  end

  // stage 4: St*Sw and Sw*Sw
  logic [35:0] s4_product_tw;
  logic [35:0] s4_product_ww;
  logic [25:0] s4_tw;
  logic [25:0] s4_ww;

  always_ff @(posedge clk) begin
    s4_product_tw <= s3_tw_outer + {8'h00, s3_tw_mid, 9'h000};
    s4_product_ww <= s3_ww_outer + {8'h00, s3_ww_mid, 9'h000};
    s4_tw         <= s3_tw;
    s4_ww         <= s3_ww;
  end

  // stage 5: cov = 1024*Stw - St*Sw, var_w = 1024*Sw2 - Sw^2
  logic signed [36:0] s5_cov;
  logic [35:0]        s5_var;

  always_ff @(posedge clk) begin
    s5_cov <= signed'({1'b0, s4_tw, 10'h000}) - signed'({1'b0, s4_product_tw});
    s5_var <= {s4_ww, 10'h000} - s4_product_ww;
  end

  // stage 6: magnitude and sign; both magnitudes are below 2^34
  logic [33:0] s6_cov;
  logic        s6_negative;
  logic [33:0] s6_var;

  always_ff @(posedge clk) begin
    s6_cov      <= s5_cov[36] ? 34'(-s5_cov) : s5_cov[33:0];
    s6_negative <= s5_cov[36];
    s6_var      <= s5_var[33:0];
  end

  // stage 7: leading ones
  logic [5:0]  cov_lead;
  logic [5:0]  var_lead;
  logic [5:0]  s7_cov_lead;
  logic [5:0]  s7_var_lead;
  logic [33:0] s7_cov;
  logic [33:0] s7_var;
  logic        s7_negative;
  logic        s7_zero;
  logic        s7_eligible;

  always_comb begin
    cov_lead = '0;
    var_lead = '0;
    for (int i = 0; i < 34; i++) begin
      if (s6_cov[i]) begin
        cov_lead = 6'(i);
      end
      if (s6_var[i]) begin
        var_lead = 6'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    s7_cov_lead <= cov_lead;
    s7_var_lead <= var_lead;
    s7_cov      <= s6_cov;
    s7_var      <= s6_var;
    s7_negative <= s6_negative;
    s7_zero     <= (s6_cov == '0);
    s7_eligible <= (s6_var != '0);
  end

  // stage 8: 16-bit mantissas, truncated, and the exponent less the quotient's
  logic [33:0]       cov_shifted;
  logic [33:0]       var_shifted;
  logic [15:0]       s8_cov_mantissa;
  logic [15:0]       s8_var_mantissa;
  logic signed [7:0] s8_exponent;
  logic              s8_negative;
  logic              s8_zero;
  logic              s8_eligible;

  assign cov_shifted = s7_cov << (6'd33 - s7_cov_lead);
  assign var_shifted = s7_var << (6'd33 - s7_var_lead);

  always_ff @(posedge clk) begin
    s8_cov_mantissa <= cov_shifted[33:18];
    s8_var_mantissa <= var_shifted[33:18];
    s8_exponent     <= signed'({1'b0, s7_cov_lead, 1'b0}) - signed'({2'b00, s7_var_lead}) + 8'sd19;
    s8_negative     <= s7_negative;
    s8_zero         <= s7_zero;
    s8_eligible     <= s7_eligible;
  end

  // stage 9: partial squares of the cov mantissa
  logic [15:0]       s9_hh;
  logic [15:0]       s9_hl;
  logic [15:0]       s9_ll;
  logic [15:0]       s9_var_mantissa;
  logic signed [7:0] s9_exponent;
  logic              s9_negative;
  logic              s9_zero;
  logic              s9_eligible;

  always_ff @(posedge clk) begin
    s9_hh           <= s8_cov_mantissa[15:8] * s8_cov_mantissa[15:8];
    s9_hl           <= s8_cov_mantissa[15:8] * s8_cov_mantissa[7:0];
    s9_ll           <= s8_cov_mantissa[7:0] * s8_cov_mantissa[7:0];
    s9_var_mantissa <= s8_var_mantissa;
    s9_exponent     <= s8_exponent;
    s9_negative     <= s8_negative;
    s9_zero         <= s8_zero;
    s9_eligible     <= s8_eligible;
  end

  // stage 10: square of the cov mantissa
  logic [31:0]       s10_square;
  logic [15:0]       s10_var_mantissa;
  logic signed [7:0] s10_exponent;
  logic              s10_negative;
  logic              s10_zero;
  logic              s10_eligible;

  always_ff @(posedge clk) begin
    s10_square       <= {s9_hh, s9_ll} + {7'h00, s9_hl, 9'h000};
    s10_var_mantissa <= s9_var_mantissa;
    s10_exponent     <= s9_exponent;
    s10_negative     <= s9_negative;
    s10_zero         <= s9_zero;
    s10_eligible     <= s9_eligible;
  end

  // stages 11 to 19: restoring division of the square by the var mantissa,
  // two quotient bits a stage and one in the last; the quotient bits enter
  // the low end of the register from which the numerator bits leave
  logic [DIVIDE_STAGES:0][15:0] remainder;
  logic [DIVIDE_STAGES:0][16:0] bits;
  logic [DIVIDE_STAGES:0][15:0] divisor;
  logic [DIVIDE_STAGES:0][7:0]  exponent;
  logic [DIVIDE_STAGES:0]       negative;
  logic [DIVIDE_STAGES:0]       zero;
  logic [DIVIDE_STAGES:0]       eligible;

  assign remainder[0] = {1'b0, s10_square[31:17]};
  assign bits[0]      = s10_square[16:0];
  assign divisor[0]   = s10_var_mantissa;
  assign exponent[0]  = s10_exponent;
  assign negative[0]  = s10_negative;
  assign zero[0]      = s10_zero;
  assign eligible[0]  = s10_eligible;

  for (genvar d = 0; d < DIVIDE_STAGES; d++) begin : divide
    localparam int STEPS = (d == DIVIDE_STAGES - 1) ? 1 : 2;

    logic [15:0] step_remainder;
    logic [16:0] step_bits;
    logic [16:0] trial;

    always_comb begin
      step_remainder = remainder[d];
      step_bits      = bits[d];
      for (int s = 0; s < STEPS; s++) begin
        trial = {step_remainder, step_bits[16]};
        if (trial >= {1'b0, divisor[d]}) begin
          step_remainder = 16'(trial - {1'b0, divisor[d]});
          step_bits      = {step_bits[15:0], 1'b1};
        end else begin
          step_remainder = trial[15:0];
          step_bits      = {step_bits[15:0], 1'b0};
        end
      end
    end

    always_ff @(posedge clk) begin
      remainder[d+1] <= step_remainder;
      bits[d+1]      <= step_bits;
      divisor[d+1]   <= divisor[d];
      exponent[d+1]  <= exponent[d];
      negative[d+1]  <= negative[d];
      zero[d+1]      <= zero[d];
      eligible[d+1]  <= eligible[d];
    end
  end

  // stage 20: normalized quotient and signed key
  logic [16:0] final_quotient;
  logic [14:0] key_mantissa;
  logic [7:0]  key_exponent;
  logic [21:0] key_magnitude;

  assign final_quotient = bits[DIVIDE_STAGES];

  always_comb begin
    if (final_quotient[16]) begin
      key_mantissa = final_quotient[16:2];
      key_exponent = exponent[DIVIDE_STAGES] + 8'd16;
    end else if (final_quotient[15]) begin
      key_mantissa = final_quotient[15:1];
      key_exponent = exponent[DIVIDE_STAGES] + 8'd15;
    end else begin
      key_mantissa = final_quotient[14:0];
      key_exponent = exponent[DIVIDE_STAGES] + 8'd14;
    end
  end

  assign key_magnitude = {key_exponent[6:0], key_mantissa};

  always_ff @(posedge clk) begin
    if (zero[DIVIDE_STAGES]) begin
      out_key <= '0;
    end else if (negative[DIVIDE_STAGES]) begin
      out_key <= -signed'({1'b0, key_magnitude});
    end else begin
      out_key <= signed'({1'b0, key_magnitude});
    end
    out_eligible <= eligible[DIVIDE_STAGES];
  end

  assign out_valid = valid[STAGES-1];
  assign out_first = first[STAGES-1];
  assign out_kind  = kind[STAGES-1];

endmodule
