#!/bin/sh
set -eu

folder=$1
netlist=$2
stages=$3
shift 3

# the checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level down
rm -rf "$folder"
mkdir -p "$folder/in"
cp -r "$stages" "$folder/in/stages"

# the RTL ties the scan outputs low and the layout stitches the chains to
# them, so both sides lose these ports and scan_en is held at 0
libraries=""
for liberty in $LIBERTY; do
  libraries="$libraries --lib $liberty"
done
gatesyn ref --top "$DESIGN_TOP" $libraries --remove-port scan_out \
  --findings "$folder/in/ref_findings.txt" -o "$folder/in/ref.v" "$@" > "$folder/ref.log" 2>&1 \
  || { tail -20 "$folder/ref.log"; exit 1; }
python3 - "$netlist" "$folder/in/net.v" <<'PYTHON'
import re
import sys

text = open(sys.argv[1]).read()
header_end = text.index(');')
header = re.sub(r',\s*scan_out\b|\bscan_out\s*,', '', text[:header_end], count=1)
body = re.sub(r'^\s*output\s+\[7:0\]\s+scan_out;', ' wire [7:0] scan_out;', text[header_end:], count=1, flags=re.M)
open(sys.argv[2], 'w').write(header + body)
PYTHON

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$DESIGN_TOP'"
  echo "verilog_design2_top: '$DESIGN_TOP'"
  echo "liberty_files:"
  for liberty in $LIBERTY; do
    echo "  - '$(realpath "$liberty")'"
  done
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['core_clk', 'axil_clk', 'mac_clk']"
  echo "control_rule: off"
  echo "constants: {scan_en: 0}"
  echo "hints: ['in/stages']"
  echo "report_json: 'report.json'"
  echo "budget_wall_s: 3600"
  echo "threads: $THREADS"
} > "$folder/job.yaml"

cd "$(realpath "$folder")"
eqcheck --config job.yaml > check.log 2>&1 || { tail -20 check.log; exit 1; }
tail -3 check.log
