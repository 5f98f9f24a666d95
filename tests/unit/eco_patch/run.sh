#!/bin/sh
# Runs the ECO patch script on the small netlists in tests/cases; OUT_DIR overrides the build folder
set -u
root=$(cd "$(dirname "$0")/../../.." && pwd)
cases=$root/tests/cases
out=${OUT_DIR:-$root/build/unit/eco_patch}
liberty=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
script=$root/flow/eco_patch.py
status=0
mkdir -p "$out"

if [ ! -f "$liberty" ]; then
    echo "FAIL: no Liberty at $liberty"
    exit 1
fi

patch_run() {
    name=$1
    shift
    rm -rf "$out/$name"
    python3 "$script" "$cases/eco_patch_base.v" "$cases/eco_patch_eco.v" "$@" "$out/$name" \
        > "$out/$name.log" 2>&1
}

expect_line() {
    name=$1
    file=$2
    line=$3
    if ! grep -qxF "$line" "$out/$name/$file"; then
        echo "$name: FAIL ($file lacks: $line)"
        status=1
    fi
}

# r1 is patched with a NAND of r0 and the inverted OR, which the final netlist already has
if patch_run changed "$cases/eco_patch_final.v" "$liberty"; then
    expect_line changed report.txt '  r1$_DFF_PN0_/D'
    expect_line changed report.txt 'Changed endpoints (1)'
    expect_line changed report.txt 'Patch cells (2)'
    expect_line changed report.txt '  sg13g2_inv_1             1'
    expect_line changed report.txt '  sg13g2_nand2_1           1'
    expect_line changed patch.tsv "$(printf 'input\tin0\teither')"
    expect_line changed patch.tsv "$(printf 'input\tin1\tr0.q')"
    expect_line changed patch.tsv "$(printf 'output\tout0\tr1$_DFF_PN0_/D\tnext1')"
    echo "changed: done"
else
    echo "changed: FAIL (see $out/changed.log)"
    status=1
fi

# With places, the buffered copy of the OR beside r1 is taken instead
if patch_run nearby "$cases/eco_patch_final.v" "$liberty" "$cases/eco_patch_locations.tsv"; then
    expect_line nearby patch.tsv "$(printf 'input\tin0\teither_copy')"
    echo "nearby: done"
else
    echo "nearby: FAIL (see $out/nearby.log)"
    status=1
fi

# The final netlist has (a & d) only ORed with a 16-bit zero compare, which even and biased random bits
# almost never reach: the patch must build a & d afresh, never take that net
rm -rf "$out/rare"
if python3 "$script" "$cases/eco_patch_rare_base.v" "$cases/eco_patch_rare_eco.v" "$cases/eco_patch_rare_final.v" \
    "$liberty" "$out/rare" > "$out/rare.log" 2>&1; then
    before=$status
    expect_line rare patch.tsv "$(printf 'input\tin0\ta.q')"
    expect_line rare patch.tsv "$(printf 'input\tin1\td.q')"
    expect_line rare report.txt '  sg13g2_and2_1            1'
    if grep -q "$(printf '\teither$')" "$out/rare/patch.tsv"; then
        echo "rare: FAIL (the patch takes the net either, which differs when the count is 0)"
        status=1
    fi
    test $status -ne $before || echo "rare: done"
else
    echo "rare: FAIL (see $out/rare.log)"
    status=1
fi

# An endpoint named as changed joins the patch although its function is the same
rm -rf "$out/named"
if python3 "$script" --changed 'r0*/D' "$cases/eco_patch_base.v" "$cases/eco_patch_eco.v" "$cases/eco_patch_final.v" \
    "$liberty" "$out/named" > "$out/named.log" 2>&1; then
    expect_line named report.txt 'Changed endpoints (2)'
    expect_line named report.txt '  r0$_DFF_PN0_/D'
    echo "named: done"
else
    echo "named: FAIL (see $out/named.log)"
    status=1
fi

# With the OR's nets avoided (as if they had wires on a frozen layer), the patch rebuilds the OR from a and c
rm -rf "$out/avoid"
if python3 "$script" --avoid "$cases/eco_patch_avoid.txt" "$cases/eco_patch_base.v" "$cases/eco_patch_eco.v" \
    "$cases/eco_patch_final.v" "$liberty" "$out/avoid" > "$out/avoid.log" 2>&1; then
    expect_line avoid patch.tsv "$(printf 'input\tin0\ta')"
    expect_line avoid patch.tsv "$(printf 'input\tin1\tc')"
    expect_line avoid report.txt '  sg13g2_nor2_1            1'
    if grep -q "$(printf '\teither')" "$out/avoid/patch.tsv"; then
        echo "avoid: FAIL (the patch takes an avoided net)"
        status=1
    fi
    echo "avoid: done"
else
    echo "avoid: FAIL (see $out/avoid.log)"
    status=1
fi

# A name that matches no endpoint is refused
rm -rf "$out/named_none"
if python3 "$script" --changed 'r9*' "$cases/eco_patch_base.v" "$cases/eco_patch_eco.v" "$cases/eco_patch_final.v" \
    "$liberty" "$out/named_none" > "$out/named_none.log" 2>&1; then
    echo "named_none: FAIL (accepted)"
    status=1
elif ! grep -qF -- '--changed r9* matches no endpoint' "$out/named_none.log"; then
    echo "named_none: FAIL (another error, see $out/named_none.log)"
    status=1
else
    echo "named_none: done (refused)"
fi

# Bad inputs must stop the script with the reason
bad_run() {
    name=$1
    final=$2
    message=$3
    if patch_run "$name" "$cases/$final" "$liberty"; then
        echo "$name: FAIL (accepted)"
        status=1
    elif ! grep -qF "$message" "$out/$name.log"; then
        echo "$name: FAIL (another error, see $out/$name.log)"
        status=1
    else
        echo "$name: done (refused)"
    fi
}
bad_run missing_register eco_patch_final_missing_register.v 'final netlist lacks 1 registers: r0$_DFF_PN0_'
bad_run unknown_cell eco_patch_final_unknown_cell.v 'unknown cell sg13g2_bufx_2'

if [ $status -ne 0 ]; then
    echo FAIL
    exit 1
fi
echo PASS
