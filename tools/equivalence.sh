#!/usr/bin/env bash
# tools/equivalence.sh TOP NETLIST FOLDER STAGES LIBERTY... -- RTL...
set -euo pipefail

top=$1
netlist=$(realpath "$2")
folder=$3
stages=$4
shift 4
libraries=()
while [[ $1 != -- ]]; do
  libraries+=("$(realpath "$1")")
  shift
done
shift
sources=()
for file in "$@"; do
  sources+=("$(realpath "$file")")
done

# eqcheck takes no path through a link and no input in its own folder
mkdir -p "$folder"
folder=$(realpath "$folder")
rm -rf "$folder/inputs"
mkdir -p "$folder/inputs"

# functional mode: scan_en is held low, and the scan outputs, which the rtl ties low, come off both sides
library_words=()
for library in "${libraries[@]}"; do
  library_words+=(--lib "$library")
done
gatesyn ref --top "$top" "${library_words[@]}" --remove-port scan_out \
  --findings "$folder/inputs/reference.found" -o "$folder/inputs/reference.v" "${sources[@]}"

python3 - "$netlist" "$folder/inputs/netlist.v" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
text = re.sub(r"\(\s*scan_out\s*,", "(", text, count=1)
text = re.sub(r",\s*scan_out\s*\)", ")", text, count=1)
text = re.sub(r",\s*scan_out\s*,", ",", text, count=1)
text = re.sub(r"^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out\s*;", r"\1wire\2 scan_out;", text, count=1, flags=re.M)
open(sys.argv[2], "w").write(text)
EOF

if [[ -d $stages ]]; then
  cp -r "$stages" "$folder/inputs/stages"
fi

{
  echo "input_paths:"
  echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"
  echo "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files:"
  for library in "${libraries[@]}"; do
    echo "  - '$library'"
  done
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['clk']"
  echo "constants: {scan_en: 0}"
  echo "ignored_cells: [TAPCELL_ASAP7_75t_R, TAPCELL_ASAP7_75t_L, TAPCELL_ASAP7_75t_SL]"
  if [[ -d $folder/inputs/stages ]]; then
    echo "hints: ['inputs/stages']"
  fi
  echo "threads: 4"
  echo "budget_wall_s: 1800"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$folder/job.yaml"

cd "$folder"
eqcheck --config job.yaml
