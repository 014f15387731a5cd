module mcr_warp_fetch (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_rst,
  input  logic         cancel,
  input  logic         start,
  input  logic         rows_any,
  input  logic         cols_any,
  input  logic [6:0]   row_first,
  input  logic [6:0]   row_last,
  input  logic [1:0]   beat_first,
  input  logic [1:0]   beat_last,
  input  logic [31:0]  row_address,
  input  logic [15:0]  row_stride,
  output logic         busy,
  output logic         done,
  output logic [8:0]   beats_outstanding,
  output logic [31:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic         r_beat,
  input  logic         r_last
);

  localparam int MAX_BURSTS = 32;

  // row walk
  logic        active;
  logic [6:0]  row;
  logic [31:0] address;
  logic [2:0]  beats_left;
  logic [6:0]  bursts;
  logic        ar_pending;
  logic        ar_free;
  logic        issue;
  logic        row_end;

  // a burst stops at the next 4 KB boundary
  logic [8:0] beats_to_boundary;
  logic [2:0] burst_beats;

  assign beats_to_boundary = 9'd256 - 9'(address[11:4]);
  assign burst_beats = (9'(beats_left) > beats_to_boundary) ? 3'(beats_to_boundary) : beats_left;

  // a burst is loaded only into an empty address register, to keep ARREADY off the walk
  assign ar_free = ~ar_pending;
  assign issue   = active & ar_free & (bursts < 7'(MAX_BURSTS)) & ~cancel;
  assign row_end = (burst_beats == beats_left);

  always_ff @(posedge clk) begin
    if (rst | cancel) begin
      active <= 1'b0;
    end else if (start) begin
      active <= rows_any & cols_any;
    end else if (issue & row_end & (row == row_last)) begin
      active <= 1'b0;
    end
  end

  logic [31:0] row_start;

  always_ff @(posedge clk) begin
    if (start) begin
      row        <= row_first;
      row_start  <= row_address;
      address    <= row_address;
      beats_left <= 3'(beat_last - beat_first) + 3'd1;
    end else if (issue) begin
      if (row_end) begin
        row        <= row + 7'd1;
        row_start  <= row_start + 32'(row_stride);
        address    <= row_start + 32'(row_stride);
        beats_left <= 3'(beat_last - beat_first) + 3'd1;
      end else begin
        address    <= address + {25'd0, burst_beats, 4'b0000};
        beats_left <= beats_left - burst_beats;
      end
    end
  end

  assign done = start ? ~(rows_any & cols_any) : (issue & row_end & (row == row_last));
  assign busy = active;

  // address channel register
  always_ff @(posedge clk) begin
    if (rst) begin
      ar_pending <= 1'b0;
    end else if (issue) begin
      ar_pending <= 1'b1;
    end else if (m_axi_arready) begin
      ar_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      m_axi_araddr <= address;
      m_axi_arlen  <= 8'(burst_beats - 3'd1);
    end
  end

  assign m_axi_arsize  = 3'd4;
  assign m_axi_arburst = 2'b01;
  assign m_axi_arvalid = ar_pending & ~port_rst;

  // bursts and beats not yet returned
  always_ff @(posedge clk) begin
    if (rst) begin
      bursts            <= '0;
      beats_outstanding <= '0;
    end else begin
      bursts            <= bursts + 7'(issue) - 7'(r_beat & r_last);
      beats_outstanding <= beats_outstanding + (issue ? 9'(burst_beats) : 9'd0) - 9'(r_beat);
    end
  end

endmodule
