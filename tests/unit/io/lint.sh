#!/bin/sh
# Lint of the clock, reset, crossing and I/O modules against the kit's cell models (OUT=folder for the logs)
set -e
cd "$(dirname "$0")/../../.."

kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
for file in "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" "$kit/sg13g2_io/verilog/sg13g2_io.v"; do
    if [ ! -f "$file" ]; then
        echo "FAIL: missing kit model $file"
        exit 1
    fi
done

models="-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v -v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v -v $kit/sg13g2_io/verilog/sg13g2_io.v"
for size in 512x64 256x64 256x32; do
    models="$models -v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_${size}_c2_bm_bist.v"
done
models="$models -v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

# The kit's models carry specify blocks that Verilator skips, and they set a timescale that ours lack.
options="--lint-only -Wall -Wno-SPECIFYIGN --timescale 1ns/1ps -DFUNCTIONAL tests/unit/io/waivers.vlt -y rtl"

tops="cld_sync cld_reset_sync cld_clock_mux cld_clock_buffer cld_clock_gate cld_scan_mux cld_async_fifo
      cld_clk_rst cld_host_if cld_flash_seq cld_flash_capture
      cld_sram_512x64 cld_sram_256x64 cld_sram_256x32"
if [ -f rtl/cld_core.v ]; then
    tops="$tops cld_chip"
fi

out=${OUT:-build/io}
mkdir -p "$out"
status=0
for top in $tops; do
    if verilator $options $models --top-module $top "rtl/$top.v" > "$out/lint_$top.log" 2>&1; then
        echo "PASS: lint $top"
    else
        echo "FAIL: lint $top"
        grep -E '^%' "$out/lint_$top.log" | head -20
        status=1
    fi
done
exit $status
