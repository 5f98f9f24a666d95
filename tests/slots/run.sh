#!/bin/bash
# Reset, random and hazard runs of the top-level bench at other MISS_SLOTS values (default 2 and 6)
set -eu

cd "$(dirname "$0")/../.."
root=$PWD
out=$root/build/slots_bench
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
sizes=${*:-2 6}
jobs=4

fail() {
    echo "slots: $*" >&2
    exit 1
}

for size in $sizes; do
    [[ $size =~ ^[0-9]+$ ]] && ((size >= 2 && size <= 6)) || fail "MISS_SLOTS $size is outside 2 to 6"
done
command -v verilator > /dev/null || fail "verilator not found"
[[ $(verilator --version) =~ ^Verilator\ 5 ]] || fail "needs Verilator 5, found: $(verilator --version)"

# bench files and runs from design.json
read_design() {
    python3 - "$1" << 'EOF'
import json
import sys
design = json.load(open("design.json"))
bench = design["bench"]
if sys.argv[1] == "files":
    print(" ".join(bench["files"]))
elif sys.argv[1] == "clock":
    print(design["clocks"][0]["period_ns"])
else:
    for plusargs in bench["plusargs"]:
        if plusargs.split()[0] in ("+test=reset_host", "+test=reset_core", "+test=reset_sweep", "+test=random",
                                   "+test=hazards"):
            print(plusargs)
EOF
}
bench_files=$(read_design files)
period_ns=$(read_design clock)
mapfile -t runs < <(read_design runs)
((${#runs[@]} == 7)) || fail "expected 7 reset, random and hazard runs in design.json, found ${#runs[@]}"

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

# RTL copy with the new default
prepare() {
    local size=$1
    local dir=$out/$size
    rm -rf "$dir"
    mkdir -p "$dir"
    cp -r rtl "$dir/rtl"
    sed -i -E "s/^(\s*parameter MISS_SLOTS = )[0-9]+(\s*,?\s*)$/\1$size\2/" "$dir/rtl/cld_core.v"
    grep -Eq "^\s*parameter MISS_SLOTS = $size\s*,?\s*$" "$dir/rtl/cld_core.v" ||
        fail "MISS_SLOTS $size did not take in $dir/rtl/cld_core.v"
    local changed
    local expected=1
    changed=$(diff -r rtl "$dir/rtl" | grep -c '^>' || true)
    grep -Eq "^\s*parameter MISS_SLOTS = $size\s*,?\s*$" rtl/cld_core.v && expected=0
    ((changed == expected)) || fail "the copy for $size differs from rtl/ in $changed lines, not $expected"
}

# Sign-off's flags. The kit's pad models declare the pad inout, which Verilator rejects on the chip's input
# ports unless ASSIGNIN is waived; sign-off writes its own pad models instead.
build() {
    local size=$1
    local dir=$out/$size
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
        -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-ASSIGNIN -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$dir/obj" \
        --prefix Vbench --top-module cld_tb -o bench --x-initial unique --x-assign unique --output-groups 4 \
        --output-split-cfuncs 1000 -j $jobs -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=" \
        -I"$root/tb" -I"$dir/rtl" -I"$root" "${kit_models[@]}" "$dir"/rtl/*.v $bench_files > "$dir/build.log" 2>&1
}

# A run passes as in sign-off: its last line before the simulator's report is BENCH PASS, with no failure.
run() {
    local size=$1
    local plusargs=$2
    local name=${plusargs//+/}
    name=${name// /,}
    local log=$out/$size/run.$name.log
    local status=0
    timeout 60 "$out/$size/obj/bench" +verilator+seed+1 $plusargs +period_ns=$period_ns > "$log" 2>&1 || status=$?
    if ((status == 0)) && [[ $(grep -v '^- ' "$log" | tail -n 1) == "BENCH PASS" ]] &&
        ! grep -Eq 'BENCH FAIL|%Error|Assertion failed' "$log"; then
        echo "PASS  MISS_SLOTS $size $name"
    else
        echo "FAIL  MISS_SLOTS $size $name (exit $status): $(grep -m 1 'BENCH ERROR\|%Error\|Assertion' "$log" || tail -n 1 "$log")"
        touch "$log.failed"
    fi
}

for size in $sizes; do
    prepare "$size"
done

pids=()
for size in $sizes; do
    build "$size" &
    pids+=($!)
done
for index in "${!pids[@]}"; do
    size=$(echo $sizes | cut -d' ' -f$((index + 1)))
    wait "${pids[$index]}" || fail "build at MISS_SLOTS $size failed, see $out/$size/build.log"
done

# the runs, four at a time
for size in $sizes; do
    for plusargs in "${runs[@]}"; do
        while (($(jobs -rp | wc -l) >= jobs)); do
            wait -n || true
        done
        run "$size" "$plusargs" &
    done
done
wait

failures=0
for size in $sizes; do
    failures=$((failures + $(find "$out/$size" -name '*.failed' | wc -l)))
done
((failures == 0)) || fail "$failures runs failed"
echo "slots: every run passed at MISS_SLOTS $sizes"
