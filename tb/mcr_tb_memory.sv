module mcr_tb_memory
  import mcr_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  int           latency,
  input  int           address_stall_percent,
  input  logic [31:0]  error_low,
  input  logic [31:0]  error_high,
  input  logic [31:0]  m_axi_araddr,
  input  logic [7:0]   m_axi_arlen,
  input  logic [2:0]   m_axi_arsize,
  input  logic [1:0]   m_axi_arburst,
  input  logic         m_axi_arvalid,
  output logic         m_axi_arready,
  output logic [127:0] m_axi_rdata,
  output logic [1:0]   m_axi_rresp,
  output logic         m_axi_rlast,
  output logic         m_axi_rvalid,
  input  logic         m_axi_rready,
  output int           outstanding,
  output int           violations
);

  localparam int DEPTH = 256;

  logic [31:0] burst_address [DEPTH];
  logic [7:0]  burst_length  [DEPTH];
  longint      burst_due     [DEPTH];
  logic        burst_error   [DEPTH];
  int          head;
  int          tail;
  int          beat;
  longint      cycle;
  longint      busy_cycles;
  int          bursts;
  int          beats;
  int          error_bursts;
  int          max_outstanding;
  logic        ar_pending;
  logic [31:0] ar_address_held;
  logic [7:0]  ar_length_held;

  assign outstanding = tail - head;

  function automatic logic [127:0] beat_data(logic [31:0] address);
    logic [127:0] data;
    for (int i = 0; i < 16; i++) begin
      data[8*i +: 8] = roadmap_byte(address + i);
    end
    return data;
  endfunction

  task automatic violation(string text);
    $display("ERROR: read port: %s at %0.3f ns", text, $realtime);
    violations++;
  endtask

  initial begin
    head = 0;
    tail = 0;
    beat = 0;
    cycle = 0;
    busy_cycles = 0;
    bursts = 0;
    beats = 0;
    error_bursts = 0;
    max_outstanding = 0;
    violations = 0;
    ar_pending = 0;
    m_axi_arready = 0;
    m_axi_rvalid = 0;
    m_axi_rlast = 0;
    m_axi_rresp = 0;
    m_axi_rdata = '0;
  end

  // transfers are sampled at the falling edge before the rising edge that takes them
  logic        ar_fire;
  logic        r_fire;
  logic        r_last;
  logic        ar_waiting;
  logic [31:0] ar_address;
  logic [7:0]  ar_length;
  logic [2:0]  ar_size;
  logic [1:0]  ar_burst;

  always @(negedge clk) begin
    ar_fire = m_axi_arvalid && m_axi_arready && rst_n;
    ar_waiting = m_axi_arvalid && !m_axi_arready && rst_n;
    r_fire = m_axi_rvalid && m_axi_rready && rst_n;
    r_last = m_axi_rlast;
    ar_address = m_axi_araddr;
    ar_length = m_axi_arlen;
    ar_size = m_axi_arsize;
    ar_burst = m_axi_arburst;
  end

  // the read channel is reset together with the core
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= 0;
      tail <= 0;
      beat <= 0;
      ar_pending <= 0;
      m_axi_arready <= 1'b0;
      m_axi_rvalid <= 1'b0;
      m_axi_rlast <= 1'b0;
    end else begin
      automatic int next_head = head;
      automatic int next_tail = tail;
      automatic int next_beat = beat;
      cycle++;
      if (tail != head) busy_cycles++;

      // address channel
      if (ar_fire) begin
        if (ar_size != 3'd4) violation($sformatf("arsize %0d", ar_size));
        if (ar_burst != 2'd1) violation($sformatf("arburst %0d", ar_burst));
        if (ar_address[3:0] != 4'd0) violation($sformatf("unaligned araddr %h", ar_address));
        if ((ar_address[11:0] + 16 * (ar_length + 1)) > 4096) begin
          violation($sformatf("burst at %h of %0d beats crosses 4 KB", ar_address, ar_length + 1));
        end
        burst_address[tail % DEPTH] <= ar_address;
        burst_length[tail % DEPTH] <= ar_length;
        burst_due[tail % DEPTH] <= cycle + latency - 1;
        burst_error[tail % DEPTH] <= (ar_address < error_high) && (ar_address + 16 * (ar_length + 1) > error_low);
        next_tail = tail + 1;
        bursts++;
        ar_pending <= 1'b0;
      end else if (ar_waiting) begin
        if (ar_pending && (ar_address != ar_address_held || ar_length != ar_length_held)) begin
          violation("address changed while arvalid waited");
        end
        ar_pending <= 1'b1;
        ar_address_held <= ar_address;
        ar_length_held <= ar_length;
      end else if (ar_pending) begin
        violation("arvalid dropped before arready");
        ar_pending <= 1'b0;
      end

      // data channel
      if (r_fire) begin
        beats++;
        if (r_last) begin
          next_head = head + 1;
          next_beat = 0;
        end else begin
          next_beat = beat + 1;
        end
      end
      if (next_head != tail) begin
        if (burst_due[next_head % DEPTH] <= cycle) begin
          m_axi_rvalid <= 1'b1;
          m_axi_rdata <= beat_data(burst_address[next_head % DEPTH] + 16 * next_beat);
          m_axi_rlast <= (next_beat == burst_length[next_head % DEPTH]);
          m_axi_rresp <= burst_error[next_head % DEPTH] ? 2'b10 : 2'b00;
          if (burst_error[next_head % DEPTH] && next_beat == 0) error_bursts++;
        end else begin
          m_axi_rvalid <= 1'b0;
          m_axi_rlast <= 1'b0;
        end
      end else begin
        m_axi_rvalid <= 1'b0;
        m_axi_rlast <= 1'b0;
      end
      head <= next_head;
      tail <= next_tail;
      beat <= next_beat;
      if (next_tail - next_head > max_outstanding) max_outstanding = next_tail - next_head;
      if (next_tail - next_head > 32) violation($sformatf("%0d bursts outstanding", next_tail - next_head));
      m_axi_arready <= ((next_tail - next_head) < DEPTH - 1) && (address_stall_percent == 0 || ($urandom % 100) >= address_stall_percent);
    end
  end

endmodule
