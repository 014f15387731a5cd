#!/bin/bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${FIT_BUILD:-$root/build/fit/bench}
mkdir -p "$build"

# behavioural model of the kit's clock gate, outside the repository
cat > "$build/icg_model.v" <<'MODEL'
module ICGx1_ASAP7_75t_L (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg open;
  always @(CLK or ENA or SE) if (!CLK) open = ENA | SE;
  assign GCLK = CLK & open;
endmodule
MODEL

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module mcr_fit_tb -Mdir "$build/obj" -o mcr_fit_tb \
  "$root/rtl/mcr_pkg.sv" "$build/icg_model.v" "$root/rtl/mcr_clock_gate.sv" \
  "$root/rtl/mcr_fit_multiplier.sv" "$root/rtl/mcr_fit_divider.sv" "$root/rtl/mcr_fit_solver.sv" \
  "$root/rtl/mcr_fit_phase_table.sv" "$root/rtl/mcr_fit.sv" "$root/tests/unit/fit/mcr_fit_tb.sv" \
  > "$build/verilate.log" 2>&1 || { cat "$build/verilate.log"; exit 1; }

status=0
files=("$root"/tests/cases/fit/*.txt)
[ ${#files[@]} -gt 0 ] || { echo "no case files"; exit 1; }
for cases in "${files[@]}"; do
  seed=$((RANDOM + 1))
  log="$build/$(basename "$cases" .txt).log"
  if ! "$build/obj/mcr_fit_tb" +cases="$cases" +verilator+seed+$seed > "$log" 2>&1; then
    status=1
  fi
  if [ "$(tail -n 1 "$log")" != "BENCH PASS" ] && ! grep -q "^BENCH PASS" "$log"; then
    status=1
  fi
  grep -E "passed|FAIL" "$log" | head -20
done
exit $status
