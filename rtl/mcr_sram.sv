module mcr_sram (
  input  logic        clk,
  input  logic        rst,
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

  always_ff @(posedge clk) begin
    if (req_valid) begin
      addr_q  <= req_addr;
      wdata_q <= req_wdata;
    end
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

  always_ff @(posedge clk) begin
    if (read_q) begin
      rsp_rdata <= macro_rdata;
    end
  end

endmodule
