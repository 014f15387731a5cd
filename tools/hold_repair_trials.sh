#!/bin/sh
# the hold repairs of the clock tree and global route stages run again on each stage's database without the
# hold buffers that the stage added, as the flow runs them and with settings that keep less in hand or free
# the delay cells; nothing is written back
# usage: tools/hold_repair_trials.sh [build folder] [output folder], one laypnr session at a time on one thread
set -e
build=${1:-build/mcr}
out=${2:-build/added}
mkdir -p $out
flow_dont_use='*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* ICG*'

# the global route stage's own hold buffers are those numbered above the clock tree stage's last
tree_last=$(grep -o '^ *- hold[0-9]* ' $build/cts/mcr.def | tr -dc '0-9\n' | sort -n | tail -1)

trial() {
  name=$1
  stage=$2
  delay_cells=$3
  args=$4
  case $stage in
    cts) wires=placement; from=0 ;;
    grt) wires=global; from=$tree_last ;;
  esac
  MCR_ROOT=$(pwd) MCR_PLATFORM=$build/platform/asap7 MCR_ODB=$build/$stage/mcr.odb MCR_SDC=constraints/mcr_func.sdc \
    MCR_DONT_USE="$flow_dont_use" MCR_DELAY_CELLS=$delay_cells MCR_HOLD_ARGS="$args" MCR_WIRES=$wires \
    MCR_HOLD_FROM=$from \
    laypnr -threads 1 -exit tools/hold_repair_trial.tcl > $out/trial_$name.log 2>&1 || { tail -5 $out/trial_$name.log; exit 1; }
  echo "$name: $(grep '^TRIAL hold buffers after' $out/trial_$name.log)"
}

trial tree_flow cts 0 "-hold_margin 3"
trial tree_missed_only cts 0 "-hold_margin 3 -hold_missed_only"
trial tree_margin_0 cts 0 "-hold_margin 0 -hold_missed_only"
trial tree_delay_cells cts 1 "-hold_margin 3"
trial tree_delay_cells_margin_0 cts 1 "-hold_margin 0 -hold_missed_only"
trial route_flow grt 0 "-hold_margin 3"
trial route_missed_only grt 0 "-hold_margin 3 -hold_missed_only"
trial route_margin_0 grt 0 "-hold_margin 0 -hold_missed_only"
