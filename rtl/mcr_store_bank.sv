module mcr_store_bank #(
  parameter bit SHARED = 1'b0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        a_valid,
  input  logic [7:0]  a_address,
  input  logic [63:0] a_data,
  input  logic        b_valid,
  input  logic [7:0]  b_address,
  input  logic [63:0] b_data,
  input  logic        read_valid,
  input  logic [7:0]  read_address,
  output logic        write_busy,
  output logic        hold_valid,
  output logic        rsp_valid,
  output logic [63:0] rsp_rdata
);

  // second writer held for one cycle
  logic        hold_q;
  logic [7:0]  hold_address;
  logic [63:0] hold_data;

  if (SHARED) begin : g_hold
    always_ff @(posedge clk) begin
      if (rst) begin
        hold_q <= 1'b0;
      end else begin
        hold_q <= a_valid & b_valid;
      end
    end

    always_ff @(posedge clk) begin
      if (a_valid & b_valid) begin
        hold_address <= b_address;
        hold_data    <= b_data;
      end
    end
  end else begin : g_single
    assign hold_q       = 1'b0;
    assign hold_address = '0;
    assign hold_data    = '0;
  end

  assign hold_valid = hold_q;

  // write select
  logic        write;
  logic [7:0]  write_address;
  logic [63:0] write_data;

  always_comb begin
    write = hold_q | a_valid | (SHARED & b_valid);
    if (hold_q) begin
      write_address = hold_address;
      write_data    = hold_data;
    end else if (a_valid) begin
      write_address = a_address;
      write_data    = a_data;
    end else begin
      write_address = b_address;
      write_data    = b_data;
    end
  end

  assign write_busy = write;

  // a held write never meets a new one
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(hold_q & (a_valid | b_valid)));
    end
  end

  mcr_sram u_sram (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .req_valid (write | read_valid),
    .req_write (write),
    .req_addr  (write ? write_address : read_address),
    .req_wdata (write_data),
    .rsp_valid (rsp_valid),
    .rsp_rdata (rsp_rdata)
  );

endmodule
