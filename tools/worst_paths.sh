#!/usr/bin/env bash
# tools/worst_paths.sh [BUILD] [OUT] [SIGNOFF]: worst paths of the final layout and a placement trial, one
# laypnr session at a time on one thread; with the folder of a sign-off run, its worst endpoints are also
# reported in full
set -eu
root="$(cd "$(dirname "$0")/.." && pwd)"
cd "$root"
build=$(realpath "${1:-build/mcr}")
out=$(realpath -m "${2:-build/worst_paths}")
signoff=${3:-}

# an ECO's build folder has no platform of its own: WORST_PATHS_PLATFORM names the base's
export MCR_PLATFORM=$(realpath "${WORST_PATHS_PLATFORM:-$build/platform/asap7}")
export MCR_ODB=$build/final/mcr.odb
# WORST_PATHS_SPEF can name another extraction of the same layout, such as the one of a sign-off run
export MCR_SPEF=${WORST_PATHS_SPEF:-$build/checks/mcr.spef}
for input in "$MCR_ODB" "$MCR_SPEF" "$MCR_PLATFORM/lib/NLDM/fakeram_256x64.lib"; do
  if [ ! -f "$input" ]; then
    echo "worst_paths: missing $input" >&2
    exit 1
  fi
done

# distinct endpoints of a sign-off run, worst first: mode, corner, max or min, count
signoff_ends() {
  awk -F'\t' -v side="$3" '$1 == "slack" && $2 == side { print $5 "\t" $6 }' "$signoff/timing/$1/$2/sta.tsv" \
    | sort -g | awk -F'\t' -v side="$3" '!seen[$2]++ { print side "\t" $2 }' | head -n "$4"
}

# setup at SS and hold at FF in both modes, the crossings in func at every corner
for session in func:slow func:typical func:fast shift:fast; do
  export MCR_MODE=${session%:*}
  export MCR_CORNER=${session#*:}
  export MCR_OUT=$out/${MCR_MODE}_$MCR_CORNER
  mkdir -p "$MCR_OUT"
  export MCR_ENDPOINTS=$MCR_OUT/endpoints.txt
  rm -f "$MCR_ENDPOINTS"
  if [ -n "$signoff" ]; then
    signoff_corner=$(case $MCR_CORNER in slow) echo SS ;; typical) echo TT ;; fast) echo FF ;; esac)
    if [ "$session" = func:slow ]; then
      signoff_ends func SS max 10 > "$MCR_ENDPOINTS"
    else
      signoff_ends "$MCR_MODE" "$signoff_corner" min 5 > "$MCR_ENDPOINTS"
    fi
  fi
  if ! laypnr -threads 1 -no_splash -exit tools/worst_paths.tcl > "$MCR_OUT/session.log" 2>&1; then
    tail -20 "$MCR_OUT/session.log"
    echo "worst_paths: $session failed" >&2
    exit 1
  fi
  grep -h "worst slack" "$MCR_OUT/session.log" | sed "s/^/$session /"
done

# placement trial for the worst setup path, on the project's extraction only
if [ -z "${WORST_PATHS_SPEF:-}" ]; then
  export MCR_OUT=$out/trial
  mkdir -p "$MCR_OUT"
  if ! laypnr -threads 1 -no_splash -exit tools/trial_interp_region.tcl > "$MCR_OUT/session.log" 2>&1; then
    tail -20 "$MCR_OUT/session.log"
    echo "worst_paths: trial failed" >&2
    exit 1
  fi
  grep -hE "^(before|after):" "$MCR_OUT/session.log" | sed "s/^/trial /"
fi
