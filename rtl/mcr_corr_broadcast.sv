module mcr_corr_broadcast #(
  parameter int GROUPS = 6
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic [7:0]             root_pixel,
  input  logic                   root_valid,
  input  logic                   root_drain,
  output logic [GROUPS-1:0][7:0] group_pixel,
  output logic [GROUPS-1:0]      group_valid,
  output logic [GROUPS-1:0]      group_drain
);

  // one register set per group of four lanes, so the root drives only GROUPS loads
  for (genvar g = 0; g < GROUPS; g++) begin : group
    always_ff @(posedge clk) begin
      group_pixel[g] <= root_pixel;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        group_valid[g] <= 1'b0;
        group_drain[g] <= 1'b0;
      end else begin
        group_valid[g] <= root_valid;
        group_drain[g] <= root_drain;
      end
    end
  end

endmodule
