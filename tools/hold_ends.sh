#!/bin/sh
# hold ends of the final layout in both modes at FF and SS, and of the clock tree stage as its repair timed
# them, with its hold buffers and without
# usage: tools/hold_ends.sh [build folder] [output folder], one laypnr session at a time on one thread
set -e
build=${1:-build/mcr}
out=${2:-build/added}
platform=$build/platform/asap7
mkdir -p $out

run() {
  name=$1
  shift
  env MCR_PLATFORM=$platform MCR_OUT=$out/ends_$name.tsv "$@" \
    laypnr -threads 1 -exit tools/hold_ends.tcl > $out/ends_$name.log 2>&1 || { tail -5 $out/ends_$name.log; exit 1; }
  grep -q "^ends written" $out/ends_$name.log || { echo "$name: no ends written"; exit 1; }
}

for mode in shift func; do
  for corner in FF SS; do
    run ${mode}_$corner MCR_ODB=$build/final/mcr.odb MCR_SPEF=$build/checks/mcr.spef \
      MCR_SDC=constraints/mcr_$mode.sdc MCR_CORNER=$corner
  done
done

for corner in FF SS; do
  run tree_func_$corner MCR_ODB=$build/cts/mcr.odb MCR_SPEF=placement MCR_SCAN_EN=free \
    MCR_SDC=constraints/mcr_func.sdc MCR_CORNER=$corner
  run tree_bare_func_$corner MCR_ODB=$build/cts/mcr.odb MCR_SPEF=placement MCR_SCAN_EN=free MCR_HOLD=out \
    MCR_SDC=constraints/mcr_func.sdc MCR_CORNER=$corner
done
echo "hold ends written to $out"
