#!/bin/bash
# Runs every check of a landing in order and counts them; any failure fails the run
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=""
misses=""

# Own checks that are known to fail stand in signoff/pending under a key without a colon
listed() {
  [ -f signoff/pending ] && awk -v key="$1" '$1 == key {found = 1} END {exit !found}' signoff/pending
}

check() {
  local name=$1
  shift
  local log=build/ci/$name.log
  local start=$SECONDS
  if "$@" > "$log" 2>&1; then
    if listed "$name"; then
      failed=$((failed + 1))
      failures="$failures $name"
      echo "FAIL $name ($((SECONDS - start)) s): it passes, so its row in signoff/pending must go"
      return
    fi
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  elif listed "$name"; then
    misses="$misses $name"
    echo "MISS $name ($((SECONDS - start)) s), listed in signoff/pending; last lines of $log:"
    tail -n 10 "$log" | sed 's/^/    /'
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/    /'
  fi
}

check model_selftest tclsh model/selftest.tcl
check cases_current make cases-check
check message_ids make check-message-ids
check pinout_cases make check-pinout-cases
check unit_io tests/unit/io/run.sh
check unit_decode tests/unit/decode/run.sh
check unit_core tests/unit/core/run.sh
check unit_bist tests/unit/bist/run.sh
check signoff_function make signoff-ci
check grade_design make check-design-grade
check signoff_function_133 make signoff-ci-grade
check eco_patches make eco-sources
check eco_patch_case make eco-patch-case
check unit_eco_patch tests/unit/eco_patch/run.sh
check signoff_function_eco1 make signoff-ci-eco
check signoff_function_eco2 make signoff-ci-eco FLOW_VARIANT=eco2
check bench_slots tests/slots/run.sh
check flow_place make place
check placement_timing make place-timing
check spares make check-spares
check equivalence make equivalence
check signoff_early make early
check floorplan_targets make check-floorplan
check scan_shift make check-scan CHECK_NETLIST=build/flow/place/cld_chip.v
check four_state make check-fourstate CHECK_NETLIST=build/flow/place/cld_chip.v
check flow_place_133 make place GRADE=133
check placement_timing_133 make place-timing GRADE=133
check spares_133 make check-spares GRADE=133
check signoff_early_133 make early GRADE=133

echo "failed:${failures:- none}"
echo "listed misses:${misses:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
