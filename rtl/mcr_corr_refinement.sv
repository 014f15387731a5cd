module mcr_corr_refinement #(
  parameter int LANES_X = 48,
  parameter int LANES_Y = 1
) (
  input  logic              clk,
  input  logic              rst,

  // peak from the search
  input  logic              template_flat,
  input  logic              best_valid,
  input  logic [5:0]        best_x,
  input  logic [5:0]        best_y,
  input  logic [22:0]       best_key,
  input  logic [3:0]        neighbour_valid,
  input  logic [3:0][22:0]  neighbour_key,

  // block origin of refinement pass refine_index
  input  logic [1:0]        refine_index,
  output logic [2:0]        refine_word,
  output logic [5:0]        refine_row,

  // quarter-pixel result
  input  logic              result_start,
  output logic              result_valid,
  output logic              result_found,
  output logic [7:0]        result_dx,
  output logic [7:0]        result_dy,
  output logic              result_edge_x,
  output logic              result_edge_y
);

  // refinement origins, aligned to whole store words and kept inside the range
  logic [5:0]        column_below;
  logic signed [7:0] row_wanted;

  assign column_below = best_x - 6'd1;

  always_comb begin
    if (best_x == '0) begin
      refine_word = '0;
    end else if (column_below[5:3] > 3'((48 - LANES_X) / 8)) begin
      refine_word = 3'((48 - LANES_X) / 8);
    end else begin
      refine_word = column_below[5:3];
    end
  end

  assign row_wanted = signed'({2'b00, best_y}) - 8'sd1 + signed'(8'(refine_index * LANES_Y));

  always_comb begin
    if (row_wanted < 0) begin
      refine_row = '0;
    end else if (row_wanted > 8'sd48 - 8'(LANES_Y)) begin
      refine_row = 6'(48 - LANES_Y);
    end else begin
      refine_row = row_wanted[5:0];
    end
  end

  // one axis at a time through the same stages, x in the cycle of
  // result_start and y in the next
  logic [5:0]       step;
  logic [2:0][22:0] keys;

  always_ff @(posedge clk) begin
    if (rst) begin
      step <= '0;
    end else begin
      step <= {step[4:0], result_start};
    end
  end

  assign keys = step[0] ? {neighbour_key[3], best_key, neighbour_key[2]}
                        : {neighbour_key[1], best_key, neighbour_key[0]};

  // stage 1: sign and magnitude of the keys below, at and above the peak
  logic [2:0][21:0] magnitude;
  logic [2:0]       sign;
  logic [2:0][6:0]  exponent;
  logic [2:0][14:0] mantissa;

  for (genvar i = 0; i < 3; i++) begin : key_split
    assign magnitude[i] = keys[i][22] ? 22'(-keys[i]) : keys[i][21:0];

    always_ff @(posedge clk) begin
      sign[i]     <= keys[i][22];
      exponent[i] <= magnitude[i][21:15];
      mantissa[i] <= magnitude[i][14:0];
    end
  end

  // stage 2: largest exponent
  logic [6:0]       top;
  logic [2:0]       sign_2;
  logic [2:0][6:0]  exponent_2;
  logic [2:0][14:0] mantissa_2;
  logic [6:0]       top_low;

  assign top_low = (exponent[0] > exponent[1]) ? exponent[0] : exponent[1];

  always_ff @(posedge clk) begin
    top        <= (top_low > exponent[2]) ? top_low : exponent[2];
    sign_2     <= sign;
    exponent_2 <= exponent;
    mantissa_2 <= mantissa;
  end

  // stage 3: mantissas aligned to the largest exponent, truncated towards zero
  logic [2:0][15:0] linear;

  for (genvar i = 0; i < 3; i++) begin : key_align
    logic [6:0]  distance;
    logic [14:0] shifted;

    assign distance = top - exponent_2[i];
    assign shifted  = (distance > 7'd15) ? '0 : mantissa_2[i] >> distance;

    always_ff @(posedge clk) begin
      linear[i] <= sign_2[i] ? -{1'b0, shifted} : {1'b0, shifted};
    end
  end

  // stage 4: drops from the peak to each neighbour
  logic signed [21:0] drop_low;
  logic signed [21:0] drop_high;

  always_ff @(posedge clk) begin
    drop_low  <= 22'(signed'(linear[1])) - 22'(signed'(linear[0]));
    drop_high <= 22'(signed'(linear[1])) - 22'(signed'(linear[2]));
  end

  // stage 5: parabola vertex to the nearest quarter, ties towards the peak
  logic signed [2:0] quarter;
  logic signed [2:0] fraction_x;
  logic signed [2:0] fraction_y;

  always_comb begin
    if (drop_low > (drop_high <<< 3) - drop_high) begin
      quarter = 3'sd2;
    end else if (drop_low + (drop_low <<< 1) > drop_high + (drop_high <<< 2)) begin
      quarter = 3'sd1;
    end else if (drop_high > (drop_low <<< 3) - drop_low) begin
      quarter = -3'sd2;
    end else if (drop_high + (drop_high <<< 1) > drop_low + (drop_low <<< 2)) begin
      quarter = -3'sd1;
    end else begin
      quarter = 3'sd0;
    end
  end

  always_ff @(posedge clk) begin
    if (step[3]) begin
      fraction_x <= quarter;
    end
    if (step[4]) begin
      fraction_y <= quarter;
    end
  end

  // stage 6: result
  logic found;
  logic edge_x;
  logic edge_y;
  logic use_x;
  logic use_y;

  assign found  = best_valid && !template_flat;
  assign edge_x = (best_x == 6'd0) || (best_x == 6'd47);
  assign edge_y = (best_y == 6'd0) || (best_y == 6'd47);
  assign use_x  = !edge_x && neighbour_valid[0] && neighbour_valid[1];
  assign use_y  = !edge_y && neighbour_valid[2] && neighbour_valid[3];

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= step[5];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result_found  <= 1'b0;
      result_edge_x <= 1'b0;
      result_edge_y <= 1'b0;
      result_dx     <= '0;
      result_dy     <= '0;
    end else if (step[5]) begin
      result_found  <= found;
      result_edge_x <= found && edge_x;
      result_edge_y <= found && edge_y;
      if (found) begin
        result_dx <= {best_x, 2'b00} - 8'd96 + (use_x ? 8'(fraction_x) : 8'd0);
        result_dy <= {best_y, 2'b00} - 8'd96 + (use_y ? 8'(fraction_y) : 8'd0);
      end else begin
        result_dx <= '0;
        result_dy <= '0;
      end
    end
  end

endmodule
