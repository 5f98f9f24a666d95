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

# A read past the end of an array is x in the reference, and the netlist holds some value there, so a
# proof from any power-up state cannot pair the registers behind it (INCONCLUSIVE). Name them first.
past_end=$(grep -c 'can pass the end' "$out/ref/findings.txt" || true)
if [ "$past_end" -gt 0 ]; then
  echo "reference: $past_end reads can pass the end of an array, x in the reference:"
  grep 'can pass the end' "$out/ref/findings.txt" | sed 's/^warning /  /; s/: this read of \([^ ]*\) .*/: \1/'
fi

# Keys that let something off, and why:
# - mode replace, with free registers: a preset register is built as the complement of a reset flop,
#   as the kit has no preset flop (flash_cs_n), and the reference keeps dead bits that synthesis drops
#   (bit 2 of the lookup's slot numbers), so a register-by-register claim cannot pair them
# - coarse_cells: the reference holds word-level cells, whose controls are not judged for their form
# - control_rule off: three asynchronous clocks, so glitches and crossings are left to the crossing check
# - scan_en held low: scan shift is tested by the netlist's own shift simulation; the scan-out muxes
#   are tied low in this copy of the netlist, as in the RTL, so test_mode stays free
# The budget bounds a run that finds no answer well inside the CI run, since a pass takes seconds.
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
budget_wall_s: 600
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
