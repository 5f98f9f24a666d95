#!/bin/bash
# Scan shift simulation through every chain of a stitched netlist, in four states
# usage: scripts/check_scan.sh [NETLIST] [CHAIN_REPORT]
# (OUT=folder for the chain list and log, default build/checks/scan; LIMIT=seconds for the simulation, default 600)
# Chain lengths are traced in the netlist itself; the flow's chain report, where given, must agree with them.
set -u

cd "$(dirname "$0")/.."
netlist=${1:-build/flow/results/ihp-sg13g2/cld_chip/base/6_final.v}
report=${2:-}
out=${OUT:-build/checks/scan}
limit=${LIMIT:-600}

fail() {
    echo "scan: FAIL: $*"
    exit 1
}

[[ -f $netlist ]] || fail "no netlist $netlist"
[[ -z $report || -f $report ]] || fail "no chain report $report"
rm -rf "$out"
mkdir -p "$out"
start=$SECONDS

# chains
python3 scripts/scan_chains.py "$netlist" "$out/chains.txt" ${report:+--flow-report "$report"} \
    > "$out/chains.log" 2>&1 || { cat "$out/chains.log"; fail "the chains of $netlist fail the checks above"; }
cat "$out/chains.log"
(($(grep -c '^chain' "$out/chains.txt") == 8)) || fail "the chain list has not 8 chains"
plusargs=$(awk '$1 == "chain" {printf "+length%d=%d ", $2, $4; if ($6 == 1) printf "+inverted%d ", $2}' \
    "$out/chains.txt")

# shift
status=0
tools/fourstate_sim.sh "$out/run.log" "$limit" scan_tb tests/cells/bondpad_70x70.v "$netlist" tests/scan/scan_tb.sv \
    $plusargs || status=$?
grep '^chain\|^SCAN' "$out/run.log"
((status == 0)) || { tail -n 5 "$out/run.log"; fail "the simulation ended with exit $status (see $out/run.log)"; }
grep -q '^SCAN FAIL' "$out/run.log" && fail "see $out/run.log"
(($(grep -c '^chain [0-7]: .* pattern out after' "$out/run.log") == 8)) || fail "not every chain was reported"
grep -q '^SCAN PASS' "$out/run.log" || fail "no pass line in $out/run.log"
echo "scan: PASS on $netlist ($((SECONDS - start)) s)"
