module mcr_warp_output (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,
  input  logic         in_valid,
  input  logic         in_last,
  input  logic [31:0]  in_data,
  output logic         pop,
  output logic [31:0]  m_ovl_tdata,
  output logic         m_ovl_tlast,
  output logic         m_ovl_tvalid,
  input  logic         m_ovl_tready
);

  // the issue credit keeps the queue from overflowing, so in_valid has no ready
  logic          tvalid_q;
  logic [32:0]   queue [8];
  logic [2:0]    write_pointer;
  logic [2:0]    read_pointer;
  logic [3:0]    count;
  logic          load;
  logic          from_queue;
  logic          queue_push;
  logic          queue_pop;

  // in a reset the port stops at once and the logic one edge later
  assign m_ovl_tvalid = tvalid_q & ~port_rst;
  assign pop          = tvalid_q & m_ovl_tready;
  assign load         = ~tvalid_q | pop;
  assign from_queue   = (count != 4'd0);
  assign queue_pop    = load & from_queue;
  assign queue_push   = in_valid & ~(load & ~from_queue);

  always_ff @(posedge clk) begin
    if (rst) begin
      tvalid_q      <= 1'b0;
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (load) begin
        tvalid_q <= from_queue | in_valid;
      end
      write_pointer <= write_pointer + 3'(queue_push);
      read_pointer  <= read_pointer + 3'(queue_pop);
      count         <= count + 4'(queue_push) - 4'(queue_pop);
    end
  end

  // every beat is written to the free slot, and only the pointer depends on TREADY
  always_ff @(posedge clk) begin
    if (in_valid) begin
      queue[write_pointer] <= {in_last, in_data};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      m_ovl_tlast <= 1'b0;
    end else if (load & from_queue) begin
      m_ovl_tlast <= queue[read_pointer][32];
    end else if (load & in_valid) begin
      m_ovl_tlast <= in_last;
    end
  end

  always_ff @(posedge clk) begin
    if (load & from_queue) begin
      m_ovl_tdata <= queue[read_pointer][31:0];
    end else if (load & in_valid) begin
      m_ovl_tdata <= in_data;
    end
  end

endmodule
