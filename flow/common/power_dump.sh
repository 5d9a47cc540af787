#!/bin/sh
# Activity of the workload test in its full-load and idle windows, one SAIF each
set -eu

build=$1
mkdir -p "$build"

# Models of the kit cells that the RTL instantiates, from their Liberty functions; the clock
# gate has no function there and keeps a model of its own in tb/power
rtl=$(tclsh flow/common/rtl_files.tcl kva_top)
cells=$(grep -ohE '\b[A-Z][A-Za-z0-9]*_ASAP7_75t_R\b' $rtl | sort -u | grep -v '^ICG' | tr '\n' ' ')
libs=$(ls $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_TT_nldm_2*.lib*)
yosys -q -p "read_liberty -ignore_miss_func $(echo $libs); select -set used $cells; select @used; write_verilog -selected -noattr $build/cells.v" \
  > "$build/cells.log" 2>&1
for cell in $cells; do
  grep -q "^module $cell(" "$build/cells.v" || { echo "power dump: no model of $cell"; exit 1; }
done

# Only the design's own signals go into the dump. The simulator drops a whole instance whose
# instantiation line has tracing off, so the testbench's line that places the top keeps it, and
# the top stays a module of its own rather than part of the testbench.
dut_line=$(grep -n '^ *kva_top dut' tb/kva_tb.sv | cut -d: -f1)
[ -n "$dut_line" ] || { echo "power dump: no kva_top instance in tb/kva_tb.sv"; exit 1; }
cat > "$build/trace.vlt" <<CONFIG
\`verilator_config
no_inline -module "kva_top"
tracing_off -file "*macros/*"
tracing_off -file "*cells.v"
tracing_off -file "*tb/kva_tb_*"
tracing_off -file "*tb/kva_tb.sv" -lines 1-$((dut_line - 1))
tracing_off -file "*tb/kva_tb.sv" -lines $((dut_line + 1))-100000
CONFIG

# Bench with the dump wrapper on top, built again when a source is newer
if [ ! -x "$build/obj/bench" ] || [ -n "$(find $rtl macros tb -newer "$build/obj/bench" | head -1)" ]; then
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
  --trace-saif --trace-underscore --trace-max-array 65536 --trace-max-width 65536 \
  --output-split-ctrace 2000 --Mdir "$build/obj" --binary -j 2 -MAKEFLAGS OPT_FAST=-O1 --top-module kva_power_tb -o bench \
  "$build/trace.vlt" \
  -Imacros -Itb -Irtl $rtl macros/*.sv "$build/cells.v" tb/power/ICGx2_ASAP7_75t_R.sv \
  tb/kva_tb_pkg.sv tb/kva_tb_axi.sv tb/kva_tb_channel.sv tb/kva_tb_cxl.sv tb/kva_tb_tests.sv tb/kva_tb.sv \
  tb/power/kva_power_tb.sv > "$build/build.log" 2>&1
fi

# First run without a dump, for the windows that the test prints
run() {
  "$build/obj/bench" +verilator+seed+1 +test=workload +period_ns=0.833 "$@"
}
run +dump_start_ns=1e9 +dump_end_ns=2e9 +dump_file=none > "$build/windows.log" 2>&1
grep -q "^BENCH PASS" "$build/windows.log" || { echo "power dump: the workload test did not pass"; exit 1; }
figure() {
  value=$(sed -n "s/^FIGURE $1 //p" "$build/windows.log")
  [ -n "$value" ] || { echo "power dump: no figure $1 in the workload run" >&2; exit 1; }
  echo "$value"
}
load_start=$(figure load_start_ns)
load_end=$(figure load_end_ns)
idle_start=$(figure idle_start_ns)
idle_end=$(figure idle_end_ns)

# One run for each window, which ends the run; the figures it prints until then must be those
# of the first run
for window in load idle; do
  eval start=\$${window}_start
  eval end=\$${window}_end
  rm -f "$build/$window.saif"
  run +dump_start_ns=$start +dump_end_ns=$end +dump_file="$build/$window.saif" > "$build/$window.log" 2>&1
  grep -q "^POWER DUMP $start $end " "$build/$window.log" || { echo "power dump: the $window run ended before its window"; exit 1; }
  grep -q "^BENCH FAIL" "$build/$window.log" && { echo "power dump: the $window run failed"; exit 1; }
  grep '^FIGURE' "$build/$window.log" > "$build/$window.figures"
  grep '^FIGURE' "$build/windows.log" | head -n $(wc -l < "$build/$window.figures") | cmp -s - "$build/$window.figures" || \
    { echo "power dump: the $window run did not replay the first run"; exit 1; }
  [ -s "$build/$window.saif" ] || { echo "power dump: no $window.saif"; exit 1; }
done
printf 'load %s %s\nidle %s %s\n' "$load_start" "$load_end" "$idle_start" "$idle_end" > "$build/windows.txt"
cat "$build/windows.txt"
