#!/bin/bash
# Writes Verilog models of the kit's standard cells from their Liberty functions, for two-state gate-level runs
# usage: scripts/liberty_cells.sh OUT.v
set -eu

out=$1
library=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib
[[ -f $library ]] || { echo "cell models: no Liberty file $library" >&2; exit 1; }
command -v yosys > /dev/null || { echo "cell models: yosys not found" >&2; exit 1; }

# The clock gates have no function that the reader takes, so they are skipped here and modelled in
# tests/cells/sg13g2_clock_gates.v.
mkdir -p "$(dirname "$out")"
TMPDIR=/tmp timeout 120 yosys -q -p "read_liberty -ignore_miss_func $library; write_verilog -noattr $out.new" \
    > "$out.log" 2>&1 || { cat "$out.log" >&2; echo "cell models: reading $library failed" >&2; exit 1; }
count=$(grep -c '^module sg13g2_' "$out.new" || true)
((count > 50)) || { echo "cell models: only $count cells read from $library" >&2; exit 1; }
mv "$out.new" "$out"
