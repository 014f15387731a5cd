#!/usr/bin/env bash
# tools/port_sdc.sh PLATFORM_DIR ODB SPEF CORNER SDC_DIR OUT_FOLDER THREADS MODES..
set -u

if [ $# -lt 8 ]; then
  echo "usage: tools/port_sdc.sh PLATFORM_DIR ODB SPEF CORNER SDC_DIR OUT_FOLDER THREADS MODES.." >&2
  exit 2
fi
platform=$1
odb=$2
spef=$3
corner=$4
sdc_dir=$5
out=$6
threads=$7
shift 7
root="$(cd "$(dirname "$0")/.." && pwd)"
mkdir -p "$out"
log="$out/port_sdc_$corner.log"

if MCR_PLATFORM="$platform" MCR_ODB="$odb" MCR_SPEF="$spef" MCR_CORNER="$corner" MCR_SDC_DIR="$sdc_dir" \
    MCR_MODES="$*" MCR_OUT="$out" ${LAYPNR:-laypnr} -threads "$threads" -exit "$root/tools/write_port_sdc.tcl" \
    > "$log" 2>&1; then
  echo "port_sdc: PASS ($corner: $* written and timed as their sources)"
  grep -h "_worst" "$log"
  exit 0
fi

# a written SDC that fails its comparison is not left behind
for mode in "$@"; do
  rm -f "$out/mcr_${mode}_$corner.sdc"
done
reason=$(grep -m 1 -h " FAIL" "$log" || tail -n 1 "$log")
echo "port_sdc: FAIL ($reason)"
tail -n 20 "$log"
exit 1
