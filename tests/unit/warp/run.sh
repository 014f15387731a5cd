#!/bin/sh
# builds the warp unit bench and runs every case; BUILD names the build folder
set -e
ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD:-$ROOT/build/warp/unit}
JOBS=${JOBS:-2}
mkdir -p "$BUILD"

# simulation copy of the macro model, written whole
sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
  "$FLOW_HOME/platforms/asap7/verilog/fakeram_256x64.v" > "$BUILD/fakeram_256x64.v"
grep -q 'mem\[addr_in\] <= wd_in;' "$BUILD/fakeram_256x64.v"

verilator --cc --exe --build -j "$JOBS" --assert -Wno-fatal -Wno-lint -Wno-style \
  -Wno-SPECIFYIGN -Wno-MULTIDRIVEN \
  --top-module mcr_warp -Mdir "$BUILD/obj" -o tb_warp \
  "$ROOT/rtl/mcr_pkg.sv" "$ROOT/rtl/mcr_sram.sv" "$ROOT/rtl/mcr_clock_gate.sv" \
  "$ROOT/tests/models/icg_cell.v" "$BUILD/fakeram_256x64.v" \
  "$ROOT"/rtl/mcr_warp*.sv "$ROOT/tests/unit/warp/tb_warp.cpp" > "$BUILD/build.log" 2>&1 \
  || { tail -30 "$BUILD/build.log"; exit 1; }

status=0
if [ $# -eq 0 ]; then
  set -- "$ROOT"/tests/cases/warp/*.case
fi
for case in "$@"; do
  "$BUILD/obj/tb_warp" "$case" || status=1
done
exit $status
