#!/bin/sh
# Netlist simulation of the scan shift test, from the file list and includes in folder $1
set -e
cd "$1"
exec poppy sim -nospecify --threads 2 +incdir+. -f files.f --top kva_scan_tb
