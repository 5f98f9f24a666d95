#!/bin/sh
# Builds and runs the decode path unit bench; RTL_DIR overrides the RTL folder
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${RTL_DIR:-$root/rtl}
out=${OUT_DIR:-$root/build/decode/bench}
mkdir -p "$out"
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module cld_decode_tb \
    -Mdir "$out" -o cld_decode_tb \
    "$rtl/cld_token_align.v" "$rtl/cld_copy_engine.v" "$rtl/cld_line_buf.v" \
    "$root/tests/unit/decode/cld_decode_tb.sv" > "$out/build.log" 2>&1 || { cat "$out/build.log"; echo "BENCH FAIL (build)"; exit 1; }
cd "$root"
"$out/cld_decode_tb" "$@" | tee "$out/run.log"
grep "^BENCH" "$out/run.log" | tail -n 1 | grep -q "^BENCH PASS"
