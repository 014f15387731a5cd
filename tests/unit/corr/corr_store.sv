module corr_store (
  input  logic        clk,
  input  logic        rst,
  input  logic        random_timing,
  input  logic [2:0]  window,

  input  logic        rd_valid,
  output logic        rd_ready,
  input  logic        rd_template,
  input  logic [2:0]  rd_index,
  input  logic [9:0]  rd_addr,
  output logic        rd_data_valid,
  output logic [63:0] rd_data
);

  logic [63:0] memory [0:927];

  // requests in flight with the cycle at which each may be answered
  logic [63:0] pending_data [$];
  longint      pending_time [$];
  longint      now;
  int          errors;

  initial begin
    errors = 0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      now      <= 0;
      rd_ready <= 1'b1;
    end else begin
      now <= now + 1;

      // capture writes take the port in about one cycle in four
      rd_ready <= random_timing ? ($urandom_range(0, 3) != 0) : 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    rd_data_valid <= 1'b0;
    if (rst) begin
      pending_data.delete();
      pending_time.delete();
    end else begin
      if (rd_valid && rd_ready) begin
        longint latency;
        longint due;
        latency = random_timing ? longint'($urandom_range(2, 9)) : 64'd4;
        due = now + latency;
        if (pending_time.size() > 0 && pending_time[$] >= due) begin
          due = pending_time[$] + 1;
        end
        if (rd_index != window) begin
          $display("BENCH FAIL read of index %0d during a job for window %0d", rd_index, window);
          errors = errors + 1;
        end
        if ((rd_template && rd_addr > 10'd127) || (!rd_template && rd_addr > 10'd799)) begin
          $display("BENCH FAIL read address %0d out of range", rd_addr);
          errors = errors + 1;
        end
        pending_data.push_back(memory[rd_template ? 800 + int'(rd_addr) : int'(rd_addr)]);
        pending_time.push_back(due);
      end
      if (pending_time.size() > 0 && pending_time[0] <= now) begin
        rd_data_valid <= 1'b1;
        rd_data       <= pending_data.pop_front();
        void'(pending_time.pop_front());
      end
    end
  end

endmodule
