module mcr
  import mcr_pkg::*;
#(
  parameter int LANES = 16
) (
  // clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         pix_clk,
  input  logic         pix_rst_n,
  input  logic         lite_clk,
  input  logic         lite_rst_n,

  // pixel stream
  input  logic [63:0]  s_pix_tdata,
  input  logic [4:0]   s_pix_tuser,
  input  logic         s_pix_tlast,
  input  logic         s_pix_tvalid,

  // register port
  input  logic [11:0]  s_axil_awaddr,
  input  logic [2:0]   s_axil_awprot,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic [2:0]   s_axil_arprot,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  // roadmap read port
  output logic [31:0]  m_axi_araddr,
  output logic [7:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arsize,
  output logic [1:0]   m_axi_arburst,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,

  // overlay stream
  output logic [31:0]  m_ovl_tdata,
  output logic         m_ovl_tlast,
  output logic         m_ovl_tvalid,
  input  logic         m_ovl_tready,

  // tile requests
  input  logic         s_req_valid,
  output logic         s_req_ready,
  input  logic [4:0]   s_req_x,
  input  logic [4:0]   s_req_y,
  input  logic         s_req_first,

  // scan
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // chains are stitched after placement
  assign scan_out = '0;

  // resets
  logic core_rst;
  logic lite_rst;
  logic pix_rst_core;
  logic core_rst_port;
  logic lite_rst_port;
  logic core_rst_async;
  logic pix_rst_async;
  logic pix_rst_core_async;
  logic core_rst_pix_async;

  mcr_reset_sync u_core_reset (
    .clk       (core_clk),
    .arst_n    (core_rst_n),
    .rst       (core_rst),
    .rst_port  (core_rst_port),
    .rst_async (core_rst_async)
  );

  mcr_reset_sync u_pix_reset (
    .clk       (pix_clk),
    .arst_n    (pix_rst_n),
    .rst       (),
    .rst_port  (),
    .rst_async (pix_rst_async)
  );

  mcr_reset_sync u_lite_reset (
    .clk       (lite_clk),
    .arst_n    (lite_rst_n),
    .rst       (lite_rst),
    .rst_port  (lite_rst_port),
    .rst_async ()
  );

  mcr_reset_sync u_pix_reset_core (
    .clk       (core_clk),
    .arst_n    (pix_rst_n),
    .rst       (pix_rst_core),
    .rst_port  (),
    .rst_async (pix_rst_core_async)
  );

  mcr_reset_sync u_core_reset_pix (
    .clk       (pix_clk),
    .arst_n    (core_rst_n),
    .rst       (),
    .rst_port  (),
    .rst_async (core_rst_pix_async)
  );

  // configuration from the register file
  logic                  cfg_enable;
  logic [2:0]            cfg_update_shift;
  logic                  cfg_resp_enable;
  logic                  cfg_blank_untracked;
  logic [10:0]           cfg_width;
  logic [10:0]           cfg_height;
  logic [15:0]           cfg_resp_scale_x;
  logic [15:0]           cfg_resp_scale_y;
  logic [31:0]           cfg_det_threshold;
  logic [31:0]           cfg_roadmap_base;
  logic [31:0]           cfg_roadmap_phase_stride;
  logic [15:0]           cfg_roadmap_row_stride;
  logic [7:0][9:0]       cfg_window_x;
  logic [7:0][9:0]       cfg_window_y;
  logic [7:0]            cfg_window_enable;
  logic [7:0]            cfg_window_diaphragm;
  logic [7:0][7:0]       cfg_window_weight;
  logic [7:0][9:0]       cfg_template_x;
  logic [7:0][9:0]       cfg_template_y;
  logic [7:0]            cmd_capture_template;
  logic [STATUS_BITS-1:0] status_clear;

  // status into the register file
  logic [STATUS_BITS-1:0] status;
  logic [15:0]            untracked_count;
  logic [15:0]            frame_count;
  logic [15:0]            fit_status;
  logic [7:0][19:0]       result;
  logic [3:0]             reg_phase_index;
  logic [ENTRY_WIDTH-1:0] reg_phase_entry;

  // events
  logic evt_untracked;
  logic evt_fallback;
  logic evt_unchanged;
  logic evt_warp_range;
  logic evt_warp_region;
  logic evt_read_error;
  logic evt_fifo_overrun;
  logic evt_peak_edge;
  logic evt_frame_end;
  logic evt_fit_done;
  logic [15:0] fit_status_next;

  // pixel input to pre-filter
  logic        px_valid;
  logic        px_ready;
  logic [63:0] px_data;
  logic        px_sof;
  logic [3:0]  px_phase;
  logic        px_eol;
  logic        px_abort;

  // pre-filter to search store
  logic        frame_start;
  logic [3:0]  frame_phase;
  logic        frame_last_line;
  logic        flt_valid;
  logic [31:0] flt_data;
  logic [7:0]  flt_col;
  logic [9:0]  flt_row;
  logic        flt_sof;
  logic        flt_eof;
  logic        flt_abort;
  logic [10:0] flt_width;
  logic [10:0] flt_height;

  // search store to correlation array
  logic              job_valid;
  logic              job_ready;
  logic [2:0]        job_window;
  logic              job_slot;
  logic              rd_valid;
  logic              rd_ready;
  logic              rd_template;
  logic [2:0]        rd_index;
  logic [9:0]        rd_addr;
  logic              rd_data_valid;
  logic [63:0]       rd_data;
  logic [7:0][17:0]  tpl_sum;
  logic [7:0][25:0]  tpl_sumsq;

  // correlation array to fit unit and store
  logic        res_valid;
  logic [2:0]  res_window;
  logic        res_slot;
  logic        res_found;
  logic [7:0]  res_dx;
  logic [7:0]  res_dy;
  logic        res_edge_x;
  logic        res_edge_y;

  // search store to fit unit
  logic                 fe_valid;
  logic                 fe_slot;
  logic                 fe_tracked;
  logic [7:0]           fe_complete;
  logic [3:0]           fe_phase;
  logic [1:0][7:0][9:0] ctx_window_x;
  logic [1:0][7:0][9:0] ctx_window_y;
  logic [1:0][7:0][9:0] ctx_template_x;
  logic [1:0][7:0][9:0] ctx_template_y;
  logic [1:0][7:0][7:0] ctx_weight;
  logic [1:0][7:0]      ctx_diaphragm;
  logic                 fit_done_valid;
  logic                 fit_done_slot;

  // fit unit to warp engine
  logic                   ovl_hold;
  logic [3:0]             ovl_phase;
  logic                   ovl_untracked;
  logic [3:0]             pt_index;
  logic [ENTRY_WIDTH-1:0] pt_entry;

  mcr_pixel_input u_pixel_input (
    .pix_clk          (pix_clk),
    .scan_en          (scan_en),
    .pix_rst          (pix_rst_async),
    .core_rst_pix     (core_rst_pix_async),
    .core_clk         (core_clk),
    .core_rst         (core_rst_async),
    .pix_rst_core     (pix_rst_core_async),
    .pix_abort        (pix_rst_core),
    .s_pix_tdata      (s_pix_tdata),
    .s_pix_tuser      (s_pix_tuser),
    .s_pix_tlast      (s_pix_tlast),
    .s_pix_tvalid     (s_pix_tvalid),
    .px_valid         (px_valid),
    .px_ready         (px_ready),
    .px_data          (px_data),
    .px_sof           (px_sof),
    .px_phase         (px_phase),
    .px_eol           (px_eol),
    .px_abort         (px_abort),
    .evt_fifo_overrun (evt_fifo_overrun)
  );

  mcr_prefilter u_prefilter (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .cfg_enable      (cfg_enable),
    .cfg_width       (cfg_width),
    .cfg_height      (cfg_height),
    .px_valid        (px_valid),
    .px_ready        (px_ready),
    .px_data         (px_data),
    .px_sof          (px_sof),
    .px_phase        (px_phase),
    .px_eol          (px_eol),
    .px_abort        (px_abort),
    .frame_start     (frame_start),
    .frame_phase     (frame_phase),
    .frame_last_line (frame_last_line),
    .flt_valid       (flt_valid),
    .flt_data        (flt_data),
    .flt_col         (flt_col),
    .flt_row         (flt_row),
    .flt_sof         (flt_sof),
    .flt_eof         (flt_eof),
    .flt_abort       (flt_abort),
    .flt_width       (flt_width),
    .flt_height      (flt_height)
  );

  mcr_search_store u_search_store (
    .clk                  (core_clk),
    .rst                  (core_rst),
    .scan_en              (scan_en),
    .cfg_window_x         (cfg_window_x),
    .cfg_window_y         (cfg_window_y),
    .cfg_window_enable    (cfg_window_enable),
    .cfg_window_diaphragm (cfg_window_diaphragm),
    .cfg_window_weight    (cfg_window_weight),
    .cfg_template_x       (cfg_template_x),
    .cfg_template_y       (cfg_template_y),
    .cmd_capture_template (cmd_capture_template),
    .frame_start          (frame_start),
    .frame_phase          (frame_phase),
    .flt_valid            (flt_valid),
    .flt_data             (flt_data),
    .flt_col              (flt_col),
    .flt_row              (flt_row),
    .flt_sof              (flt_sof),
    .flt_eof              (flt_eof),
    .flt_abort            (flt_abort),
    .flt_width            (flt_width),
    .flt_height           (flt_height),
    .job_valid            (job_valid),
    .job_ready            (job_ready),
    .job_window           (job_window),
    .job_slot             (job_slot),
    .rd_valid             (rd_valid),
    .rd_ready             (rd_ready),
    .rd_template          (rd_template),
    .rd_index             (rd_index),
    .rd_addr              (rd_addr),
    .rd_data_valid        (rd_data_valid),
    .rd_data              (rd_data),
    .tpl_sum              (tpl_sum),
    .tpl_sumsq            (tpl_sumsq),
    .res_valid            (res_valid),
    .res_window           (res_window),
    .res_slot             (res_slot),
    .fe_valid             (fe_valid),
    .fe_slot              (fe_slot),
    .fe_tracked           (fe_tracked),
    .fe_complete          (fe_complete),
    .fe_phase             (fe_phase),
    .ctx_window_x         (ctx_window_x),
    .ctx_window_y         (ctx_window_y),
    .ctx_template_x       (ctx_template_x),
    .ctx_template_y       (ctx_template_y),
    .ctx_weight           (ctx_weight),
    .ctx_diaphragm        (ctx_diaphragm),
    .fit_done_valid       (fit_done_valid),
    .fit_done_slot        (fit_done_slot),
    .evt_untracked        (evt_untracked)
  );

  mcr_corr_array #(
    .LANES (LANES)
  ) u_corr_array (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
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

  mcr_fit u_fit (
    .clk               (core_clk),
    .rst               (core_rst),
    .scan_en           (scan_en),
    .cfg_update_shift  (cfg_update_shift),
    .cfg_resp_enable   (cfg_resp_enable),
    .cfg_resp_scale_x  (cfg_resp_scale_x),
    .cfg_resp_scale_y  (cfg_resp_scale_y),
    .cfg_det_threshold (cfg_det_threshold),
    .frame_last_line   (frame_last_line),
    .res_valid         (res_valid),
    .res_window        (res_window),
    .res_slot          (res_slot),
    .res_found         (res_found),
    .res_dx            (res_dx),
    .res_dy            (res_dy),
    .res_edge_x        (res_edge_x),
    .res_edge_y        (res_edge_y),
    .fe_valid          (fe_valid),
    .fe_slot           (fe_slot),
    .fe_tracked        (fe_tracked),
    .fe_complete       (fe_complete),
    .fe_phase          (fe_phase),
    .ctx_window_x      (ctx_window_x),
    .ctx_window_y      (ctx_window_y),
    .ctx_template_x    (ctx_template_x),
    .ctx_template_y    (ctx_template_y),
    .ctx_weight        (ctx_weight),
    .ctx_diaphragm     (ctx_diaphragm),
    .fit_done_valid    (fit_done_valid),
    .fit_done_slot     (fit_done_slot),
    .ovl_hold          (ovl_hold),
    .ovl_phase         (ovl_phase),
    .ovl_untracked     (ovl_untracked),
    .pt_index          (pt_index),
    .pt_entry          (pt_entry),
    .reg_phase_index   (reg_phase_index),
    .reg_phase_entry   (reg_phase_entry),
    .result            (result),
    .fit_status_next   (fit_status_next),
    .evt_fit_done      (evt_fit_done),
    .evt_fallback      (evt_fallback),
    .evt_unchanged     (evt_unchanged)
  );

  mcr_warp u_warp (
    .clk                      (core_clk),
    .rst                      (core_rst),
    .port_rst                 (core_rst_port),
    .scan_en                  (scan_en),
    .cfg_width                (cfg_width),
    .cfg_height               (cfg_height),
    .cfg_roadmap_base         (cfg_roadmap_base),
    .cfg_roadmap_phase_stride (cfg_roadmap_phase_stride),
    .cfg_roadmap_row_stride   (cfg_roadmap_row_stride),
    .ovl_hold                 (ovl_hold),
    .ovl_phase                (ovl_phase),
    .ovl_untracked            (ovl_untracked),
    .cfg_blank_untracked      (cfg_blank_untracked),
    .pt_index                 (pt_index),
    .pt_entry                 (pt_entry),
    .m_axi_araddr             (m_axi_araddr),
    .m_axi_arlen              (m_axi_arlen),
    .m_axi_arsize             (m_axi_arsize),
    .m_axi_arburst            (m_axi_arburst),
    .m_axi_arvalid            (m_axi_arvalid),
    .m_axi_arready            (m_axi_arready),
    .m_axi_rdata              (m_axi_rdata),
    .m_axi_rresp              (m_axi_rresp),
    .m_axi_rlast              (m_axi_rlast),
    .m_axi_rvalid             (m_axi_rvalid),
    .m_axi_rready             (m_axi_rready),
    .m_ovl_tdata              (m_ovl_tdata),
    .m_ovl_tlast              (m_ovl_tlast),
    .m_ovl_tvalid             (m_ovl_tvalid),
    .m_ovl_tready             (m_ovl_tready),
    .s_req_valid              (s_req_valid),
    .s_req_ready              (s_req_ready),
    .s_req_x                  (s_req_x),
    .s_req_y                  (s_req_y),
    .s_req_first              (s_req_first),
    .evt_warp_range           (evt_warp_range),
    .evt_warp_region          (evt_warp_region),
    .evt_read_error           (evt_read_error)
  );

  mcr_events u_events (
    .clk              (core_clk),
    .rst              (core_rst),
    .status_clear     (status_clear),
    .evt_untracked    (evt_untracked),
    .evt_fallback     (evt_fallback),
    .evt_unchanged    (evt_unchanged),
    .evt_warp_range   (evt_warp_range),
    .evt_warp_region  (evt_warp_region),
    .evt_read_error   (evt_read_error),
    .evt_fifo_overrun (evt_fifo_overrun),
    .evt_peak_edge    (evt_peak_edge),
    .evt_frame_end    (evt_frame_end),
    .evt_fit_done     (evt_fit_done),
    .fit_status_next  (fit_status_next),
    .status           (status),
    .untracked_count  (untracked_count),
    .frame_count      (frame_count),
    .fit_status       (fit_status)
  );

  assign evt_frame_end = fe_valid;

  mcr_regs u_regs (
    .lite_clk                 (lite_clk),
    .lite_rst                 (lite_rst),
    .lite_rst_port            (lite_rst_port),
    .core_clk                 (core_clk),
    .core_rst                 (core_rst),
    .core_rst_n               (core_rst_n),
    .s_axil_awaddr            (s_axil_awaddr),
    .s_axil_awprot            (s_axil_awprot),
    .s_axil_awvalid           (s_axil_awvalid),
    .s_axil_awready           (s_axil_awready),
    .s_axil_wdata             (s_axil_wdata),
    .s_axil_wstrb             (s_axil_wstrb),
    .s_axil_wvalid            (s_axil_wvalid),
    .s_axil_wready            (s_axil_wready),
    .s_axil_bresp             (s_axil_bresp),
    .s_axil_bvalid            (s_axil_bvalid),
    .s_axil_bready            (s_axil_bready),
    .s_axil_araddr            (s_axil_araddr),
    .s_axil_arprot            (s_axil_arprot),
    .s_axil_arvalid           (s_axil_arvalid),
    .s_axil_arready           (s_axil_arready),
    .s_axil_rdata             (s_axil_rdata),
    .s_axil_rresp             (s_axil_rresp),
    .s_axil_rvalid            (s_axil_rvalid),
    .s_axil_rready            (s_axil_rready),
    .cfg_enable               (cfg_enable),
    .cfg_update_shift         (cfg_update_shift),
    .cfg_resp_enable          (cfg_resp_enable),
    .cfg_blank_untracked      (cfg_blank_untracked),
    .cfg_width                (cfg_width),
    .cfg_height               (cfg_height),
    .cfg_resp_scale_x         (cfg_resp_scale_x),
    .cfg_resp_scale_y         (cfg_resp_scale_y),
    .cfg_det_threshold        (cfg_det_threshold),
    .cfg_roadmap_base         (cfg_roadmap_base),
    .cfg_roadmap_phase_stride (cfg_roadmap_phase_stride),
    .cfg_roadmap_row_stride   (cfg_roadmap_row_stride),
    .cfg_window_x             (cfg_window_x),
    .cfg_window_y             (cfg_window_y),
    .cfg_window_enable        (cfg_window_enable),
    .cfg_window_diaphragm     (cfg_window_diaphragm),
    .cfg_window_weight        (cfg_window_weight),
    .cfg_template_x           (cfg_template_x),
    .cfg_template_y           (cfg_template_y),
    .cmd_capture_template     (cmd_capture_template),
    .status_clear             (status_clear),
    .status                   (status),
    .untracked_count          (untracked_count),
    .frame_count              (frame_count),
    .fit_status               (fit_status),
    .result                   (result),
    .reg_phase_index          (reg_phase_index),
    .reg_phase_entry          (reg_phase_entry)
  );

endmodule
