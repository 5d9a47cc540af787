#!/bin/sh
# Unit benches of the crossing FIFOs' write-side reset, on SOURCE/rtl (this checkout's unless given)
# Usage: fifo_reset.sh BUILD [SOURCE [SEED]], with the simulator's command in UNIT_SIM
set -u

build=$1
source=${2:-.}
seed=${3:-1}
root=$(pwd)
limit=60
mkdir -p "$build"

if [ -z "${UNIT_SIM:-}" ]; then
  echo "fifo reset: UNIT_SIM names no simulator command"
  exit 1
fi

# RTL files of a module from the source's rtl/, each of which must exist
rtl_files() {
  files=$(cd "$source" && tclsh "$root/flow/common/rtl_files.tcl" "$1") || return 1
  case " $files " in
    *" rtl/$1.sv "*) ;;
    *) echo "fifo reset: no rtl/$1.sv in $source" >&2; return 1 ;;
  esac
  for file in $files; do
    printf '%s ' "$source/$file"
  done
}

gray=$(rtl_files kva_gray_fifo) || exit 1
ingress=$(rtl_files kva_ingress) || exit 1
west=$(rtl_files kva_merge_west) || exit 1
egress=$(rtl_files kva_egress) || exit 1
[ -f "$source/rtl/kva_pkg.sv" ] || { echo "fifo reset: no rtl/kva_pkg.sv in $source"; exit 1; }
gray="$source/rtl/kva_pkg.sv $gray tb/fifo_reset/kva_gray_fifo_reset_tb.sv"
ingress="$ingress macros/fakeregfile_128x64.sv tb/power/ICGx2_ASAP7_75t_R.sv tb/fifo_reset/kva_ingress_reset_tb.sv"

# The merge's and the egress's lists share the package and the synchronizer
egress=$(printf '%s\n' $west $egress | awk '!seen[$0]++' | tr '\n' ' ')
egress="$egress macros/fakeregfile_128x64.sv tb/power/ICGx2_ASAP7_75t_R.sv tb/fifo_reset/kva_egress_reset_tb.sv"

# A run passes when the simulator exits with 0 and the bench's last line is its pass line
passed=0
failed=0
run() {
  name=$1
  top=$2
  shift 2
  log=$build/$name.log
  timeout $limit $UNIT_SIM "$top" "$@" +seed="$seed" > "$log" 2>&1
  status=$?
  last=$(grep -E '^FIFO RESET (PASS|FAIL)' "$log" | tail -1)
  if [ $status -eq 0 ] && [ "$last" = "FIFO RESET PASS $name" ] && [ "$(tail -1 "$log")" = "$last" ]; then
    passed=$((passed + 1))
    echo "PASS  $name"
  else
    failed=$((failed + 1))
    if [ $status -eq 124 ]; then
      echo "FAIL  $name: no end after $limit s, see $log"
    elif [ -z "$last" ]; then
      echo "FAIL  $name: exit $status and no pass line, see $log"
    else
      echo "FAIL  $name: exit $status, $last, see $log"
    fi
  fi
  grep -E "^$name[ :]" "$log" | sed 's/^/      /'
}

run request kva_fifo_reset_request_tb $gray
run fill kva_fifo_reset_fill_tb $gray
run ingress kva_ingress_reset_tb $ingress
run egress kva_egress_reset_tb $egress

echo "fifo reset: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
