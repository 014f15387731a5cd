module mcr_corr_array #(
  parameter int LANES = 48
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  // jobs from the search store
  input  logic             job_valid,
  output logic             job_ready,
  input  logic [2:0]       job_window,
  input  logic             job_slot,

  // store read port
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic             rd_template,
  output logic [2:0]       rd_index,
  output logic [9:0]       rd_addr,
  input  logic             rd_data_valid,
  input  logic [63:0]      rd_data,
  input  logic [7:0][17:0] tpl_sum,
  input  logic [7:0][25:0] tpl_sumsq,

  // results
  output logic             res_valid,
  output logic [2:0]       res_window,
  output logic             res_slot,
  output logic             res_found,
  output logic [7:0]       res_dx,
  output logic [7:0]       res_dy,
  output logic             res_edge_x,
  output logic             res_edge_y,
  output logic             evt_peak_edge
);

  // block shape: LANES_X offsets a row by LANES_Y rows
  localparam int LANES_X = (LANES == 32 || LANES == 64) ? 16 : LANES;
  localparam int LANES_Y = LANES / LANES_X;
  localparam int GROUPS  = LANES / 4;

  if (!(LANES == 16 || LANES == 24 || LANES == 32 || LANES == 48 || LANES == 64)) begin : unsupported_lanes
    $error("LANES must be 16, 24, 32, 48 or 64");
  end

  // control
  logic             busy;
  logic             job_start;
  logic [2:0]       window;
  logic [17:0]      template_sum;
  logic [25:0]      template_sumsq;
  logic             fill_start;
  logic             fill_full;
  logic [2:0]       fill_word;
  logic [6:0]       fill_row;
  logic [4:0]       fill_template_row;
  logic             fill_busy;
  logic             feed_valid;
  logic             feed_load;
  logic             feed_capture;
  logic             feed_drain;
  logic [5:0]       drain_column;
  logic [5:0]       drain_row;
  logic             drain_refine;
  logic             peak_done;
  logic [2:0]       refine_word;
  logic [1:0]       refine_index;
  logic [5:0]       refine_row;
  logic             result_start;

  mcr_corr_control #(
    .LANES   (LANES),
    .LANES_X (LANES_X),
    .LANES_Y (LANES_Y)
  ) u_control (
    .clk               (clk),
    .rst               (rst),
    .job_valid         (job_valid),
    .job_ready         (job_ready),
    .job_window        (job_window),
    .job_slot          (job_slot),
    .tpl_sum           (tpl_sum),
    .tpl_sumsq         (tpl_sumsq),
    .busy              (busy),
    .job_start         (job_start),
    .window            (window),
    .slot              (res_slot),
    .template_sum      (template_sum),
    .template_sumsq    (template_sumsq),
    .fill_start        (fill_start),
    .fill_full         (fill_full),
    .fill_word         (fill_word),
    .fill_row          (fill_row),
    .fill_template_row (fill_template_row),
    .fill_busy         (fill_busy),
    .feed_valid        (feed_valid),
    .feed_load         (feed_load),
    .feed_capture      (feed_capture),
    .feed_drain        (feed_drain),
    .drain_column      (drain_column),
    .drain_row         (drain_row),
    .drain_refine      (drain_refine),
    .peak_done         (peak_done),
    .refine_word       (refine_word),
    .refine_index      (refine_index),
    .refine_row        (refine_row),
    .result_start      (result_start),
    .result_valid      (res_valid)
  );

  assign res_window = window;

  // lanes, broadcast and window registers stop while no job runs
  logic gclk;

  mcr_clock_gate u_lane_clock_gate (
    .clk     (clk),
    .enable  (busy | rst),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // window and template feed
  logic [7:0]                           root_pixel;
  logic                                 root_valid;
  logic                                 root_drain;
  logic [LANES_Y-1:0][LANES_X-1:0][7:0] window_pixels;

  mcr_corr_feed #(
    .LANES_X (LANES_X),
    .LANES_Y (LANES_Y)
  ) u_feed (
    .clk               (clk),
    .gclk              (gclk),
    .rst               (rst),
    .window            (window),
    .fill_start        (fill_start),
    .fill_full         (fill_full),
    .fill_word         (fill_word),
    .fill_row          (fill_row),
    .fill_template_row (fill_template_row),
    .fill_busy         (fill_busy),
    .rd_valid          (rd_valid),
    .rd_ready          (rd_ready),
    .rd_template       (rd_template),
    .rd_index          (rd_index),
    .rd_addr           (rd_addr),
    .rd_data_valid     (rd_data_valid),
    .rd_data           (rd_data),
    .feed_valid        (feed_valid),
    .feed_load         (feed_load),
    .feed_drain        (feed_drain),
    .root_pixel        (root_pixel),
    .root_valid        (root_valid),
    .root_drain        (root_drain),
    .window_pixels     (window_pixels)
  );

  // second level of the template broadcast
  logic [GROUPS-1:0][7:0] group_pixel;
  logic [GROUPS-1:0]      group_valid;
  logic [GROUPS-1:0]      group_drain;

  mcr_corr_broadcast #(
    .GROUPS (GROUPS)
  ) u_broadcast (
    .clk         (gclk),
    .rst         (rst),
    .root_pixel  (root_pixel),
    .root_valid  (root_valid),
    .root_drain  (root_drain),
    .group_pixel (group_pixel),
    .group_valid (group_valid),
    .group_drain (group_drain)
  );

  // lanes, chained towards lane 0 for the drain
  logic [LANES:0][25:0] sum_tw;
  logic [LANES:0][17:0] sum_w;
  logic [LANES:0][25:0] sum_ww;

  assign sum_tw[LANES] = '0;
  assign sum_w[LANES]  = '0;
  assign sum_ww[LANES] = '0;

  for (genvar n = 0; n < LANES; n++) begin : lane
    mcr_corr_lane u_lane (
      .clk            (gclk),
      .rst            (rst),
      .template_pixel (group_pixel[n / 4]),
      .window_pixel   (window_pixels[n / LANES_X][n % LANES_X]),
      .pixel_valid    (group_valid[n / 4]),
      .pixel_drain    (group_drain[n / 4]),
      .next_sum_tw    (sum_tw[n + 1]),
      .next_sum_w     (sum_w[n + 1]),
      .next_sum_ww    (sum_ww[n + 1]),
      .sum_tw         (sum_tw[n]),
      .sum_w          (sum_w[n]),
      .sum_ww         (sum_ww[n])
    );
  end

  // lane 0 is taken in the cycles its sums shift, three after the feed
  logic [3:0] drain_delay;
  logic       capture;
  logic       capture_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_delay <= '0;
    end else begin
      drain_delay <= {drain_delay[2:0], feed_capture};
    end
  end

  assign capture       = drain_delay[2];
  assign capture_first = drain_delay[2] & ~drain_delay[3];

  // template sums enter once a job, the cycle after they are taken, so that a
  // flat template is found by the same arithmetic
  logic template_item;

  always_ff @(posedge clk) begin
    if (rst) begin
      template_item <= 1'b0;
    end else begin
      template_item <= job_start;
    end
  end

  logic        score_valid;
  logic        score_first;
  logic [1:0]  score_kind;
  logic        score_eligible;
  logic [22:0] score_key;

  mcr_corr_normalizer u_normalizer (
    .clk          (clk),
    .rst          (rst),
    .template_sum (template_sum),
    .in_valid     (capture | template_item),
    .in_first     (capture_first),
    .in_kind      (template_item ? 2'd0 : drain_refine ? 2'd2 : 2'd1),
    .in_sum_tw    (template_item ? 26'd0 : sum_tw[0]),
    .in_sum_w     (template_item ? template_sum : sum_w[0]),
    .in_sum_ww    (template_item ? template_sumsq : sum_ww[0]),
    .out_valid    (score_valid),
    .out_first    (score_first),
    .out_kind     (score_kind),
    .out_eligible (score_eligible),
    .out_key      (score_key)
  );

  // peak and neighbours
  logic             template_flat;
  logic             best_valid;
  logic [5:0]       best_x;
  logic [5:0]       best_y;
  logic [22:0]      best_key;
  logic [3:0]       neighbour_valid;
  logic [3:0][22:0] neighbour_key;

  mcr_corr_peak #(
    .LANES_X (LANES_X),
    .LANES_Y (LANES_Y)
  ) u_peak (
    .clk             (clk),
    .rst             (rst),
    .job_start       (job_start),
    .in_valid        (score_valid),
    .in_first        (score_first),
    .in_kind         (score_kind),
    .in_eligible     (score_eligible),
    .in_key          (score_key),
    .drain_column    (drain_column),
    .drain_row       (drain_row),
    .peak_done       (peak_done),
    .template_flat   (template_flat),
    .best_valid      (best_valid),
    .best_x          (best_x),
    .best_y          (best_y),
    .best_key        (best_key),
    .neighbour_valid (neighbour_valid),
    .neighbour_key   (neighbour_key)
  );

  mcr_corr_refinement #(
    .LANES_X (LANES_X),
    .LANES_Y (LANES_Y)
  ) u_refinement (
    .clk             (clk),
    .rst             (rst),
    .template_flat   (template_flat),
    .best_valid      (best_valid),
    .best_x          (best_x),
    .best_y          (best_y),
    .best_key        (best_key),
    .neighbour_valid (neighbour_valid),
    .neighbour_key   (neighbour_key),
    .refine_index    (refine_index),
    .refine_word     (refine_word),
    .refine_row      (refine_row),
    .result_start    (result_start),
    .result_valid    (res_valid),
    .result_found    (res_found),
    .result_dx       (res_dx),
    .result_dy       (res_dy),
    .result_edge_x   (res_edge_x),
    .result_edge_y   (res_edge_y)
  );

  assign evt_peak_edge = res_valid & (res_edge_x | res_edge_y);

endmodule
