#!/usr/bin/env bash
# tools/equiv.sh [--stages DIR] [--synth-netlist FILE] NETLIST OUT_FOLDER PLATFORM_DIR THREADS RTL_FILES..
set -u

stages=""
synth_netlist=""
while [ $# -gt 0 ]; do
  case $1 in
    --stages) stages=$2; shift 2 ;;
    --synth-netlist) synth_netlist=$2; shift 2 ;;
    *) break ;;
  esac
done
if [ $# -lt 5 ]; then
  echo "usage: tools/equiv.sh [--stages DIR] [--synth-netlist FILE] NETLIST OUT_FOLDER PLATFORM_DIR THREADS RTL_FILES.." >&2
  exit 2
fi
netlist=$1
out=$2
platform=$3
threads=$4
shift 4
rtl=("$@")
root="$(cd "$(dirname "$0")/.." && pwd)"
budget=${EQUIV_BUDGET_S:-900}
cd "$root"

notes=()
finish() {
  local verdict=$1
  {
    echo "equiv: $verdict"
    for note in "${notes[@]}"; do
      echo "  $note"
    done
  } | tee "$work/equiv.rpt"
  case $verdict in
    PASS*) exit 0 ;;
    *) exit 1 ;;
  esac
}

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$out"
work="$(realpath "$out")"
rm -rf "$work/inputs" "$work/report.json" "$work/equiv.log" "$work/equiv.rpt"
mkdir -p "$work/inputs"
notes+=("netlist $netlist")
for file in "$netlist" "$platform/lib/NLDM/fakeram_256x64.lib" "${rtl[@]}"; do
  if [ ! -f "$file" ]; then
    finish "FAIL (could not run: $file is missing)"
  fi
done
platform="$(realpath "$platform")"

# libraries at SS of every threshold voltage, the SRAM last
libraries=()
for vt in LVT RVT SLVT; do
  for group in SEQ INVBUF SIMPLE AO OA; do
    libraries+=("$platform"/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*)
  done
done
libraries+=("$platform/lib/NLDM/fakeram_256x64.lib")

# inner stages of the flow's synthesis, which guide the proof
# Without them the final netlist of this block had no answer after 15 minutes.
if [ -z "$stages" ]; then
  stages="$work/stages"
  rm -rf "$stages"
fi
if [ ! -f "$stages/hints.lec" ]; then
  mkdir -p "$work/synth"
  gatesyn tools/equiv_stages.tcl "$stages" "$platform" constraints/mcr_func.sdc "$work/synth" "$threads" "${rtl[@]}" \
    > "$work/synth/synth.log" 2>&1 || finish "FAIL (could not run: synthesis for the stages failed, see $work/synth/synth.log)"
  if [ -n "$synth_netlist" ]; then
    if cmp -s "$work/synth/mcr.v" "$synth_netlist"; then
      notes+=("stages from a synthesis whose netlist equals $synth_netlist")
    else
      notes+=("stages from a synthesis whose netlist differs from $synth_netlist")
    fi
  fi
fi
stages="$(realpath "$stages")"

# reference and netlist without scan_out, which the RTL ties low
library_options=()
for library in "${libraries[@]}"; do
  library_options+=(--lib "$library")
done
gatesyn ref --top mcr "${library_options[@]}" --remove-port scan_out --threads "$threads" \
  -o "$work/inputs/ref.v" --findings "$work/inputs/ref.findings" "${rtl[@]}" > "$work/ref.log" 2>&1 \
  || finish "FAIL (could not run: no reference, see $work/ref.log)"
python3 tools/equiv_ports.py "$netlist" "$work/inputs/netlist.v" --remove-port scan_out > "$work/ports.log" 2>&1 \
  || finish "FAIL (could not run: $(tail -1 "$work/ports.log"))"

# job
liberty=$(printf "'%s', " "${libraries[@]}")
sed -e "s#@LIBERTY@#${liberty%, }#" -e "s#@STAGES@#$stages#" -e "s#@THREADS@#$threads#" -e "s#@BUDGET@#$budget#" \
  tools/equiv_job.yaml > "$work/job.yaml"

# proof, with a time-out of its own in case the budget is not kept
start=$SECONDS
(cd "$work" && timeout --kill-after=30 $((budget + 120)) eqcheck --config job.yaml > eqcheck.out 2>&1)
status=$?
wall=$((SECONDS - start))

summary=$(python3 - "$work/report.json" 2> "$work/summary.log" <<'PYTHON'
import json
import sys
try:
    report = json.load(open(sys.argv[1]))
except (OSError, ValueError):
    sys.exit(0)
resources = report.get("resources") or {}
comparison = report.get("comparison") or {}
print(f"verdict {report.get('verdict')}")
if resources.get("peak_rss_mb"):
    print(f"memory {resources['peak_rss_mb'] / 1024:.1f} GB")
print(f"compared {comparison.get('compare_points_compared')} points")
if report.get("claim"):
    print(f"claim {report['claim']}")
if report.get("why"):
    print(f"why {report['why']}")
for difference in (comparison.get("differences") or [])[:4]:
    print(f"difference at {difference.get('golden')} in frame {difference.get('frames')}")
PYTHON
)
notes+=("time ${wall} s of ${budget} s budget, $threads threads")
while IFS= read -r line; do
  [ -n "$line" ] && notes+=("$line")
done <<< "$summary"
notes+=("log $work/equiv.log, output $work/eqcheck.out")

case $status in
  0)
    if grep -qx "verdict EQUIVALENT" <<< "$summary"; then
      finish "PASS (the netlist equals the RTL)"
    fi
    finish "FAIL (exit 0 without a verdict of equal in $work/report.json)" ;;
  1) finish "FAIL (not equal to the RTL, $(grep -m 1 -o 'difference at [^ ]*' <<< "$summary"))" ;;
  2) finish "FAIL (no answer within the budget)" ;;
  124|137) finish "FAIL (time-out after $wall s)" ;;
  *) finish "FAIL (could not run, exit $status: $(tail -1 "$work/eqcheck.out"))" ;;
esac
