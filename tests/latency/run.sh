#!/bin/bash
# Critical-word latency of a miss at both speed grades
# usage: tests/latency/run.sh [+plusarg ...]   (OUT_DIR=folder for the build and logs, default build/latency;
# SOURCE_DIR=folder that holds rtl/ and tb/, default the checkout, for example an ECO's patched copy;
# the plusargs go to both grades' runs, for example +phases=8)
set -u

cd "$(dirname "$0")/../.."
out=${OUT_DIR:-build/latency}
source_dir=${SOURCE_DIR:-.}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

fail() {
    echo "latency: FAIL: $*"
    exit 1
}

# core periods of the two grades
period_of() {
    python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$1"
}
slow=$(period_of design.json) || fail "no core period in design.json"
fast=$(period_of design_133.json) || fail "no core period in design_133.json"

kit_models=(
    "$kit/sg13g2_io/verilog/sg13g2_io.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
)
for model in "${kit_models[@]}"; do
    [[ -f $model ]] || fail "kit model $model not found"
done
command -v verilator > /dev/null || fail "verilator not found"

# The kit's pad models declare the pad inout, which Verilator takes on the chip's input ports only with
# ASSIGNIN waived.
rm -rf "$out"
mkdir -p "$out"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
        -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-ASSIGNIN -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$out/obj" \
        --top-module cld_latency_tb -o bench --x-initial unique --x-assign unique -j 4 \
        -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=" -I"$source_dir/tb" "${kit_models[@]}" "$source_dir"/rtl/*.v \
        "$source_dir"/tb/cld_tb_pkg.sv "$source_dir"/tb/cld_flash_model.sv "$source_dir"/tb/cld_host_model.sv tests/latency/latency_tb.sv \
        > "$out/build.log" 2>&1; then
    tail -n 20 "$out/build.log"
    fail "the bench does not build (see $out/build.log)"
fi

# A run passes when it exits 0, reports no error and ends with PASS before the simulator's report.
run() {
    local log=$1
    shift
    local status=0
    timeout 60 "$out/obj/bench" +verilator+seed+1 +verilator+rand+reset+2 "$@" > "$log" 2>&1 || status=$?
    ((status == 0)) && [[ $(grep -v '^- ' "$log" | tail -n 1) == PASS ]] && ! grep -q 'BENCH ERROR' "$log"
}

for period in $slow $fast; do
    log=$out/run_$period.log
    if ! run "$log" +period_ns="$period" "$@"; then
        grep -m 5 'BENCH ERROR\|%Error\|FAIL' "$log"
        fail "run at $period ns (see $log)"
    fi
    grep '^ROW' "$log" | sed 's/^ROW //'
    grep '^SUMMARY' "$log"
    echo
done

# gain of the faster grade, case by case
awk -v slow="$slow" -v fast="$fast" '
    !/^ROW *[0-9]/ {
        next
    }
    FNR == NR {
        row[$2] = $2 " " $4 " " $5 " " $6 " " $7
        before[$2] = $9
        next
    }
    $2 in before {
        if (count == 0)
            printf "case  line     word  index  length  %12s  %12s  gain_ns  gain_cycles\n", "at_" slow "_ns", "at_" fast "_ns"
        split(row[$2], field, " ")
        printf "%4d  %-7s  %4d  %5s  %6d  %12.1f  %12.1f  %7.1f  %11.2f\n", field[1], field[2], field[3], field[4],
            field[5], before[$2], $9, before[$2] - $9, (before[$2] - $9) / 10
        total += before[$2] - $9
        count++
    }
    END {
        if (count > 0)
            printf "mean gain at %s ns: %.1f ns (%.2f host cycles) over %d cases\n", fast, total / count, total / count / 10, count
    }' "$out/run_$slow.log" "$out/run_$fast.log"
echo

# bad inputs: a time-out too short for any miss, and a flash byte flipped on its way out
if run "$out/run_timeout.log" +period_ns="$slow" +timeout_ns=200; then
    fail "a 200 ns time-out passed"
fi
grep -q 'time-out' "$out/run_timeout.log" || fail "the short time-out failed without a time-out message (see $out/run_timeout.log)"
echo "bad input refused: 200 ns time-out"
if run "$out/run_flip.log" +period_ns="$slow" +flip_case=1; then
    fail "a flipped flash byte passed"
fi
grep -q 'host: word' "$out/run_flip.log" || fail "the flipped flash byte failed without a word mismatch (see $out/run_flip.log)"
echo "bad input refused: flipped flash byte in case 1"

echo PASS
