module mcr_warp_interp (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  side_valid,
  input  logic                  side_zero,
  input  logic                  side_last,
  input  logic                  side_row_swap,
  input  logic                  side_column_swap,
  input  logic [3:0][2:0]       side_column,
  input  logic [3:0][1:0]       side_row,
  input  logic [3:0][7:0]       side_fraction_u,
  input  logic [3:0][7:0]       side_fraction_v,
  input  logic [3:0][63:0]      bank_data,
  output logic                  out_valid,
  output logic                  out_last,
  output logic [31:0]           out_data
);

  // side band delayed to the SRAM data
  logic [1:0]             valid_delay;
  logic [1:0]             zero_delay;
  logic [1:0]             last_delay;
  logic [1:0]             row_swap_delay;
  logic [1:0]             column_swap_delay;
  logic [1:0][3:0][2:0]   column_delay;
  logic [1:0][3:0][1:0]   row_delay;
  logic [1:0][3:0][7:0]   fraction_u_delay;
  logic [1:0][3:0][7:0]   fraction_v_delay;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[0], side_valid};
    end
  end

  always_ff @(posedge clk) begin
    zero_delay        <= {zero_delay[0], side_zero};
    last_delay        <= {last_delay[0], side_last};
    row_swap_delay    <= {row_swap_delay[0], side_row_swap};
    column_swap_delay <= {column_swap_delay[0], side_column_swap};
    column_delay      <= {column_delay[0], side_column};
    row_delay         <= {row_delay[0], side_row};
    fraction_u_delay  <= {fraction_u_delay[0], side_fraction_u};
    fraction_v_delay  <= {fraction_v_delay[0], side_fraction_v};
  end

  // bank alignment into a window of four rows by eight pixels
  logic [3:0][7:0][7:0] window;

  always_comb begin
    for (int pair = 0; pair < 2; pair++) begin
      for (int quad = 0; quad < 2; quad++) begin
        logic [1:0]  bank;
        logic [63:0] word;
        bank = {1'(pair) ^ row_swap_delay[1], 1'(quad) ^ column_swap_delay[1]};
        word = bank_data[bank];
        for (int line = 0; line < 2; line++) begin
          for (int pixel = 0; pixel < 4; pixel++) begin
            window[2 * pair + line][4 * quad + pixel] = word[32 * line + 8 * pixel +: 8];
          end
        end
      end
    end
  end

  // neighbourhoods of the four pixels
  logic                  valid_a;
  logic                  last_a;
  logic [3:0][3:0][7:0]  neighbours;
  logic [3:0][7:0]       fraction_u_a;
  logic [3:0][7:0]       fraction_v_a;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_a <= 1'b0;
    end else begin
      valid_a <= valid_delay[1];
    end
  end

  always_ff @(posedge clk) begin
    last_a       <= last_delay[1];
    fraction_u_a <= fraction_u_delay[1];
    fraction_v_a <= fraction_v_delay[1];
    for (int i = 0; i < 4; i++) begin
      logic [2:0] c;
      logic [1:0] r;
      c = column_delay[1][i];
      r = row_delay[1][i];
      if (zero_delay[1]) begin
        neighbours[i] <= '0;
      end else begin
        neighbours[i][0] <= window[r][c];
        neighbours[i][1] <= window[r][c + 3'd1];
        neighbours[i][2] <= window[r + 2'd1][c];
        neighbours[i][3] <= window[r + 2'd1][c + 3'd1];
      end
    end
  end

  // horizontal step, rounded to twelve bits
  logic                   valid_h;
  logic                   last_h;
  logic [3:0][11:0]       top;
  logic [3:0][11:0]       bottom;
  logic [3:0][7:0]        fraction_v_h;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_h <= 1'b0;
    end else begin
      valid_h <= valid_a;
    end
  end

  always_ff @(posedge clk) begin
    last_h       <= last_a;
    fraction_v_h <= fraction_v_a;
    for (int i = 0; i < 4; i++) begin
      logic [17:0] sum_top;
      logic [17:0] sum_bottom;
      sum_top    = {2'b00, neighbours[i][0], 8'd8} + 18'(neighbours[i][1]) * 18'(fraction_u_a[i]) - 18'(neighbours[i][0]) * 18'(fraction_u_a[i]);
      sum_bottom = {2'b00, neighbours[i][2], 8'd8} + 18'(neighbours[i][3]) * 18'(fraction_u_a[i]) - 18'(neighbours[i][2]) * 18'(fraction_u_a[i]);
      top[i]     <= sum_top[15:4];
      bottom[i]  <= sum_bottom[15:4];
    end
  end

  // vertical step, rounded to eight bits
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_h;
    end
  end

  always_ff @(posedge clk) begin
    out_last <= last_h;
    for (int i = 0; i < 4; i++) begin
      logic [21:0] sum;
      sum = {2'b00, top[i], 8'd0} + 22'd2048 + 22'(bottom[i]) * 22'(fraction_v_h[i]) - 22'(top[i]) * 22'(fraction_v_h[i]);
      out_data[8 * i +: 8] <= sum[19:12];
    end
  end

endmodule
