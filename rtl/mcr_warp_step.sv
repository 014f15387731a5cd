module mcr_warp_step (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  load,
  input  logic [20:0]           start_u,
  input  logic [20:0]           start_v,
  input  logic                  load_zero,
  input  logic                  load_buffer,
  input  logic [3:1][20:0]      offset_u,
  input  logic [3:1][20:0]      offset_v,
  input  logic [20:0]           step_u,
  input  logic [20:0]           step_v,
  input  logic [20:0]           row_step_u,
  input  logic [20:0]           row_step_v,
  input  logic                  u_falls,
  input  logic                  v_falls,
  input  logic                  credit,
  output logic                  active,
  output logic                  buffer,
  output logic [7:0]            beat,
  output logic                  issue,
  output logic                  read_enable,
  output logic [3:0][7:0]       read_address,
  output logic                  side_valid,
  output logic                  side_zero,
  output logic                  side_last,
  output logic                  side_row_swap,
  output logic                  side_column_swap,
  output logic [3:0][2:0]       side_column,
  output logic [3:0][1:0]       side_row,
  output logic [3:0][7:0]       side_fraction_u,
  output logic [3:0][7:0]       side_fraction_v
);

  logic              zero;
  logic [3:0][20:0]  u;
  logic [3:0][20:0]  v;

  assign issue = active & credit;

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (load) begin
      active <= 1'b1;
    end else if (issue & (beat == 8'd255)) begin
      active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      beat   <= '0;
      zero   <= load_zero;
      buffer <= load_buffer;
    end else if (issue) begin
      beat <= beat + 8'd1;
    end
  end

  // pixel coordinates, four a beat
  always_ff @(posedge clk) begin
    if (load) begin
      u[0] <= start_u;
      v[0] <= start_v;
      for (int i = 1; i < 4; i++) begin
        u[i] <= start_u + offset_u[i];
        v[i] <= start_v + offset_v[i];
      end
    end else if (issue) begin
      for (int i = 0; i < 4; i++) begin
        u[i] <= u[i] + ((beat[2:0] == 3'd7) ? row_step_u : step_u);
        v[i] <= v[i] + ((beat[2:0] == 3'd7) ? row_step_v : step_v);
      end
    end
  end

  // read window origin
  logic [5:0] column_low;
  logic [5:0] row_low;
  logic       copy;
  logic [3:0] quad;
  logic [4:0] pair;
  logic [4:0] pair_next;
  logic [3:0] quad_next;

  assign column_low = u_falls ? u[3][19:14] : u[0][19:14];
  assign row_low    = v_falls ? v[3][19:14] : v[0][19:14];
  assign copy       = column_low[1];
  assign quad       = column_low[5:2];
  assign pair       = row_low[5:1];
  assign pair_next  = pair + 5'd1;
  assign quad_next  = quad + 4'd1;

  // bank {row bit, column bit} holds the pair whose parity, inverted in copy B, matches
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [4:0] bank_pair;
      logic [3:0] bank_quad;
      bank_pair       = ((pair[0] ^ copy) == b[1]) ? pair : pair_next;
      bank_quad       = (quad[0] == b[0]) ? quad : quad_next;
      read_address[b] = {copy, bank_pair[4:1], bank_quad[3:1]};
    end
  end

  assign read_enable = issue & ~zero;

  // side band for alignment and interpolation
  always_ff @(posedge clk) begin
    if (rst) begin
      side_valid <= 1'b0;
    end else begin
      side_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      side_zero        <= zero;
      side_last        <= (beat == 8'd255);
      side_row_swap    <= pair[0] ^ copy;
      side_column_swap <= quad[0];
      for (int i = 0; i < 4; i++) begin
        side_column[i]     <= 3'(u[i][19:14] - {column_low[5:1], 1'b0});
        side_row[i]        <= 2'(v[i][19:14] - {row_low[5:1], 1'b0});
        side_fraction_u[i] <= u[i][13:6];
        side_fraction_v[i] <= v[i][13:6];
      end
    end
  end

endmodule
