#!/bin/sh
# the floorplan check must fail on the bad case, with each expected finding
set -u
case_dir=tests/cases/floorplan_bad
output=$(python3 scripts/check_floorplan.py --def $case_dir/placed.def --outline $case_dir/outline.json \
  --config $case_dir/config.mk --tech-lef $case_dir/tech.lef --macro-lef $case_dir/macro.lef --reports $case_dir/reports)
status=$?
if [ $status -ne 1 ]; then
  echo "the floorplan check ended with $status on the bad case, not 1"
  exit 1
fi
missing=0
while IFS= read -r line; do
  if ! printf '%s\n' "$output" | grep -qxF "$line"; then
    echo "not reported: $line"
    missing=$((missing + 1))
  fi
done < $case_dir/expected.txt
if [ $missing -ne 0 ]; then
  exit 1
fi
echo "the floorplan check failed on the bad case as expected"
