module mcr_async_fifo #(
  parameter int WIDTH = 70
) (
  input  logic             wr_clk,
  input  logic             scan_en,
  input  logic             wr_rst,
  input  logic             wr_valid,
  input  logic [WIDTH-1:0] wr_data,
  output logic             wr_full,

  input  logic             rd_clk,
  input  logic             rd_rst,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data
);

  // sixteen words, five-bit pointers with a wrap bit
  // The words are a packed vector, not an array, because each has a write clock of its own, which a
  // memory cannot have.
  logic [15:0][WIDTH-1:0] fifo_mem;

  // pointers
  logic [4:0] wr_bin;
  logic [4:0] wr_bin_next;
  logic [4:0] wr_gray;
  logic [4:0] rd_gray_wr;
  logic [4:0] rd_bin;
  logic [4:0] rd_bin_next;
  logic [4:0] rd_gray;
  logic [4:0] wr_gray_rd;

  // write side

  mcr_sync #(
    .WIDTH (5)
  ) u_rd_gray_sync (
    .clk (wr_clk),
    .rst (wr_rst),
    .d   (rd_gray),
    .q   (rd_gray_wr)
  );

  assign wr_full = (wr_gray == {~rd_gray_wr[4:3], rd_gray_wr[2:0]});
  assign wr_bin_next = wr_bin + 5'd1;

  always_ff @(posedge wr_clk) begin
    if (wr_rst) begin
      wr_bin  <= '0;
      wr_gray <= '0;
    end else if (wr_valid && !wr_full) begin
      wr_bin  <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  for (genvar w = 0; w < 16; w++) begin : g_word
    logic word_clk;

    mcr_clock_gate u_gate (
      .clk     (wr_clk),
      .enable  (wr_valid && !wr_full && (wr_bin[3:0] == 4'(w))),
      .scan_en (scan_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk) begin
      fifo_mem[w] <= wr_data;
    end
  end

  // read side
  logic       empty;
  logic       load;

  mcr_sync #(
    .WIDTH (5)
  ) u_wr_gray_sync (
    .clk (rd_clk),
    .rst (rd_rst),
    .d   (wr_gray),
    .q   (wr_gray_rd)
  );

  assign empty = (rd_gray == wr_gray_rd);
  assign load = !empty && (!rd_valid || rd_ready);
  assign rd_bin_next = rd_bin + 5'd1;

  always_ff @(posedge rd_clk) begin
    if (rd_rst) begin
      rd_bin   <= '0;
      rd_gray  <= '0;
      rd_valid <= 1'b0;
    end else begin
      if (load) begin
        rd_bin  <= rd_bin_next;
        rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
      end
      if (load) begin
        rd_valid <= 1'b1;
      end else if (rd_ready) begin
        rd_valid <= 1'b0;
      end
    end
  end

  // the word was written before its pointer crossed, so it is stable here
  always_ff @(posedge rd_clk) begin
    if (load) begin
      rd_data <= fifo_mem[rd_bin[3:0]];
    end
  end

endmodule
