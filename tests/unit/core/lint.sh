#!/bin/sh
# Lint the whole core with every warning on; kit cells, SRAMs and pads are read as models
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
kit=/opt/pdk/ihp-sg13g2/libs.ref
out=$root/build/core
mkdir -p "$out"
# the 256x32 model lacks a final newline, which defeats the waiver below
mkdir -p "$out/kit"
{ cat "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"; echo; } > "$out/kit/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
sources=$(ls "$root"/rtl/cld_*.v | grep -v '/cld_chip\.v$')
for slots in 2 4 6; do
    if verilator --lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps --top-module cld_core -GMISS_SLOTS=$slots \
            "$root/tests/unit/core/lint.vlt" $sources \
            -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
            -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
            -v "$out/kit/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
            -v "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
            -v "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" \
            -v "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
            -v "$kit/sg13g2_io/verilog/sg13g2_io.v" > "$out/lint_$slots.log" 2>&1; then
        echo "lint MISS_SLOTS=$slots: clean"
    else
        echo "lint MISS_SLOTS=$slots: FAIL"
        grep "^%" "$out/lint_$slots.log" | head -40
        exit 1
    fi
done
