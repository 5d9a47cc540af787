#!/bin/sh
# The top's bench with the dispatch and column reset checks and the channel reset window's probes
# of tb/kva_tb_probes.sv, every run of designs/kva_top.json on the RTL, or on a flattened netlist
# given with its cell models (the sign-off's gate-level check leaves both in its gatesim/final
# folder).
# Usage: bench_probes.sh BUILD [NETLIST MODELS [PLUSARGS...]]
set -eu

build=$1
netlist=${2:-}
models=${3:-}
[ $# -ge 3 ] && shift 3 || shift $#
threads=${THREADS:-2}
mkdir -p "$build"

rtl=$(tclsh flow/common/rtl_files.tcl kva_top)
bench=$(python3 -c "import json; print(' '.join(json.load(open('designs/kva_top.json'))['bench']['files']))")
tests=$(python3 -c "import json; print('\n'.join(json.load(open('designs/kva_top.json'))['bench']['plusargs']))")

# Models of the kit cells that the RTL instantiates, from their Liberty functions; the clock gate
# keeps its own model in tb/power
if [ -z "$netlist" ]; then
  cells=$(grep -ohE '\b[A-Z][A-Za-z0-9]*_ASAP7_75t_R\b' $rtl | sort -u | grep -v '^ICG' | tr '\n' ' ')
  libs=$(ls $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_TT_nldm_2*.lib*)
  yosys -q -p "read_liberty -ignore_miss_func $(echo $libs); select -set used $cells; select @used; write_verilog -selected -noattr $build/cells.v" \
    > "$build/cells.log" 2>&1
  for cell in $cells; do
    grep -q "^module $cell(" "$build/cells.v" || { echo "bench probes: no model of $cell"; exit 1; }
  done
  models="$build/cells.v tb/power/ICGx2_ASAP7_75t_R.sv"
fi

# The netlist goes first, so that its kva_top stands in for the RTL's
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
  --Mdir "$build/obj" --binary -j "$threads" -MAKEFLAGS OPT_FAST=-O1 --top-module kva_tb -o bench \
  -Imacros -Itb -Irtl $netlist $models $rtl $bench tb/kva_tb_probes.sv > "$build/build.log" 2>&1 ||
  { echo "bench probes: build failed, see $build/build.log"; exit 1; }

# Every run passes when its last bench line is BENCH PASS and nothing failed
echo "$tests" | xargs -P "$threads" -I{} sh -c \
  "\"$build/obj/bench\" +verilator+seed+1 {} +period_ns=0.833 $* > \"$build/\$(echo {} | tr -c 'a-z0-9_\n' _).log\" 2>&1 || true"
passed=0
failed=0
for test in $tests; do
  log="$build/$(echo "$test" | tr -c 'a-z0-9_\n' _).log"
  if [ "$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)" = "BENCH PASS" ] &&
     ! grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    passed=$((passed + 1))
    echo "PASS  $test: $(grep -o 'dispatch: .*' "$log")"
    grep '^FIGURE reset_window' "$log" | sed 's/^FIGURE /        /' || true
  else
    failed=$((failed + 1))
    echo "FAIL  $test: $(grep -m1 -E 'BENCH FAIL|%Error|Assertion failed' "$log" || echo 'no BENCH PASS')"
  fi
done
echo "bench probes: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
