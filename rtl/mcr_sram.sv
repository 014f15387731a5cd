module mcr_sram (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        req_valid,
  input  logic        req_write,
  input  logic [7:0]  req_addr,
  input  logic [63:0] req_wdata,
  output logic        rsp_valid,
  output logic [63:0] rsp_rdata
);

  // input registers
  logic        ce_q;
  logic        we_q;
  logic [7:0]  addr_q;
  logic [63:0] wdata_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      ce_q <= 1'b0;
      we_q <= 1'b0;
    end else begin
      ce_q <= req_valid;
      we_q <= req_valid & req_write;
    end
  end

  logic input_clk;

  mcr_clock_gate u_input_gate (
    .clk     (clk),
    .enable  (req_valid),
    .scan_en (scan_en),
    .gclk    (input_clk)
  );

  always_ff @(posedge input_clk) begin
    addr_q <= req_addr;
  end

  logic data_clk;

  mcr_clock_gate u_data_gate (
    .clk     (clk),
    .enable  (req_valid & req_write),
    .scan_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    wdata_q <= req_wdata;
  end

  // macro
  logic [63:0] macro_rdata;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (ce_q),
    .we_in   (we_q),
    .addr_in (addr_q),
    .wd_in   (wdata_q),
    .rd_out  (macro_rdata)
  );

  // output register, loaded only after a read
  logic read_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_q    <= 1'b0;
      rsp_valid <= 1'b0;
    end else begin
      read_q    <= ce_q & ~we_q;
      rsp_valid <= read_q;
    end
  end

  logic output_clk;

  mcr_clock_gate u_output_gate (
    .clk     (clk),
    .enable  (read_q),
    .scan_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk) begin
    rsp_rdata <= macro_rdata;
  end

endmodule
