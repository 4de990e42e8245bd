#!/bin/sh
set -eu

folder=$1
netlist=$2
stages=$3
reference=$4

# the checker refuses paths through links and inputs in its own folder, so it
# runs in the real folder with its inputs one level down
rm -rf "$folder"
mkdir -p "$folder/in"
cp "$reference" "$folder/in/ref.v"
cp "$reference.boxes" "$folder/in/ref.v.boxes"
cp "$netlist" "$folder/in/net.v"
cp -r "$stages" "$folder/in/stages"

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
  echo "hints: ['in/stages']"
  echo "report_json: 'report.json'"
  echo "budget_wall_s: 3600"
  echo "threads: $THREADS"
} > "$folder/job.yaml"

cd "$(realpath "$folder")"
eqcheck --config job.yaml > check.log 2>&1 || { tail -20 check.log; exit 1; }
tail -3 check.log
