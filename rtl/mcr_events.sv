module mcr_events
  import mcr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic [STATUS_BITS-1:0] status_clear,
  input  logic                   evt_untracked,
  input  logic                   evt_fallback,
  input  logic                   evt_unchanged,
  input  logic                   evt_warp_range,
  input  logic                   evt_warp_region,
  input  logic                   evt_read_error,
  input  logic                   evt_fifo_overrun,
  input  logic                   evt_peak_edge,
  input  logic                   evt_frame_end,
  input  logic                   evt_fit_done,
  input  logic [15:0]            fit_status_next,
  output logic [STATUS_BITS-1:0] status,
  output logic [15:0]            untracked_count,
  output logic [15:0]            frame_count,
  output logic [15:0]            fit_status
);

  logic [STATUS_BITS-1:0] event_set;

  assign event_set[STATUS_UNTRACKED]    = evt_untracked;
  assign event_set[STATUS_FALLBACK]     = evt_fallback;
  assign event_set[STATUS_UNCHANGED]    = evt_unchanged;
  assign event_set[STATUS_WARP_RANGE]   = evt_warp_range;
  assign event_set[STATUS_WARP_REGION]  = evt_warp_region;
  assign event_set[STATUS_READ_ERROR]   = evt_read_error;
  assign event_set[STATUS_FIFO_OVERRUN] = evt_fifo_overrun;
  assign event_set[STATUS_PEAK_EDGE]    = evt_peak_edge;

  // sticky status, an event wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      status <= '0;
    end else begin
      status <= (status & ~status_clear) | event_set;
    end
  end

  // counters
  always_ff @(posedge clk) begin
    if (rst) begin
      untracked_count <= '0;
      frame_count     <= '0;
    end else begin
      if (evt_untracked && untracked_count != 16'hFFFF) begin
        untracked_count <= untracked_count + 16'd1;
      end
      if (evt_frame_end) begin
        frame_count <= frame_count + 16'd1;
      end
    end
  end

  // last fit
  always_ff @(posedge clk) begin
    if (rst) begin
      fit_status <= '0;
    end else if (evt_fit_done) begin
      fit_status <= fit_status_next;
    end
  end

endmodule
