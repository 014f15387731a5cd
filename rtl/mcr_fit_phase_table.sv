module mcr_fit_phase_table
  import mcr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,

  input  logic                   write_valid,
  input  logic [3:0]             write_index,
  input  logic [ENTRY_WIDTH-1:0] write_entry,

  input  logic [3:0]             pt_index,
  output logic [ENTRY_WIDTH-1:0] pt_entry,
  input  logic [3:0]             reg_index,
  output logic [ENTRY_WIDTH-1:0] reg_entry,
  input  logic [3:0]             update_index,
  output logic [ENTRY_WIDTH-1:0] update_entry
);

  logic [ENTRY_WIDTH-1:0] entries [PHASE_BINS];
  logic [ENTRY_WIDTH-1:0] next_entry;

  // a reset writes zeros through every gate
  assign next_entry = rst ? '0 : write_entry;

  for (genvar e = 0; e < PHASE_BINS; e++) begin : g_entry
    logic enable;
    logic gated_clk;

    assign enable = rst | (write_valid & (write_index == 4'(e)));

    mcr_clock_gate u_gate (
      .clk     (clk),
      .enable  (enable),
      .scan_en (scan_en),
      .gclk    (gated_clk)
    );

    logic [ENTRY_WIDTH-1:0] value;

    always_ff @(posedge gated_clk) begin
      value <= next_entry;
    end

    assign entries[e] = value;
  end

  // read ports
  always_ff @(posedge clk) begin
    pt_entry <= entries[pt_index];
    reg_entry <= entries[reg_index];
  end

  assign update_entry = entries[update_index];

endmodule
