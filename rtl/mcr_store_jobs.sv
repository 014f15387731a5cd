module mcr_store_jobs (
  input  logic       clk,
  input  logic       rst,
  input  logic [7:0] eligible,
  input  logic [7:0] window_slot,
  input  logic       write_pending,
  output logic       job_valid,
  input  logic       job_ready,
  output logic [2:0] job_window,
  output logic       job_slot
);

  // windows waiting for the array, oldest first
  logic [7:0]      waiting;
  logic [7:0]      issued;
  logic [7:0][7:0] older;
  logic [7:0]      arrive;
  logic [7:0]      head;
  logic            take;

  assign arrive = eligible & ~waiting & ~issued;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      head[j] = waiting[j];
      for (int i = 0; i < 8; i++) begin
        if (i != j && waiting[i] && older[i][j]) begin
          head[j] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    job_window = '0;
    for (int j = 7; j >= 0; j--) begin
      if (head[j]) begin
        job_window = 3'(j);
      end
    end
  end

  assign job_valid = |head & ~write_pending;
  assign job_slot  = window_slot[job_window];
  assign take      = job_valid & job_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting <= '0;
      issued  <= '0;
    end else begin
      for (int j = 0; j < 8; j++) begin
        if (~eligible[j]) begin
          waiting[j] <= 1'b0;
          issued[j]  <= 1'b0;
        end else if (arrive[j]) begin
          waiting[j] <= 1'b1;
        end else if (take && job_window == 3'(j)) begin
          waiting[j] <= 1'b0;
          issued[j]  <= 1'b1;
        end
      end
    end
  end

  // same-cycle arrivals are ordered by window index
  always_ff @(posedge clk) begin
    for (int j = 0; j < 8; j++) begin
      for (int i = 0; i < 8; i++) begin
        if (arrive[j]) begin
          older[i][j] <= waiting[i] | (arrive[i] & (i < j));
        end else if (arrive[i]) begin
          older[i][j] <= 1'b0;
        end
      end
    end
  end

endmodule
