#!/usr/bin/env bash
# builds the pre-filter unit bench and runs every case; exits 1 on any failure
set -euo pipefail

root="$(cd "$(dirname "$0")/../../.." && pwd)"
build="${BUILD_DIR:-$root/build/prefilter/unit}"
mkdir -p "$build"

# behavioural macro model: writes replace the word, unlike the kit's model
cat > "$build/fakeram_256x64.v" <<'MODEL'
module fakeram_256x64 (
  output reg [63:0] rd_out,
  input  [7:0]      addr_in,
  input             we_in,
  input  [63:0]     wd_in,
  input             clk,
  input             ce_in
);
  reg [63:0] mem [0:255];
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= 64'hxxxxxxxxxxxxxxxx;
    end
  end
endmodule
MODEL

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
  --top-module tb_prefilter -Mdir "$build/obj" -o tb_prefilter \
  "$root/rtl/mcr_sync.sv" "$root/rtl/mcr_reset_sync.sv" "$root/rtl/mcr_sram.sv" \
  "$root/rtl/mcr_clock_gate.sv" "$root/tests/models/icg_cell.v" \
  "$root/rtl/mcr_async_fifo.sv" "$root/rtl/mcr_pixel_input.sv" \
  "$root/rtl/mcr_prefilter_fir.sv" "$root/rtl/mcr_prefilter_taps.sv" \
  "$root/rtl/mcr_prefilter_horizontal.sv" "$root/rtl/mcr_prefilter.sv" \
  "$build/fakeram_256x64.v" "$root/tests/unit/prefilter/tb_prefilter.sv" > "$build/build.log" 2>&1 \
  || { tail -30 "$build/build.log"; exit 1; }

status=0
cd "$root/tests/cases/prefilter"
# every case from a random start state, three seeds each
for name in back_to_back narrowing resets reset_phases overrun; do
  for seed in 1 2 3; do
    "$build/obj/tb_prefilter" +case="$name" +verilator+rand+reset+2 +verilator+seed+$seed > "$build/$name.$seed.log" 2>&1 || true
    grep -E "^(ERROR|PASS|FAIL|$name:)" "$build/$name.$seed.log" | head -12
    grep -q "^PASS $name" "$build/$name.$seed.log" || status=1
  done
done
exit $status
