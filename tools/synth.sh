#!/usr/bin/env bash
# gatesyn for one level, with the modules that the level builds apart first
# Usage: tools/synth.sh TOP FILE_LIST CONSTRAINTS OUT_DIR [by_module]
set -euo pipefail

top=$1
file_list=$2
constraints=$3
out_dir=$4
script=tools/synth.tcl

# Modules built apart, as module:clock port:clock of the top on that port
# The top's column stops take their clock through the scan clock mux and their reset through
# the scan bypass of the column synchronizers. Behind that pair gatesyn takes none of their
# enables for a clock gate, whatever the constraints say, so the 5,632 queue entries kept
# their multiplexers. Built alone, with clock and reset as ports, each stop gets 164 gates.
case $top in
  kva_top) apart=(kva_column_stop:clk:clk_eng) ;;
  *) apart=() ;;
esac

if [ ${#apart[@]} -eq 0 ] || [ $# -gt 4 ]; then
  exec gatesyn "$script" "$@"
fi

libraries=$(echo "source $FLOW_ROOT/flow/common/kit.tcl; puts [concat [kit_cell_libs SS] \$kit_macro_libs]" | tclsh)
library_options=()
for library in $libraries ${SYNTH_BLOCK_LIBS:-}; do
  library_options+=(--lib "$library")
done

built=$out_dir/apart
rm -rf "$built"
mkdir -p "$built"
cp "$file_list" "$built/sources.f"

for entry in "${apart[@]}"; do
  IFS=: read -r module clock_port clock <<< "$entry"

  # Parameters of the module's places, which all have to agree
  gatesyn elab --top "$top" "${library_options[@]}" --blackbox "$module" -o "$built/elab_$module.v" \
    $(cat "$file_list") > "$built/elab_$module.log" 2>&1
  parameters=$(MODULE=$module perl -ne '
    while (/\b$ENV{MODULE}\s*#\(((?:[^()]|\([^()]*\))*)\)/g) {
      my $list = $1;
      my @pairs;
      while ($list =~ /\.(\w+)\(\s*([^()]*?)\s*\)/g) {
        my ($name, $value) = ($1, $2);
        if ($value =~ /^\d*\x27s?([hdbo])([0-9a-f_]+)$/i) {
          my ($base, $digits) = (lc $1, $2 =~ s/_//gr);
          $value = $base eq "d" ? $digits : oct(($base eq "h" ? "0x" : $base eq "b" ? "0b" : "0") . $digits);
        }
        push @pairs, "$name=$value";
      }
      print join(" ", @pairs), "\n";
    }' "$built/elab_$module.v" | sort -u)
  if [ -z "$parameters" ] || [ "$(wc -l <<< "$parameters")" -ne 1 ]; then
    echo "synth: the places of $module give no single set of parameters: $parameters" >&2
    exit 1
  fi

  mkdir -p "$built/$module"
  SYNTH_APART_PARAMETERS=$parameters SYNTH_APART_CLOCK="$clock_port $clock" \
    gatesyn "$script" "$module" "$file_list" "$constraints" "$built/$module" apart > "$built/$module/synth.log" 2>&1 || {
      echo "synth: building $module apart failed, see $built/$module/synth.log" >&2
      exit 1
    }
  grep -h "SEQ-011" "$built/$module/synth.log" || true

  # The netlist takes the place of the file that defines the module
  definition=$(grep -l -E "^\s*module\s+$module\b" $(cat "$built/sources.f"))
  grep -v -x -F "$definition" "$built/sources.f" > "$built/sources.next"
  echo "$built/$module/$module.v" >> "$built/sources.next"
  mv "$built/sources.next" "$built/sources.f"
done

exec gatesyn "$script" "$top" "$built/sources.f" "$constraints" "$out_dir"
