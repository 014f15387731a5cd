#!/usr/bin/env bash
# every own check must fail on its bad input, with the expected verdict
set -u

root="$(cd "$(dirname "$0")/../.." && pwd)"
cases="$root/tests/cases/checks"
work="${WORK:-/tmp/check_selftest}"
kit="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7"
mkdir -p "$work"
cd "$root"

failures=0

expect_failure() {
  local name=$1
  local verdict=$2
  shift 2
  local output
  output=$("$@" 2>&1)
  local status=$?
  local first
  first=$(printf '%s\n' "$output" | head -n 1)
  if [ $status -ne 0 ] && printf '%s\n' "$first" | grep -q -- "$verdict"; then
    echo "$name: fails on its bad input as expected: $first"
  else
    echo "$name: SELFTEST FAIL, status $status: $first"
    failures=$((failures + 1))
  fi
}

# bad inputs made at run time
python3 "$cases/make_layers_bad_gds.py" "$work/layers_bad.gds"
python3 "$cases/make_grid_bad.py" "$work/grid_bad.def"
PLATFORM="$kit" OUTPUT="$work/port_skew_bad.def" openroad -exit "$cases/make_port_skew_bad.tcl" > "$work/make_port_skew_bad.log" 2>&1 \
  || echo "port_skew_bad.def not made, see $work/make_port_skew_bad.log"

expect_failure layers "^layers: FAIL ([1-9][0-9]* shapes or references on M8" \
  python3 scripts/check_layers.py --gds "$work/layers_bad.gds" --def "$cases/layers_bad.def" \
  --tech-lef "$kit/lef/asap7_tech_1x_201209.lef"

expect_failure grid_tracks "^grid_tracks: FAIL (over the limit on M6, M7" \
  python3 scripts/check_grid_tracks.py --def "$work/grid_bad.def" --tech-lef "$kit/lef/asap7_tech_1x_201209.lef"

expect_failure slvt "^slvt: FAIL (SLVT 50.00% of 6 instances" \
  python3 scripts/check_slvt.py --netlist "$cases/slvt_bad.v"

expect_failure port_skew "^port_skew: FAIL (worst port register [3-9][0-9]\.[0-9] ps" \
  python3 scripts/check_port_skew.py --layout "$work/port_skew_bad.def" \
  --lef "$kit/lef/asap7_tech_1x_201209.lef" --lef "$kit/lef/asap7sc7p5t_28_L_1x_220121a.lef" \
  --sdc "$cases/port_skew_bad.sdc" --rc-script "$kit/setRC.tcl" --work "$work/port_skew" \
  --corner slow estimate "$kit/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz" \
  "$kit/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib" \
  --corner fast estimate "$kit/lib/NLDM/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz" \
  "$kit/lib/NLDM/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib"

expect_failure reset_fourstate "^reset_fourstate: FAIL (1 of 10 control outputs unknown" \
  python3 scripts/check_reset_fourstate.py "$cases/fourstate_bad_mcr.sv" --work "$work/fourstate"

expect_failure reset_reach "^reset reach: FAIL (core_rst_n: 1 synchronizer flops, 2 sequential cells reached, 1 not cleared" \
  python3 scripts/check_reset_reach.py --netlist "$cases/reset_reach_bad.v" \
  --liberty "$kit/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_*.lib*" --reset core_rst_n

expect_failure slack_negative "^FAIL place_setup: worst slack -12.5 and no row" \
  python3 scripts/check_slack.py "$cases/slack_negative.rpt" --key place_setup --pending /dev/null

expect_failure slack_unparsed "^FAIL place_setup: unparsed line" \
  python3 scripts/check_slack.py "$cases/slack_unparsed.rpt" --key place_setup --pending /dev/null

expect_failure route_timing "^route: FAIL (route_setup_slow -12.0 ps; route_hold_fast -1.5 ps" \
  python3 scripts/check_route.py --timing "$cases/route_timing_bad.rpt" --drc /dev/null --pending /dev/null

# an ECO's report, rows of both modes at every corner, with one shift setup made negative
expect_failure route_timing_modes "^route: FAIL (route_setup_shift_fast -3.0 ps" \
  python3 scripts/check_route.py --timing "$cases/route_timing_modes_bad.rpt" --drc /dev/null --pending /dev/null

expect_failure route_drc "^route: FAIL (route_drc 1 markers" \
  python3 scripts/check_route.py --timing "$cases/route_timing_bad.rpt" --drc "$cases/route_drc_bad.rpt" --pending tests/cases/checks/route_pending_timing

expect_failure pin_order_no_pins "^pin_order: FAIL (.*no pins in the PINS section" \
  python3 scripts/pin_order.py --def "$cases/pin_order_no_pins.def" --tech-lef "$kit/lef/asap7_tech_1x_201209.lef" \
  --output "$work/pin_order_no_pins.txt"

expect_failure pin_order_unplaced "^pin_order: FAIL (pin data_out is not placed" \
  python3 scripts/pin_order.py --def "$cases/pin_order_unplaced.def" --tech-lef "$kit/lef/asap7_tech_1x_201209.lef" \
  --output "$work/pin_order_unplaced.txt"

expect_failure pin_order_no_shape "^pin_order: FAIL (pin data_out has no shape" \
  python3 scripts/pin_order.py --def "$cases/pin_order_no_shape.def" --tech-lef "$kit/lef/asap7_tech_1x_201209.lef" \
  --output "$work/pin_order_no_shape.txt"

expect_failure pin_order_off_edge "^pin_order: FAIL (pin data_out lies on no edge of the die" \
  python3 scripts/pin_order.py --def "$cases/pin_order_off_edge.def" --tech-lef "$kit/lef/asap7_tech_1x_201209.lef" \
  --output "$work/pin_order_off_edge.txt"

# the final netlist with one inverter of the register file's read path made a buffer
build="${BUILD:-build/mcr}"
rtl_files=(rtl/mcr_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/mcr_pkg.sv$' | LC_ALL=C sort))
python3 "$cases/make_equiv_bad.py" "$build/final/mcr.v" "$work/equiv_bad.v" > "$work/make_equiv_bad.log" 2>&1 \
  || echo "equiv_bad.v not made, see $work/make_equiv_bad.log"

expect_failure equivalence "^equiv: FAIL (not equal to the RTL, difference at s_axil_rdata\[0\]" \
  tools/equiv.sh --stages "$build/equiv/stages" "$work/equiv_bad.v" "$work/equiv" "$build/platform/asap7" \
  "${THREADS:-4}" "${rtl_files[@]}"

# port delays of a clock with a source latency, which the written SDC counts a second time
expect_failure port_sdc "^port_sdc: FAIL (port_sdc_bad fast: max_worst .* difference -50.000 FAIL" \
  tools/port_sdc.sh "$build/platform/asap7" "$build/final/mcr.odb" "$build/checks/mcr.spef" fast "$cases" \
  "$work/port_sdc" "${THREADS:-4}" port_sdc_bad

if [ $failures -ne 0 ]; then
  echo "$failures checks passed a bad input or failed for another reason"
  exit 1
fi
echo "every check failed on its bad input"
