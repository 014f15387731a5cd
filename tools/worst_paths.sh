#!/usr/bin/env bash
# tools/worst_paths.sh [BUILD] [OUT]: worst paths of the final layout, one laypnr session at a time on one thread
set -eu
root="$(cd "$(dirname "$0")/.." && pwd)"
cd "$root"
build=$(realpath "${1:-build/mcr}")
out=$(realpath -m "${2:-build/worst_paths}")

export MCR_PLATFORM=$build/platform/asap7
export MCR_ODB=$build/final/mcr.odb
export MCR_SPEF=$build/checks/mcr.spef
for input in "$MCR_ODB" "$MCR_SPEF" "$MCR_PLATFORM/lib/NLDM/fakeram_256x64.lib"; do
  if [ ! -f "$input" ]; then
    echo "worst_paths: missing $input" >&2
    exit 1
  fi
done

# setup at SS and hold at FF in both modes, the crossings in func at both corners
for session in func:slow func:fast shift:fast; do
  export MCR_MODE=${session%:*}
  export MCR_CORNER=${session#*:}
  export MCR_OUT=$out/${MCR_MODE}_$MCR_CORNER
  mkdir -p "$MCR_OUT"
  if ! laypnr -threads 1 -no_splash -exit tools/worst_paths.tcl > "$MCR_OUT/session.log" 2>&1; then
    tail -20 "$MCR_OUT/session.log"
    echo "worst_paths: $session failed" >&2
    exit 1
  fi
  grep -h "worst slack" "$MCR_OUT/session.log" | sed "s/^/$session /"
done
