#!/bin/sh
# the chain trace and the shift simulation must both fail on a netlist with one chain cut, for that chain alone
# usage: scripts/scan_shift_case.sh NETLIST ORDER WORK
set -u
netlist=$1
order=$2
work=$3
chain=5
mkdir -p "$work"
python3 tests/cases/scan/break_chain.py --netlist "$netlist" --order "$order" --chain $chain \
  --output "$work/cut.v" || exit 1

# chain trace
output=$(python3 scripts/check_scan_chains.py --netlist "$work/cut.v")
status=$?
printf '%s\n' "$output" | grep -v '^chain'
if [ $status -ne 1 ] || ! printf '%s\n' "$output" | grep -q "^fault: chain $chain: broken"; then
  echo "the chain trace did not find chain $chain broken (exit $status)"
  exit 1
fi

# shift simulation
output=$(python3 scripts/scan_shift_sim.py --netlist "$work/cut.v" --order "$order" --work "$work/sim")
status=$?
printf '%s\n' "$output"
if [ $status -ne 1 ]; then
  echo "the shift simulation ended with $status on the cut netlist, not 1"
  exit 1
fi
failed=$(printf '%s\n' "$output" | grep -c ' FAIL$')
if [ "$failed" -ne 1 ] || ! printf '%s\n' "$output" | grep -q "^chain  *$chain .* FAIL$"; then
  echo "the shift simulation did not fail on chain $chain alone"
  exit 1
fi
echo "both checks failed on the cut chain as expected"
