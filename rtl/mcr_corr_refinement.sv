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

  // keys in order left, centre, right, up, down
  logic [4:0][22:0] keys;

  assign keys = {neighbour_key[3], neighbour_key[2], neighbour_key[1], best_key, neighbour_key[0]};

  // stage 1: sign and magnitude
  logic [4:0][21:0] magnitude;
  logic [4:0]       sign;
  logic [4:0][6:0]  exponent;
  logic [4:0][14:0] mantissa;

  for (genvar i = 0; i < 5; i++) begin : key_split
    assign magnitude[i] = keys[i][22] ? 22'(-keys[i]) : keys[i][21:0];

    always_ff @(posedge clk) begin
      sign[i]     <= keys[i][22];
      exponent[i] <= magnitude[i][21:15];
      mantissa[i] <= magnitude[i][14:0];
    end
  end

  // stage 2: largest exponent on each axis
  logic [6:0] top_x;
  logic [6:0] top_y;

  function automatic logic [6:0] largest(input logic [6:0] a, input logic [6:0] b, input logic [6:0] c);
    logic [6:0] ab;
    ab = (a > b) ? a : b;
    return (ab > c) ? ab : c;
  endfunction

  always_ff @(posedge clk) begin
    top_x <= largest(exponent[0], exponent[1], exponent[2]);
    top_y <= largest(exponent[3], exponent[1], exponent[4]);
  end

  // stage 3: mantissas aligned to the largest exponent, truncated towards zero,
  // in order left, centre, right on x and up, centre, down on y
  logic [5:0][15:0] linear;

  function automatic logic [15:0] align(input logic [6:0] top, input logic [6:0] own,
                                        input logic [14:0] value, input logic negative);
    logic [6:0]  distance;
    logic [14:0] shifted;
    distance = top - own;
    shifted  = (distance > 7'd15) ? '0 : value >> distance;
    return negative ? -{1'b0, shifted} : {1'b0, shifted};
  endfunction

  always_ff @(posedge clk) begin
    linear[0] <= align(top_x, exponent[0], mantissa[0], sign[0]);
    linear[1] <= align(top_x, exponent[1], mantissa[1], sign[1]);
    linear[2] <= align(top_x, exponent[2], mantissa[2], sign[2]);
    linear[3] <= align(top_y, exponent[3], mantissa[3], sign[3]);
    linear[4] <= align(top_y, exponent[1], mantissa[1], sign[1]);
    linear[5] <= align(top_y, exponent[4], mantissa[4], sign[4]);
  end

  // stage 4: drops from the centre to each neighbour
  logic signed [17:0] drop_left;
  logic signed [17:0] drop_right;
  logic signed [17:0] drop_up;
  logic signed [17:0] drop_down;

  always_ff @(posedge clk) begin
    drop_left  <= 18'(signed'(linear[1])) - 18'(signed'(linear[0]));
    drop_right <= 18'(signed'(linear[1])) - 18'(signed'(linear[2]));
    drop_up    <= 18'(signed'(linear[4])) - 18'(signed'(linear[3]));
    drop_down  <= 18'(signed'(linear[4])) - 18'(signed'(linear[5]));
  end

  // stage 5: parabola vertex to the nearest quarter, ties towards the peak
  function automatic logic signed [2:0] quarter(input logic signed [17:0] drop_low, input logic signed [17:0] drop_high);
    logic signed [21:0] a;
    logic signed [21:0] b;
    a = 22'(drop_low);
    b = 22'(drop_high);
    if (a > (b <<< 3) - b) begin
      return 3'sd2;
    end else if (a + (a <<< 1) > b + (b <<< 2)) begin
      return 3'sd1;
    end else if (b > (a <<< 3) - a) begin
      return -3'sd2;
    end else if (b + (b <<< 1) > a + (a <<< 2)) begin
      return -3'sd1;
    end
    return 3'sd0;
  endfunction

  logic signed [2:0] fraction_x;
  logic signed [2:0] fraction_y;

  always_ff @(posedge clk) begin
    fraction_x <= quarter(drop_left, drop_right);
    fraction_y <= quarter(drop_up, drop_down);
  end

  // stage 6: result
  logic [4:0] step;
  logic       found;
  logic       edge_x;
  logic       edge_y;
  logic       use_x;
  logic       use_y;

  assign found  = best_valid && !template_flat;
  assign edge_x = (best_x == 6'd0) || (best_x == 6'd47);
  assign edge_y = (best_y == 6'd0) || (best_y == 6'd47);
  assign use_x  = !edge_x && neighbour_valid[0] && neighbour_valid[1];
  assign use_y  = !edge_y && neighbour_valid[2] && neighbour_valid[3];

  always_ff @(posedge clk) begin
    if (rst) begin
      step <= '0;
    end else begin
      step <= {step[3:0], result_start};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= step[4];
    end
  end

  always_ff @(posedge clk) begin
    if (step[4]) begin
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
