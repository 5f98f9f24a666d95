#!/bin/bash
# Equivalence of the placed netlist with the RTL: eqcheck on a reference that gatesyn writes
# Usage: eqcheck.sh TOP OUT NETLIST "LIBS" "SOURCES" THREADS STAGES
set -euo pipefail

top=$1
netlist=$(readlink -f "$3")
libs=$4
sources=$5
threads=$6
stages=$7
tools=$(dirname "$(readlink -f "$0")")

# eqcheck refuses paths through links and inputs in its own folder
mkdir -p "$2"
out=$(readlink -f "$2")
rm -rf "$out/ref" "$out/net" "$out/stages"
mkdir -p "$out/ref" "$out/net"
cp "$netlist" "$out/net/$top.v"
awk '/blackbox/ {skip = 1} /^module/ && !skip {show = 1} show {print} /^endmodule/ {show = 0; skip = 0}' \
  "$tools/pad_models.v" > "$out/net/pads.v"

# Pads as tools/pad_models.v has them, on both sides
boxes=$(grep -A1 'blackbox' "$tools/pad_models.v" | sed -n 's/^module \(sg13g2_[A-Za-z0-9]*\).*/--blackbox \1/p')
gatesyn ref --top "$top" $(printf -- '--lib %s ' $libs) $boxes --all-boxes --threads "$threads" \
  -o "$out/ref/ref.v" --findings "$out/ref/findings.txt" $sources "$tools/pad_models.v" \
  > "$out/ref.log" 2>&1 || { tail -20 "$out/ref.log"; exit 1; }

# Scan enable held low; the scan-out muxes are tied low in this copy, as in the RTL
cat > "$out/job.yaml" <<JOB
input_paths:
  - ['ref/ref.v', 'ref/ref.v.boxes']
  - ['net/$top.v', 'net/pads.v', 'ref/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$(printf "'%s', " $libs | sed 's/, $//')]
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk', 'host_clk', 'flash_dqs']
control_rule: off
constants: {scan_en: 0}
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: $threads
budget_wall_s: 900
JOB

# Synthesis stages guide the search where synthesis could write them
if [ -n "$(ls -A "$stages" 2>/dev/null)" ]; then
  cp -r "$stages" "$out/stages"
  echo "hints: ['stages']" >> "$out/job.yaml"
fi

cd "$out"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -15 run.log
exit $status
