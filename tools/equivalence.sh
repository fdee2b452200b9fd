#!/bin/bash
# Usage: tools/equivalence.sh TOP FILE_LIST LEVEL_DIR THREADS
set -euo pipefail
top=$1
file_list=$2
level_dir=$(realpath "$3")
threads=$4

# eqcheck refuses paths through links and inputs in its own folder, so it runs in the
# real folder with every input one folder below
work=$level_dir/equivalence
rm -rf "$work"
mkdir -p "$work/in"

# LIBRARIES
lib_dir=$(realpath "$FLOW_HOME/platforms/asap7/lib/NLDM")
libs=()
for vt in R L SL; do
  for group in INVBUF SIMPLE AO OA; do
    libs+=("$(ls "$lib_dir"/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz | head -1)")
  done
  libs+=("$lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib")
done
libs+=("$lib_dir/fakeram_256x64.lib" "$lib_dir/fakeram7_128x64.lib")
lib_flags=()
for lib in "${libs[@]}"; do
  lib_flags+=(--lib "$lib")
done

# REFERENCE
# The RTL without its SRAM models, the slice a box at the top, and no scan outputs
sources=$(grep -v -e '^\s*#' -e '^\s*$' -e '^rtl/models/' "$file_list")
boxes=()
clocks="[clk]"
constants="{scan_en: 0}"
rules=""
if [ "$top" = ctc_top ]; then
  boxes=(--blackbox ctc_slice)
  clocks="[clk, pclk]"
  constants="{scan_en: 0, test_mode: 0}"
  rules="control_rule: off"
fi
gatesyn ref --top "$top" "${lib_flags[@]}" "${boxes[@]}" --remove-port scan_out --threads "$threads" \
  --findings "$work/in/ref.findings" -o "$work/in/ref.v" $sources > "$work/ref.log" 2>&1

# NETLIST
# The placed netlist with its scan outputs turned into inner wires. At the top, the slices'
# scan inputs go back to the top's scan_in bits as the RTL joins them, since box pins are compared.
perl -0777 -pe 's{^(module\s+\w+\s*\()([^;]*?)\);}{$1 . join(",", grep { !/^\s*scan_out\s*$/ } split(/,/, $2)) . ");"}me;
  s{^(\s*)output\s+(\[\d+:0\]\s*)?scan_out;}{$1wire $2scan_out;}m;
  my @slices = sort /^\s*ctc_slice\s+(\S+)\s*\(/mg;
  my %index; @index{@slices} = 0 .. $#slices;
  s#^(\s*ctc_slice\s+(\S+)\s*\(.*?\.scan_in\()\{[^\}]*\}#$1 . "scan_in[" . (4 * $index{$2} + 3) . ":" . (4 * $index{$2}) . "]"#gmse' \
  "$level_dir/place.v" > "$work/in/net.v"
cp -r "$level_dir/stages" "$work/in/stages"

# JOB
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [$(printf "'%s', " "${libs[@]}" | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: $clocks"
  echo "constants: $constants"
  [ -n "$rules" ] && echo "$rules"
  echo "hints: ['in/stages']"
  echo "threads: $threads"
  echo "budget_wall_s: 3600"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
