#!/bin/sh
# Four-state run of a testbench. Usage: tools/xcheck_sim.sh FILES.f TOP SEED [PLUSARGS...]
set -e
list=$1
top=$2
seed=$3
shift 3

# The testbench's delays are fractions of a ns and it sets no timescale. Without one, as with
# 1ns/1ns, poppy stops at time 0 with processes that wake each other without end.
exec poppy sim --threads 2 --build-threads 2 --timescale 1ns/1ps -f "$list" --top "$top" --seed "$seed" "$@"
