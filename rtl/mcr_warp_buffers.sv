module mcr_warp_buffers (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  read_enable,
  input  logic                  read_buffer,
  input  logic [3:0][7:0]       read_address,
  input  logic                  write_buffer,
  input  logic [3:0]            write_enable,
  input  logic [3:0][7:0]       write_address,
  input  logic [3:0][63:0]      write_data,
  output logic [3:0][63:0]      bank_data
);

  logic [1:0][3:0]        response_valid;
  logic [1:0][3:0][63:0]  response_data;

  for (genvar b = 0; b < 2; b++) begin : g_buffer
    for (genvar k = 0; k < 4; k++) begin : g_bank
      logic       read;
      logic       write;

      assign read  = read_enable & (read_buffer == 1'(b));
      assign write = write_enable[k] & (write_buffer == 1'(b));

      mcr_sram u_sram (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .req_valid (read | write),
        .req_write (write),
        .req_addr  (write ? write_address[k] : read_address[k]),
        .req_wdata (write_data[k]),
        .rsp_valid (response_valid[b][k]),
        .rsp_rdata (response_data[b][k])
      );

      // the fill never writes the buffer that is being read
      always_ff @(posedge clk) begin
        if (!rst) begin
          assert (!(read && write));
        end
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_select
    assign bank_data[k] = response_valid[1][k] ? response_data[1][k] : response_data[0][k];
  end

endmodule
