#!/bin/sh
# Build and run the core unit benches; each must end with PASS. RTL_DIR and OUT_DIR override the RTL and build folders
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
out=${OUT_DIR:-$root/build/core}
kit=/opt/pdk/ihp-sg13g2/libs.ref
mkdir -p "$out"
status=0

run() {
    name=$1
    top=$2
    shift 2
    rm -rf "$out/$name"
    if ! verilator --binary --timing -j 4 --x-initial unique -Wno-fatal -Wno-lint -Wno-style --top-module "$top" \
            -Mdir "$out/$name" "$@" > "$out/$name.build.log" 2>&1; then
        echo "$name: FAIL (build, see $out/$name.build.log)"
        status=1
        return
    fi
    (cd "$root" && "$out/$name/V$top" +verilator+rand+reset+2 > "$out/$name.log" 2>&1)
    if grep -qx "PASS" "$out/$name.log" && ! grep -q "FAIL" "$out/$name.log"; then
        echo "$name: PASS"
    else
        echo "$name: FAIL (see $out/$name.log)"
        status=1
    fi
}

core_units="$root/tests/unit/core/tb_lookup.sv $root/tests/unit/core/tb_sram.sv $rtl/cld_lookup.v
    $rtl/cld_order_queue.v $rtl/cld_resp.v $rtl/cld_miss_slots.v $rtl/cld_fill.v"
kit_models="-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v -v $kit/sg13g2_stdcell/verilog/sg13g2_udp.v
    -v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v -v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v
    -v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
    -v $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
benches=${*:-"tb_miss_slots tb_miss_slots_2 tb_miss_slots_6 tb_lookup tb_lookup_2 tb_lookup_6 tb_order_queue tb_core"}
for bench in $benches; do
    case $bench in
        tb_miss_slots)
            run tb_miss_slots tb_miss_slots "$root/tests/unit/core/tb_miss_slots.sv" "$rtl/cld_miss_slots.v" ;;
        tb_miss_slots_2)
            run tb_miss_slots_2 tb_miss_slots -GMISS_SLOTS=2 "$root/tests/unit/core/tb_miss_slots.sv" "$rtl/cld_miss_slots.v" ;;
        tb_miss_slots_6)
            run tb_miss_slots_6 tb_miss_slots -GMISS_SLOTS=6 "$root/tests/unit/core/tb_miss_slots.sv" "$rtl/cld_miss_slots.v" ;;
        tb_lookup)
            run tb_lookup tb_lookup --assert $core_units ;;
        tb_lookup_2)
            run tb_lookup_2 tb_lookup --assert -GMISS_SLOTS=2 -GTICKETS=4 -GREQUESTS=5000 $core_units ;;
        tb_lookup_6)
            run tb_lookup_6 tb_lookup --assert -GMISS_SLOTS=6 -GREQUESTS=5000 $core_units ;;
        tb_order_queue)
            run tb_order_queue tb_order_queue --assert "$root/tests/unit/core/tb_order_queue.sv" "$rtl/cld_order_queue.v" ;;
        tb_core)
            run tb_core tb_core --timescale 1ns/1ps -Wno-SPECIFYIGN -DFUNCTIONAL "$root/tests/unit/core/tb_core.sv" \
                -y "$rtl" $kit_models ;;
        *)
            echo "$bench: FAIL (unknown bench)"
            status=1 ;;
    esac
done
exit $status
