#!/bin/sh
# Builds the BIST unit bench and runs it on good memories and on each fault kind
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=$root/build/unit/bist
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

mkdir -p "$build"
verilator --binary --timing -j 4 -Wno-fatal -DFUNCTIONAL --timescale 1ns/1ps \
    --top-module tb_cld_bist --Mdir "$build/obj" -o tb_cld_bist \
    "$root/tests/unit/bist/kit_waivers.vlt" \
    "$kit/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$kit/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
    "$kit/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$kit/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    "$root/rtl/cld_sram_512x64.v" \
    "$root/rtl/cld_sram_256x64.v" \
    "$root/rtl/cld_sram_256x32.v" \
    "$root/rtl/cld_bist_collar.v" \
    "$root/rtl/cld_bist.v" \
    "$root/tests/unit/bist/tb_cld_bist.sv" > "$build/build.log" 2>&1 || {
    cat "$build/build.log"
    echo FAIL: bench build
    exit 1
}

# good memories, then one fault per run: read data bit, cell, address bit, last reads only
failed=0
while read -r name arguments; do
    "$build/obj/tb_cld_bist" $arguments > "$build/$name.log" 2>&1 || true
    result=$(grep -E '^(PASS|FAIL)' "$build/$name.log" | tail -n 1)
    echo "$name: ${result:-FAIL: no result}"
    case "$result" in
        PASS) ;;
        *) failed=1 ;;
    esac
done <<RUNS
good +fault=none
bank2_data_bit +fault=data +memory=2 +bit=17 +value=0
bank1_cell_upper_half +fault=cell +memory=1 +cell=400 +bit=63 +value=1
tag_cell +fault=cell +memory=4 +cell=37 +bit=5 +value=0
index1_address_bit +fault=address +memory=6 +bit=2 +value=0
dict_odd_data_bit +fault=data +memory=8 +bit=0 +value=1
dict_even_cell +fault=cell +memory=7 +cell=255 +bit=31 +value=1
index0_address_bit +fault=address +memory=5 +bit=7 +value=1
bank3_address_bit +fault=address +memory=3 +bit=8 +value=0
bank0_last_read +fault=late +memory=0 +bit=3 +value=1
RUNS

if [ $failed -ne 0 ]; then
    echo FAIL
    exit 1
fi
echo PASS
