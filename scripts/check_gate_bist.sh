#!/bin/bash
# The bench's BIST run on a gate-level netlist, with the kit's SRAM models
# usage: scripts/check_gate_bist.sh [NETLIST]   (OUT=folder for the build and logs, default build/checks/gatebist;
# DESIGN=the design description whose first clock gives the period, default design.json)
set -u

cd "$(dirname "$0")/.."
netlist=${1:-build/flow/results/ihp-sg13g2/cld_chip/base/6_final.v}
out=${OUT:-build/checks/gatebist}
design_file=${DESIGN:-design.json}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
jobs=4

fail() {
    echo "gate BIST: FAIL: $*"
    exit 1
}

[[ -f $netlist ]] || fail "no netlist $netlist"
command -v verilator > /dev/null || fail "verilator not found"
sram_models=("$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
for size in 512x64 256x64 256x32; do
    sram_models+=("$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_${size}_c2_bm_bist.v")
done
for model in "$kit/sg13g2_io/verilog/sg13g2_io.v" "${sram_models[@]}"; do
    [[ -f $model ]] || fail "kit model $model not found"
done

# bench files, include folders and the first clock's period from the design description; the run must be listed there
bench=$(DESIGN_FILE="$design_file" python3 - << 'EOF'
import json, os
name = os.environ["DESIGN_FILE"]
design = json.load(open(name))
bench = design["bench"]
if "+test=bist" not in bench["plusargs"]:
    raise SystemExit(name + " lists no +test=bist run")
print(" ".join(bench["files"]))
print(" ".join("-I" + folder for folder in bench["inc"]))
print(bench.get("timescale", "1ns/1ps"))
print(design["clocks"][0]["period_ns"])
EOF
) || fail "$design_file could not be read"
bench_files=$(sed -n 1p <<< "$bench")
includes=$(sed -n 2p <<< "$bench")
timescale=$(sed -n 3p <<< "$bench")
period_ns=$(sed -n 4p <<< "$bench")

rm -rf "$out"
mkdir -p "$out"
start=$SECONDS
scripts/liberty_cells.sh "$out/cells/sg13g2_liberty.v" || fail "no cell models"

# The kit's pad models declare the pad inout, which Verilator takes on the chip's input ports only with
# ASSIGNIN waived.
status=0
timeout 1200 verilator --binary --timing --timescale "$timescale" -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ASSIGNIN -Wno-SPECIFYIGN -Wno-ZERODLY -DFUNCTIONAL \
    --x-initial unique --x-assign unique --Mdir "$out/obj" --top-module cld_tb -o bench --output-split 20000 \
    -j $jobs -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=" $includes \
    "$out/cells/sg13g2_liberty.v" tests/cells/sg13g2_clock_gates.v tests/cells/bondpad_70x70.v \
    "$kit/sg13g2_io/verilog/sg13g2_io.v" "${sram_models[@]}" "$netlist" $bench_files \
    tests/gatebist/bist_status_monitor.sv > "$out/build.log" 2>&1 || status=$?
if ((status != 0)); then
    collision=$(grep -m 1 -o "Found definition of '[^']*' as a CELL but expected a variable" "$out/build.log")
    [[ -n $collision ]] && echo "gate BIST: the netlist gives cells the names of its nets, not Verilog ($collision)"
    tail -n 20 "$out/build.log"
    fail "the bench does not build on $netlist (exit $status, see $out/build.log)"
fi
built=$((SECONDS - start))

# From three random starts and from all ones, as sign-off starts its gate-level runs
failed=0
for start_state in random1 random2 random3 ones; do
    case $start_state in
        ones) state_args="+verilator+rand+reset+1" ;;
        *) state_args="+verilator+rand+reset+2 +verilator+seed+${start_state#random}" ;;
    esac
    log=$out/run.$start_state.log
    status=0
    timeout 1200 "$out/obj/bench" $state_args +test=bist +period_ns=$period_ns > "$log" 2>&1 || status=$?
    grep '^BENCH ERROR\|^BENCH FAIL\|^BIST STATUS\|^%Error' "$log" | head -n 8 | sed "s/^/$start_state: /"
    if ((status != 0)); then
        echo "gate BIST: FAIL from $start_state: the run ended with exit $status (see $log)"
    elif grep -q 'BENCH FAIL\|BENCH ERROR\|%Error\|Assertion failed' "$log" || ! grep -q '^BENCH PASS' "$log"; then
        echo "gate BIST: FAIL from $start_state: the bench does not pass (see $log)"
    elif ! grep -q '^BIST STATUS PASS' "$log"; then
        echo "gate BIST: FAIL from $start_state: the status words do not show a pass (see $log)"
    else
        echo "gate BIST: PASS from $start_state"
        continue
    fi
    failed=1
done
((failed == 0)) || fail "on $netlist ($built s to build, $((SECONDS - start)) s in all)"
echo "gate BIST: PASS on $netlist at a ${period_ns} ns core period ($built s to build, $((SECONDS - start)) s in all)"
