#!/bin/bash
# Four-state reset check on the RTL and on a netlist: no control output unknown after both resets
# usage: scripts/check_fourstate.sh [NETLIST]   (OUT=folder for the logs, default build/checks/fourstate;
# SOURCE_DIR=folder that holds rtl/ and tb/, default the checkout, for example an ECO's patched copy)
set -u

cd "$(dirname "$0")/.."
netlist=${1:-build/flow/results/ihp-sg13g2/cld_chip/base/6_final.v}
out=${OUT:-build/checks/fourstate}
limit=${LIMIT:-600}
source_dir=${SOURCE_DIR:-.}
bench=(-I"$source_dir/tb" "$source_dir/tb/cld_tb_pkg.sv" "$source_dir/tb/cld_flash_model.sv" tests/fourstate/fourstate_tb.sv)

[[ -f $netlist ]] || { echo "fourstate: FAIL: no netlist $netlist"; exit 1; }
rtl=("$source_dir"/rtl/*.v)
[[ -f ${rtl[0]} ]] || { echo "fourstate: FAIL: no RTL in $source_dir/rtl/"; exit 1; }
rm -rf "$out"
mkdir -p "$out"

# one run: its name, then the design's files
run() {
    local name=$1
    shift
    local log=$out/$name.log
    local start=$SECONDS
    local status=0
    tools/fourstate_sim.sh "$log" "$limit" fourstate_tb "$@" "${bench[@]}" || status=$?
    grep '^FOURSTATE' "$log"
    if ((status != 0)); then
        tail -n 5 "$log"
        echo "fourstate: FAIL on the $name: the simulation ended with exit $status (see $log)"
        return 1
    fi
    if grep -q '^FOURSTATE FAIL\|^FOURSTATE ERROR' "$log" || ! grep -q '^FOURSTATE PASS' "$log"; then
        echo "fourstate: FAIL on the $name (see $log)"
        return 1
    fi
    echo "fourstate: PASS on the $name ($((SECONDS - start)) s)"
}

failed=0
run rtl "${rtl[@]}" || failed=1
run netlist tests/cells/bondpad_70x70.v "$netlist" || failed=1
exit $failed
