#!/usr/bin/env bash
# eqcheck of a level's layout netlist against its RTL
# Usage: tools/equiv.sh LEVEL_DIR TOP LAYOUT.odb|NETLIST.v "CLOCKS" [BLOCK_LIBERTY]
set -euo pipefail

level_dir=$1
top=$2
layout=$3
clocks=$4
block_liberty=${5:+$(readlink -f "$5")}

flow_root=$(pwd)
# eqcheck refuses a path through a link, so it runs in the real level folder.
work=$(readlink -f "$level_dir")
out=$work/equiv
rm -rf "$out"
mkdir -p "$out"

# Hardened blocks come in as their timing views, as in synthesis, so that both designs and the
# synthesis stages that guide the search see the same cell.
libraries=$(echo "source $flow_root/flow/common/kit.tcl; puts [concat [kit_cell_libs SS] \$kit_macro_libs]" | tclsh)
libraries="$libraries $block_liberty"

# Netlist of the layout
case $layout in
  *.odb)
    NETLIST_DB=$layout NETLIST_V=$out/layout.v \
      laypnr -no_splash -exit -threads "$THREADS" "$flow_root/flow/common/write_netlist.tcl" > "$out/netlist.log" 2>&1
    ;;
  *.v)
    cp "$layout" "$out/layout.v"
    ;;
  *)
    echo "equiv: $layout is neither a database nor a netlist" >&2
    exit 5
    ;;
esac

# Open scan inputs tied low in a copy
# eqcheck refuses the SI pins that no chain reaches yet. With scan_en held at 0 the scan
# input is never selected, so the tie changes nothing that is compared.
perl -0pe "s/(\bSDFH\w+\s+\S+\s+\()(?![^;]*\.SI\()/\$1.SI(1'b0),\n    /g" "$out/layout.v" > "$out/tied.v"

# Scan outputs off both designs
# Once the chains are stitched, scan_out carries the last flop of each chain, where the RTL
# drives it low, so the port is taken off the reference and becomes a plain wire of the copy.
perl -0pe 's/,(\s*)scan_out(?=[,)])//; s/^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out;/$1wire$2 scan_out;/m' \
  "$out/tied.v" > "$out/netlist.v"

# Reference
ref_options=()
for library in $libraries; do
  ref_options+=(--lib "$library")
done
gatesyn ref --top "$top" "${ref_options[@]}" --threads "$THREADS" --remove-port scan_out \
  -o "$out/ref.v" --findings "$out/ref.findings" $(cat "$work/sources.f") > "$out/ref.log" 2>&1

# Job
quoted() {
  local items=()
  for item in "$@"; do
    items+=("'$item'")
  done
  local IFS=,
  echo "[${items[*]}]"
}

cat > "$out/job.yaml" <<EOF
input_paths:
  - ['equiv/ref.v', 'equiv/ref.v.boxes']
  - ['equiv/netlist.v', 'equiv/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: $(quoted $libraries)
mode: replace
golden_x: free
coarse_cells: true
clock: $(quoted $clocks)
control_rule: off
constants: {scan_en: 0}
hints: ['stages']
threads: $THREADS
budget_wall_s: 1800
report_json: 'equiv/report.json'
log_file: 'equiv/eqcheck.log'
EOF

# Check
cd "$work"
status=0
eqcheck --config equiv/job.yaml > equiv/eqcheck.out 2>&1 || status=$?
grep -h "Verdict" equiv/eqcheck.out || tail -5 equiv/eqcheck.out
exit $status
