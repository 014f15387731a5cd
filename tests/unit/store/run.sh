#!/bin/sh
# usage: tests/unit/store/run.sh [CASE ...]
set -eu

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${STORE_BUILD:-$root/build/store/unit}
mkdir -p "$build"

# corrected memory model: the kit's model ORs writes into old data
sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
  "$FLOW_HOME/platforms/asap7/verilog/fakeram_256x64.v" > "$build/fakeram_256x64.v"
grep -q 'mem\[addr_in\] <= wd_in;' "$build/fakeram_256x64.v"

# cases named handover* come from the bench's own generator
cases=""
handover=""
for name in "$@"; do
  case "$name" in
    handover*) handover="$handover $name" ;;
    *) cases="$cases $name" ;;
  esac
done
: > "$build/cases.txt"
if [ $# -eq 0 ] || [ -n "$cases" ]; then
  python3 "$root/tests/cases/store/generate.py" "$build/cases" $cases >> "$build/cases.txt"
fi
if [ $# -eq 0 ] || [ -n "$handover" ]; then
  python3 "$root/tests/unit/store/handover.py" "$build/cases" $handover >> "$build/cases.txt"
fi

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_search_store -Mdir "$build/obj" -o tb_search_store \
  "$build/fakeram_256x64.v" \
  "$root/rtl/mcr_sram.sv" \
  "$root/rtl/mcr_clock_gate.sv" \
  "$root/tests/models/icg_cell.v" \
  "$root/rtl/mcr_store_bank.sv" \
  "$root/rtl/mcr_store_memory.sv" \
  "$root/rtl/mcr_store_jobs.sv" \
  "$root/rtl/mcr_store_capture.sv" \
  "$root/rtl/mcr_search_store.sv" \
  "$root/tests/unit/store/tb_search_store.sv" > "$build/build.log" 2>&1 || {
  tail -30 "$build/build.log"
  exit 1
}

test -s "$build/cases.txt"

failed=0
for name in $(cat "$build/cases.txt"); do
  log="$build/$name.log"
  if "$build/obj/tb_search_store" +case="$build/cases/$name" ${STORE_PLUSARGS:-} > "$log" 2>&1 &&
     grep -q '^BENCH PASS' "$log" && ! grep -q -E '^BENCH FAIL|^FAIL|Assertion failed' "$log"; then
    echo "PASS $name"
  else
    echo "FAIL $name"
    grep -m 10 -E 'FAIL|Assertion|Error' "$log" || tail -5 "$log"
    failed=1
  fi
done
exit $failed
