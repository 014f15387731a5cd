module corr_tb;

  parameter int LANES = 48;

  logic clk = 1'b0;
  logic rst = 1'b1;

  always #1 clk = ~clk;

  logic             job_valid;
  logic             job_ready;
  logic [2:0]       job_window;
  logic             job_slot;
  logic             rd_valid;
  logic             rd_ready;
  logic             rd_template;
  logic [2:0]       rd_index;
  logic [9:0]       rd_addr;
  logic             rd_data_valid;
  logic [63:0]      rd_data;
  logic [7:0][17:0] tpl_sum;
  logic [7:0][25:0] tpl_sumsq;
  logic             res_valid;
  logic [2:0]       res_window;
  logic             res_slot;
  logic             res_found;
  logic [7:0]       res_dx;
  logic [7:0]       res_dy;
  logic             res_edge_x;
  logic             res_edge_y;
  logic             evt_peak_edge;
  logic             random_timing;

  mcr_corr_array #(
    .LANES (LANES)
  ) dut (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .job_valid     (job_valid),
    .job_ready     (job_ready),
    .job_window    (job_window),
    .job_slot      (job_slot),
    .rd_valid      (rd_valid),
    .rd_ready      (rd_ready),
    .rd_template   (rd_template),
    .rd_index      (rd_index),
    .rd_addr       (rd_addr),
    .rd_data_valid (rd_data_valid),
    .rd_data       (rd_data),
    .tpl_sum       (tpl_sum),
    .tpl_sumsq     (tpl_sumsq),
    .res_valid     (res_valid),
    .res_window    (res_window),
    .res_slot      (res_slot),
    .res_found     (res_found),
    .res_dx        (res_dx),
    .res_dy        (res_dy),
    .res_edge_x    (res_edge_x),
    .res_edge_y    (res_edge_y),
    .evt_peak_edge (evt_peak_edge)
  );

  corr_store store (
    .clk           (clk),
    .rst           (rst),
    .random_timing (random_timing),
    .window        (job_window),
    .rd_valid      (rd_valid),
    .rd_ready      (rd_ready),
    .rd_template   (rd_template),
    .rd_index      (rd_index),
    .rd_addr       (rd_addr),
    .rd_data_valid (rd_data_valid),
    .rd_data       (rd_data)
  );

  // cycle counter
  longint cycle;

  always_ff @(posedge clk) begin
    cycle <= rst ? 0 : cycle + 1;
  end

  // the drain must never meet a job that is not running
  always_ff @(posedge clk) begin
    if (!rst && res_valid && !dut.u_control.busy) begin
      $display("BENCH FAIL result outside a job");
      errors++;
    end
  end

  string  cases_dir;
  int     errors;
  int     expected_cycles;
  string  name;
  int     st;
  int     st2;
  int     found;
  int     dx;
  int     dy;
  int     edge_x;
  int     edge_y;
  int     job;

  task automatic run_case(input int index, input bit randomized);
    longint start;
    longint taken;
    bit     slot;
    string  store_kind;
    slot = 1'(index >> 1);
    $readmemh({cases_dir, "/", name, ".hex"}, store.memory);
    random_timing = randomized;
    job_window = 3'(index);
    job_slot   = slot;
    tpl_sum    = '0;
    tpl_sumsq  = '0;
    tpl_sum[index % 8]   = 18'(st);
    tpl_sumsq[index % 8] = 26'(st2);
    job_valid = 1'b1;
    @(posedge clk);
    while (!job_ready) begin
      @(posedge clk);
    end
    start = cycle;
    #0.1;
    job_valid = 1'b0;
    while (!res_valid) begin
      @(posedge clk);
      #0.1;
    end
    taken = cycle - start;
    store_kind = randomized ? "random store" : "ideal store";
    if (res_found !== 1'(found) || $signed(res_dx) != dx || $signed(res_dy) != dy ||
        res_edge_x !== 1'(edge_x) || res_edge_y !== 1'(edge_y) ||
        res_window !== 3'(index) || res_slot !== slot ||
        evt_peak_edge !== 1'(edge_x | edge_y)) begin
      $display("BENCH FAIL %s: found %0d dx %0d dy %0d edge %0d %0d, expected %0d %0d %0d edge %0d %0d",
               name, res_found, $signed(res_dx), $signed(res_dy), res_edge_x, res_edge_y,
               found, dx, dy, edge_x, edge_y);
      errors++;
    end else begin
      $display("case %s (%s): found %0d dx %0d dy %0d edge %0d %0d, %0d cycles", name,
               store_kind, res_found, $signed(res_dx),
               $signed(res_dy), res_edge_x, res_edge_y, taken);
    end
    if (!randomized && taken != expected_cycles) begin
      $display("BENCH FAIL %s: %0d cycles, expected %0d", name, taken, expected_cycles);
      errors++;
    end
    if (randomized && taken < expected_cycles) begin
      $display("BENCH FAIL %s: %0d cycles, fewer than %0d", name, taken, expected_cycles);
      errors++;
    end
    @(posedge clk);
  endtask

  initial begin
    int file;
    int lanes;
    int count;
    int random_cases;

    errors = 0;
    job_valid = 1'b0;
    job_window = '0;
    job_slot = 1'b0;
    tpl_sum = '0;
    tpl_sumsq = '0;
    random_timing = 1'b0;
    if (!$value$plusargs("cases=%s", cases_dir)) begin
      cases_dir = "tests/cases/corr";
    end
    if (!$value$plusargs("random_cases=%d", random_cases)) begin
      random_cases = 3;
    end

    expected_cycles = -1;
    file = $fopen({cases_dir, "/cycles.txt"}, "r");
    if (file == 0) begin
      $display("BENCH FAIL no cycles.txt");
      $finish;
    end
    while ($fscanf(file, "%d %d", lanes, count) == 2) begin
      if (lanes == LANES) begin
        expected_cycles = count;
      end
    end
    $fclose(file);
    $display("LANES %0d: %0d cycles a job expected", LANES, expected_cycles);

    repeat (5) @(posedge clk);
    #0.1;
    rst = 1'b0;
    repeat (3) @(posedge clk);

    // no output is unknown once reset has ended (seen only by a four-state simulator)
    if ($isunknown({job_ready, rd_valid, rd_template, rd_index, rd_addr, res_valid, res_window,
                    res_slot, res_found, res_dx, res_dy, res_edge_x, res_edge_y, evt_peak_edge})) begin
      $display("BENCH FAIL unknown output after reset");
      errors++;
    end

    // every case with a store that keeps up, then some with stalls and random latency
    for (int pass = 0; pass < 2; pass++) begin
      file = $fopen({cases_dir, "/expected.txt"}, "r");
      if (file == 0) begin
        $display("BENCH FAIL no expected.txt");
        $finish;
      end
      job = 0;
      while ($fscanf(file, "%s %d %d %d %d %d %d %d", name, st, st2, found, dx, dy, edge_x, edge_y) == 8) begin
        if (pass == 0 || job < random_cases) begin
          run_case(job, pass == 1);
        end
        job++;
      end
      $fclose(file);
    end

    // a reset in the middle of a job, then a job that must run as from idle
    file = $fopen({cases_dir, "/expected.txt"}, "r");
    void'($fscanf(file, "%s %d %d %d %d %d %d %d", name, st, st2, found, dx, dy, edge_x, edge_y));
    $fclose(file);
    $readmemh({cases_dir, "/", name, ".hex"}, store.memory);
    random_timing = 1'b1;
    job_window = 3'd5;
    tpl_sum[5] = 18'(st);
    tpl_sumsq[5] = 26'(st2);
    job_valid = 1'b1;
    @(posedge clk);
    #0.1;
    job_valid = 1'b0;
    repeat (expected_cycles / 3) @(posedge clk);
    #0.1;
    rst = 1'b1;
    repeat (4) @(posedge clk);
    #0.1;
    rst = 1'b0;
    if (!job_ready || rd_valid || res_valid) begin
      $display("BENCH FAIL array not idle after reset");
      errors++;
    end
    run_case(0, 1'b0);

    if (job == 0 || expected_cycles < 0) begin
      errors++;
    end
    if (errors == 0 && store.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors + store.errors);
    end
    $finish;
  end

endmodule
