`timescale 1ns / 1ps

module fourstate_tb;

  localparam real CORE_HALF = 0.357;
  localparam real PIX_HALF = 2.855;
  localparam real LITE_RESET = 1.428;
  localparam real CORE_PIX_RESET = 13.56;
  localparam int CHECK_CYCLES = 400;

  logic core_clk = 1'b0;
  logic pix_clk = 1'b0;
  logic lite_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic pix_rst_n = 1'b0;
  logic lite_rst_n = 1'b0;

  logic         s_axil_awready;
  logic         s_axil_wready;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_bvalid;
  logic         s_axil_arready;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;
  logic         s_axil_rvalid;
  logic [31:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_arvalid;
  logic         m_axi_rready;
  logic [31:0]  m_ovl_tdata;
  logic         m_ovl_tlast;
  logic         m_ovl_tvalid;
  logic         s_req_ready;
  logic [15:0]  scan_out;

  // clocks: lite_clk rises with every other core_clk rising edge
  always #(CORE_HALF) core_clk = ~core_clk;
  always #(PIX_HALF) pix_clk = ~pix_clk;
  initial begin
    #(CORE_HALF);
    forever begin
      lite_clk = ~lite_clk;
      #(2 * CORE_HALF);
    end
  end

  // every input idle
  mcr dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .pix_clk        (pix_clk),
    .pix_rst_n      (pix_rst_n),
    .lite_clk       (lite_clk),
    .lite_rst_n     (lite_rst_n),
    .s_pix_tdata    (64'd0),
    .s_pix_tuser    (5'd0),
    .s_pix_tlast    (1'b0),
    .s_pix_tvalid   (1'b0),
    .s_axil_awaddr  (12'd0),
    .s_axil_awprot  (3'd0),
    .s_axil_awvalid (1'b0),
    .s_axil_awready (s_axil_awready),
    .s_axil_wdata   (32'd0),
    .s_axil_wstrb   (4'd0),
    .s_axil_wvalid  (1'b0),
    .s_axil_wready  (s_axil_wready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b0),
    .s_axil_araddr  (12'd0),
    .s_axil_arprot  (3'd0),
    .s_axil_arvalid (1'b0),
    .s_axil_arready (s_axil_arready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (1'b0),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arsize   (m_axi_arsize),
    .m_axi_arburst  (m_axi_arburst),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (1'b0),
    .m_axi_rdata    (128'd0),
    .m_axi_rresp    (2'd0),
    .m_axi_rlast    (1'b0),
    .m_axi_rvalid   (1'b0),
    .m_axi_rready   (m_axi_rready),
    .m_ovl_tdata    (m_ovl_tdata),
    .m_ovl_tlast    (m_ovl_tlast),
    .m_ovl_tvalid   (m_ovl_tvalid),
    .m_ovl_tready   (1'b0),
    .s_req_valid    (1'b0),
    .s_req_ready    (s_req_ready),
    .s_req_x        (5'd0),
    .s_req_y        (5'd0),
    .s_req_first    (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // control outputs, data buses and response codes aside
  wire [9:0] control = {s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid,
                        m_axi_arvalid, m_axi_rready, m_ovl_tvalid, m_ovl_tlast, s_req_ready};
  string names [10] = '{"s_axil_awready", "s_axil_wready", "s_axil_bvalid", "s_axil_arready", "s_axil_rvalid",
                        "m_axi_arvalid", "m_axi_rready", "m_ovl_tvalid", "m_ovl_tlast", "s_req_ready"};

  int unknown_cycles [10];
  int checked;

  // every flop starts unknown, with the three resets asserted from the start for their minimum lengths
  initial begin
    checked = 0;
    foreach (unknown_cycles[index]) unknown_cycles[index] = 0;
    #(LITE_RESET);
    lite_rst_n = 1'b1;
    #(CORE_PIX_RESET - LITE_RESET);
    core_rst_n = 1'b1;
    pix_rst_n = 1'b1;
    repeat (CHECK_CYCLES) begin
      @(negedge core_clk);
      checked++;
      for (int index = 0; index < 10; index++) begin
        if ($isunknown(control[9 - index])) begin
          if (unknown_cycles[index] == 0) begin
            $display("FOURSTATE unknown %s = %b at %0.3f ns", names[index], control[9 - index], $realtime);
          end
          unknown_cycles[index]++;
        end
      end
    end
    for (int index = 0; index < 10; index++) begin
      $display("FOURSTATE output %s unknown_cycles %0d of %0d", names[index], unknown_cycles[index], checked);
    end
    if (unknown_cycles.sum() == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $error("FOURSTATE FAIL");
    end
    $finish;
  end

endmodule
