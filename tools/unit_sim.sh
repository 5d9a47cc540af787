#!/bin/sh
# Four-state simulation of one unit testbench: top module, then sources and plusargs
top=$1
shift
exec poppy sim --timescale 1ns/1ps --threads 1 --top "$top" "$@"
