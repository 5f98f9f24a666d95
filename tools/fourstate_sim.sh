#!/bin/bash
# Four-state simulation with poppy, on the RTL or on a netlist, with the kit's cell, pad and SRAM models
# usage: tools/fourstate_sim.sh LOG SECONDS TOP [-IFOLDER | +PLUSARG | FILE] ...
# Exits with poppy's status (1 on $error or a failed assertion), 124 past the time limit, and 2 when it
# cannot start.
set -u

log=$1
seconds=$2
top=$3
shift 3
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref

command -v poppy > /dev/null || { echo "poppy not found" > "$log"; exit 2; }
models=(
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$kit/sg13g2_io/verilog/sg13g2_io.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
)
for size in 512x64 256x64 256x32; do
    models+=("$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_${size}_c2_bm_bist.v")
done
for model in "${models[@]}"; do
    [[ -f $model ]] || { echo "kit model $model not found" > "$log"; exit 2; }
done

# Netlists run from X on the kit's models without their specify blocks, whose zero delays and checks add
# nothing here.
timeout "$seconds" poppy sim --top "$top" --timescale 1ns/1ps --threads 4 --build-threads 4 -nospecify -DFUNCTIONAL \
    "${models[@]}" "$@" > "$log" 2>&1
