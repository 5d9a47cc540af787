#!/bin/sh
# The top's testbench in four states on the RTL. Usage: xcheck.sh BUILD SIMULATOR...
set -eu

build=$1
shift
mkdir -p "$build"
rm -f "$build"/*.log

design=designs/kva_top.json
bench_field() {
  python3 -c "import json; value = json.load(open('$design'))['bench']['$1']; print('\n'.join(value) if isinstance(value, list) else value)"
}
top=$(bench_field top)
limit=$(bench_field seconds)
rtl=$(tclsh flow/common/rtl_files.tcl kva_top)
bench=$(bench_field files)
includes=$(bench_field inc)
plusargs=$(bench_field plusargs)
seeds=${XCHECK_SEEDS:-1 2 3 4 5 6 7 8}

# Models of the kit cells that the RTL instantiates, from their Liberty functions, as for the
# bench probes. The clock gate keeps its own model in tb/power.
cells=$(grep -ohE '\b[A-Z][A-Za-z0-9]*_ASAP7_75t_R\b' $rtl | sort -u | grep -v '^ICG' | tr '\n' ' ')
libs=$(ls $FLOW_HOME/platforms/asap7/lib/NLDM/asap7sc7p5t_*_RVT_TT_nldm_2*.lib*)
yosys -q -p "read_liberty -ignore_miss_func $(echo $libs); select -set used $cells; select @used; write_verilog -selected -noattr $build/cells.v" \
  > "$build/cells.log" 2>&1
for cell in $cells; do
  grep -q "^module $cell(" "$build/cells.v" || { echo "xcheck: no model of $cell"; exit 1; }
done

{
  for folder in $includes; do
    echo "+incdir+$folder"
  done
  printf '%s\n' "$build/cells.v" tb/power/ICGx2_ASAP7_75t_R.sv $rtl $bench
} > "$build/files.f"

# Runs as "test seed": the xcheck run on every seed, then each run of the bench once
{
  for seed in $seeds; do
    echo "xcheck $seed"
  done
  for plusarg in $plusargs; do
    echo "${plusarg#+test=} 1"
  done
} > "$build/runs.txt"

# A run passes when the simulator exits with 0 within the bench's time limit, the run printed
# BENCH PASS as its last bench line and nothing failed. The unknown-value checks report
# through the bench's failures, which the simulator does not see.
passed=0
failed=0
while read -r test seed; do
  log="$build/${test}_$seed.log"
  start=$(date +%s.%N)
  status=0
  timeout "$limit" "$@" "$build/files.f" "$top" "$seed" "+test=$test" "+seed=$seed" > "$log" 2>&1 < /dev/null ||
    status=$?
  seconds=$(awk "BEGIN { print $(date +%s.%N) - $start }")
  last=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1 || true)
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' "$log"; then
    passed=$((passed + 1))
    printf 'PASS  %s seed %s: %.1f s, ended at %s\n' "$test" "$seed" "$seconds" \
      "$(grep -oE '^\[[0-9.]+ ns\]' "$log" | tail -1 | tr -d '[]')"
  else
    failed=$((failed + 1))
    if [ "$status" -eq 124 ]; then
      reason="no end after $limit s"
    else
      reason=$(grep -m1 'BENCH FAIL' "$log" || grep -m1 -iE 'error:|assertion failed' "$log" ||
        echo "no BENCH PASS, exit $status: $(tail -1 "$log")")
    fi
    printf 'FAIL  %s seed %s: %s\n' "$test" "$seed" "$reason"
  fi
done < "$build/runs.txt"

echo "four-state runs: $passed passed, $failed failed"
[ "$passed" -gt 0 ] && [ "$failed" -eq 0 ]
