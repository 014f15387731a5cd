module mcr
#(
  parameter int LANES = 16
) (
  // clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         pix_clk,
  input  logic         pix_rst_n,
  input  logic         lite_clk,
  input  logic         lite_rst_n,

  // pixel stream
  input  logic [63:0]  s_pix_tdata,
  input  logic [4:0]   s_pix_tuser,
  input  logic         s_pix_tlast,
  input  logic         s_pix_tvalid,

  // register port
  input  logic [11:0]  s_axil_awaddr,
  input  logic [2:0]   s_axil_awprot,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic [2:0]   s_axil_arprot,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  // roadmap read port
  output logic [31:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  // overlay stream
  output logic [31:0]  m_ovl_tdata,
  output logic         m_ovl_tlast,
  output logic         m_ovl_tvalid,
  input  logic         m_ovl_tready,

  // tile requests
  input  logic         s_req_valid,
  output logic         s_req_ready,
  input  logic [4:0]   s_req_x,
  input  logic [4:0]   s_req_y,
  input  logic         s_req_first,

  // scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // s_req_ready comes from a register that no reset clears
  logic request_ready;

  always_ff @(posedge core_clk) begin
    request_ready <= request_ready & ~s_req_valid;
  end

  assign s_req_ready = request_ready;
  assign s_axil_awready = 1'b0;
  assign s_axil_wready = 1'b0;
  assign s_axil_bresp = 2'b00;
  assign s_axil_bvalid = 1'b0;
  assign s_axil_arready = 1'b0;
  assign s_axil_rdata = '0;
  assign s_axil_rresp = 2'b00;
  assign s_axil_rvalid = 1'b0;
  assign m_axi_araddr = '0;
  assign m_axi_arlen = '0;
  assign m_axi_arsize = '0;
  assign m_axi_arburst = '0;
  assign m_axi_arvalid = 1'b0;
  assign m_axi_rready = 1'b0;
  assign m_ovl_tdata = '0;
  assign m_ovl_tlast = 1'b0;
  assign m_ovl_tvalid = 1'b0;
  assign scan_out = '0;

endmodule
