#!/bin/sh
# four-state simulation for scripts/check_reset_fourstate.py: fourstate.sh WORK FILE_LIST TOP SECONDS THREADS
# registers start unknown (poppy's default), and the run's status is poppy's
set -u
work=$1
list=$2
top=$3
seconds=$4
threads=$5
cd "$work" || exit 2
exec timeout "$seconds" poppy sim -f "$list" --top "$top" --timescale 1ns/1ps \
  --threads "$threads" --build-threads "$threads" --seed 1 --error-exit 1 -nospecify
