module mcr_warp_fill (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  port_rst,
  input  logic                  cancel,
  input  logic [8:0]            beats_outstanding,
  input  logic                  start,
  input  logic [6:0]            rows,
  input  logic [2:0]            beats,
  input  logic                  rows_any,
  input  logic                  cols_any,
  input  logic [6:0]            row_first,
  input  logic [6:0]            row_last,
  input  logic [1:0]            beat_first,
  input  logic [1:0]            beat_last,
  input  logic                  half_last,
  input  logic                  permit,
  output logic                  busy,
  output logic                  done,
  output logic                  error,
  output logic [3:0]            write_enable,
  output logic [3:0][7:0]       write_address,
  output logic [3:0][63:0]      write_data,
  input  logic [127:0]          m_axi_rdata,
  input  logic [1:0]            m_axi_rresp,
  input  logic                  m_axi_rvalid,
  output logic                  m_axi_rready,
  output logic                  r_beat
);

  // read data queue
  logic          rready_q;
  logic [8:0]    drain;
  logic [1:0]    count;
  logic          write_pointer;
  logic          read_pointer;
  logic [128:0]  queue [2];
  logic          push;
  logic          pop;
  logic [1:0]    count_next;

  // in a reset the port stops at once and the logic one edge later
  assign m_axi_rready = rready_q & ~port_rst;
  assign r_beat       = m_axi_rvalid & rready_q;
  assign push         = r_beat & (drain == '0) & ~cancel;
  assign count_next   = count + 2'(push) - 2'(pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      rready_q      <= 1'b0;
      drain         <= '0;
      count         <= '0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
    end else if (cancel) begin
      rready_q      <= 1'b1;
      drain         <= beats_outstanding - 9'(r_beat);
      count         <= '0;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
    end else begin
      rready_q      <= (count_next <= 2'd1);
      drain         <= drain - 9'(r_beat & (drain != '0));
      count         <= count_next;
      write_pointer <= write_pointer ^ push;
      read_pointer  <= read_pointer ^ pop;
    end
  end

  // the free slot takes the read data in every cycle, so the wide enable does not
  // depend on RVALID; RREADY is only high when at most one slot is full
  always_ff @(posedge clk) begin
    if (count != 2'd2) begin
      queue[write_pointer] <= {m_axi_rresp[1], m_axi_rdata};
    end
  end

  // slot walk
  logic          active;
  logic [5:0]    row;
  logic [1:0]    beat;
  logic          second;
  logic          flush;
  logic          flush_pending;
  logic          flush_bank_row;
  logic [7:0]    flush_address;
  logic [127:0]  even_row [4];
  logic [15:0]   tail_even;
  logic [15:0]   tail_odd;
  logic          fetched;
  logic          ready;
  logic          advance;
  logic [127:0]  head;
  logic [127:0]  slot_data;
  logic          last_beat;
  logic          last_row;
  logic          pair_bit;
  logic [3:0]    pair_address;

  assign pair_bit     = row[1];
  assign pair_address = row[5:2];

  assign fetched   = rows_any & cols_any & (7'(row) >= row_first) & (7'(row) <= row_last) & (beat >= beat_first) & (beat <= beat_last);
  assign ready     = ~fetched | (count != 2'd0);
  assign advance   = active & permit & ~cancel & (flush | ready);
  assign head      = queue[read_pointer][127:0];
  assign last_beat = (3'(beat) == beats - 3'd1);
  assign last_row  = (7'(row) == rows - 7'd1);
  assign pop       = advance & ~flush & fetched & (~row[0] | second);

  always_comb begin
    slot_data = '0;
    if (fetched) begin
      slot_data = head;
      if (half_last & (beat == beat_last)) begin
        slot_data[127:64] = '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst | cancel) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (advance & flush & last_row) begin
      active <= 1'b0;
    end
  end

  assign busy = active;
  assign done = advance & flush & last_row;

  always_ff @(posedge clk) begin
    if (start) begin
      row    <= '0;
      beat   <= '0;
      second <= 1'b0;
      flush  <= 1'b0;
      error  <= 1'b0;
    end else if (advance) begin
      if (flush) begin
        row   <= row + 6'd1;
        beat  <= '0;
        flush <= 1'b0;
      end else if (~row[0]) begin
        beat <= last_beat ? 2'd0 : beat + 2'd1;
        row  <= last_beat ? row + 6'd1 : row;
      end else if (~second) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        beat   <= last_beat ? 2'd0 : beat + 2'd1;
        flush  <= last_beat & last_row;
        row    <= (last_beat & ~last_row) ? row + 6'd1 : row;
      end
      if (pop & queue[read_pointer][128]) begin
        error <= 1'b1;
      end
    end
  end

  // the closing copy-B word of a pair is written in the next even row, which writes nothing else
  logic flush_write;

  assign flush_write = flush_pending & active & permit & ~cancel;

  always_ff @(posedge clk) begin
    if (rst | cancel | start) begin
      flush_pending <= 1'b0;
    end else if (advance & ~flush & row[0] & second & last_beat & ~last_row) begin
      flush_pending <= 1'b1;
    end else if (flush_write) begin
      flush_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & ~flush & row[0] & second & last_beat) begin
      flush_bank_row <= ~pair_bit;
      flush_address  <= {1'b1, pair_address, 2'(beats - 3'd1), 1'b1};
    end
  end

  // staging of the even row and of the last two pixels of each beat
  always_ff @(posedge clk) begin
    if (advance & ~flush & ~row[0]) begin
      even_row[beat] <= slot_data;
    end
  end

  always_ff @(posedge clk) begin
    if (advance & ~flush & row[0] & second) begin
      tail_even <= even_row[beat][127:112];
      tail_odd  <= slot_data[127:112];
    end
  end

  // words of a row pair, copy A at quad alignment and copy B two pixels on
  logic [127:0] even_data;

  assign even_data = even_row[beat];

  always_comb begin
    write_enable  = '0;
    write_address = '0;
    write_data    = '0;
    if (flush_write) begin
      write_enable[{flush_bank_row, 1'b1}]  = 1'b1;
      write_address[{flush_bank_row, 1'b1}] = flush_address;
      write_data[{flush_bank_row, 1'b1}]    = {16'd0, tail_odd, 16'd0, tail_even};
    end else if (advance & flush) begin
      write_enable[{~pair_bit, 1'b1}]  = 1'b1;
      write_address[{~pair_bit, 1'b1}] = {1'b1, pair_address, 2'(beats - 3'd1), 1'b1};
      write_data[{~pair_bit, 1'b1}]    = {16'd0, tail_odd, 16'd0, tail_even};
    end else if (advance & row[0] & ~second) begin
      write_enable[{pair_bit, 1'b0}]   = 1'b1;
      write_address[{pair_bit, 1'b0}]  = {1'b0, pair_address, beat, 1'b0};
      write_data[{pair_bit, 1'b0}]     = {slot_data[31:0], even_data[31:0]};
      write_enable[{pair_bit, 1'b1}]   = 1'b1;
      write_address[{pair_bit, 1'b1}]  = {1'b0, pair_address, beat, 1'b0};
      write_data[{pair_bit, 1'b1}]     = {slot_data[63:32], even_data[63:32]};
      write_enable[{~pair_bit, 1'b1}]  = (beat != 2'd0);
      write_address[{~pair_bit, 1'b1}] = {1'b1, pair_address, beat - 2'd1, 1'b1};
      write_data[{~pair_bit, 1'b1}]    = {slot_data[15:0], tail_odd, even_data[15:0], tail_even};
      write_enable[{~pair_bit, 1'b0}]  = 1'b1;
      write_address[{~pair_bit, 1'b0}] = {1'b1, pair_address, beat, 1'b0};
      write_data[{~pair_bit, 1'b0}]    = {slot_data[47:16], even_data[47:16]};
    end else if (advance & row[0] & second) begin
      write_enable[{pair_bit, 1'b0}]   = 1'b1;
      write_address[{pair_bit, 1'b0}]  = {1'b0, pair_address, beat, 1'b1};
      write_data[{pair_bit, 1'b0}]     = {slot_data[95:64], even_data[95:64]};
      write_enable[{pair_bit, 1'b1}]   = 1'b1;
      write_address[{pair_bit, 1'b1}]  = {1'b0, pair_address, beat, 1'b1};
      write_data[{pair_bit, 1'b1}]     = {slot_data[127:96], even_data[127:96]};
      write_enable[{~pair_bit, 1'b1}]  = 1'b1;
      write_address[{~pair_bit, 1'b1}] = {1'b1, pair_address, beat, 1'b0};
      write_data[{~pair_bit, 1'b1}]    = {slot_data[79:48], even_data[79:48]};
      write_enable[{~pair_bit, 1'b0}]  = 1'b1;
      write_address[{~pair_bit, 1'b0}] = {1'b1, pair_address, beat, 1'b1};
      write_data[{~pair_bit, 1'b0}]    = {slot_data[111:80], even_data[111:80]};
    end
  end

endmodule
