#!/usr/bin/env bash
# every unit bench in turn; exits 1 if any fails
# UNIT_BUILD, when set, gives each bench a build folder of its own below it.
set -u
root="$(cd "$(dirname "$0")/../.." && pwd)"
status=0
for script in corr/run fit/run.sh prefilter/run.sh regs/run store/run.sh warp/run.sh; do
  echo "== tests/unit/$script"
  if [ -n "${UNIT_BUILD:-}" ]; then
    unit="$UNIT_BUILD/${script%%/*}"
    export BUILD_DIR="$unit" BUILD="$unit" FIT_BUILD="$unit" STORE_BUILD="$unit"
  fi
  if ! bash "$root/tests/unit/$script"; then
    echo "FAIL tests/unit/$script"
    status=1
  fi
done
exit $status
