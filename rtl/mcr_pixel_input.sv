module mcr_pixel_input (
  input  logic        pix_clk,
  input  logic        scan_en,
  input  logic        pix_rst,
  input  logic        core_rst_pix,
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        pix_rst_core,
  input  logic        pix_abort,

  input  logic [63:0] s_pix_tdata,
  input  logic [4:0]  s_pix_tuser,
  input  logic        s_pix_tlast,
  input  logic        s_pix_tvalid,

  output logic        px_valid,
  input  logic        px_ready,
  output logic [63:0] px_data,
  output logic        px_sof,
  output logic [3:0]  px_phase,
  output logic        px_eol,
  output logic        px_abort,
  output logic        evt_fifo_overrun
);

  // Either reset clears both ends of the fifo as soon as its input falls, so both
  // ends are clear before either leaves reset. Every flop of the fifo is cleared.
  logic wr_rst;
  logic rd_rst;

  assign wr_rst = pix_rst | core_rst_pix;
  assign rd_rst = core_rst | pix_rst_core;

  // port registers
  logic        in_valid;
  logic [63:0] in_data;
  logic [4:0]  in_user;
  logic        in_last;

  always_ff @(posedge pix_clk) begin
    if (wr_rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= s_pix_tvalid;
    end
  end

  always_ff @(posedge pix_clk) begin
    in_data <= s_pix_tdata;
    in_user <= s_pix_tuser;
    in_last <= s_pix_tlast;
  end

  // capture from a start of frame until reset or a lost beat
  logic capture;
  logic accept;
  logic write;
  logic lost;
  logic full;
  logic overrun_toggle;

  assign accept = in_valid && (capture || in_user[0]);
  assign write = accept && !full;
  assign lost = accept && full;

  always_ff @(posedge pix_clk) begin
    if (wr_rst) begin
      capture        <= 1'b0;
      overrun_toggle <= 1'b0;
    end else begin
      if (lost) begin
        capture <= 1'b0;
      end else if (write && in_user[0]) begin
        capture <= 1'b1;
      end
      if (lost) begin
        overrun_toggle <= ~overrun_toggle;
      end
    end
  end

  // word: data, start of frame, phase bin, end of line
  logic [69:0] rd_word;

  mcr_async_fifo #(
    .WIDTH (70)
  ) u_fifo (
    .wr_clk   (pix_clk),
    .scan_en  (scan_en),
    .wr_rst   (wr_rst),
    .wr_valid (accept),
    .wr_data  ({in_last, in_user[4:1], in_user[0], in_data}),
    .wr_full  (full),
    .rd_clk   (core_clk),
    .rd_rst   (rd_rst),
    .rd_valid (px_valid),
    .rd_ready (px_ready),
    .rd_data  (rd_word)
  );

  assign px_data  = rd_word[63:0];
  assign px_sof   = rd_word[64];
  assign px_phase = rd_word[68:65];
  assign px_eol   = rd_word[69];
  // the pre-filter keeps state across a pixel reset, so it takes the abort from a
  // core_clk register
  assign px_abort = pix_abort;

  // lost beats, as a pulse in the core domain
  logic overrun_core;
  logic overrun_seen;

  mcr_sync #(
    .WIDTH (1)
  ) u_overrun_sync (
    .clk (core_clk),
    .rst (rd_rst),
    .d   (overrun_toggle),
    .q   (overrun_core)
  );

  always_ff @(posedge core_clk) begin
    if (rd_rst) begin
      overrun_seen     <= 1'b0;
      evt_fifo_overrun <= 1'b0;
    end else begin
      overrun_seen     <= overrun_core;
      evt_fifo_overrun <= overrun_core ^ overrun_seen;
    end
  end

endmodule
