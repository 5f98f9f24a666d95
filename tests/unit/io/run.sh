#!/bin/sh
# Build and run the I/O unit benches; every run must end in a PASS line
# usage: tests/unit/io/run.sh [bench ...]   (RTL=folder takes the modules from another folder, OUT=folder
# holds the builds and logs instead of build/io)
# The benches take their synchronizers from cld_sync_metastable.sv, which can settle a changing bit
# one cycle late at random, so that the crossings are tested against both outcomes of a first stage.
cd "$(dirname "$0")/../../.."

rtl=${RTL:-rtl}
out=${OUT:-build/io}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
benches=${*:-fifo_tb flash_tb host_tb sram_tb}
models="-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v -v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
for size in 512x64 256x64 256x32; do
    models="$models -v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_${size}_c2_bm_bist.v"
done
models="$models -v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"

runs_of() {
    case $1 in
        flash_tb) echo "test=skew0 test=skew45 test=resets+metastable" ;;
        host_tb) echo "test=traffic test=resets+metastable test=races+metastable" ;;
        sram_tb) echo "test=default" ;;
        *) echo "test=default+metastable" ;;
    esac
}

status=0
for bench in $benches; do
    folder=$out/$bench
    rm -rf "$folder"
    mkdir -p "$folder"
    if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
            --x-initial unique -DFUNCTIONAL --Mdir "$folder/obj" -o "$bench" --top-module "$bench" \
            -y "$rtl" $models tests/unit/io/cld_sync_metastable.sv "tests/unit/io/$bench.sv" > "$folder/build.log" 2>&1; then
        echo "FAIL: $bench does not build (see $folder/build.log)"
        status=1
        continue
    fi
    seed=1
    for run in $(runs_of "$bench"); do
        log=$folder/$(echo "$run" | tr '=+' '_.').log
        "$folder/obj/$bench" $(echo "+$run" | sed 's/+/ +/g') +verilator+rand+reset+2 "+verilator+seed+$seed" > "$log" 2>&1
        seed=$((seed + 1))
        last=$(grep -v "^- " "$log" | tail -n 1)
        if echo "$last" | grep -q '^PASS' && ! grep -q '^FAIL' "$log"; then
            echo "$last"
        else
            grep '^FAIL' "$log" | head -5
            grep -q '^FAIL' "$log" || echo "FAIL: $bench +$run ended without PASS: $last"
            status=1
        fi
    done
done
exit $status
