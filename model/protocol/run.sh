#!/bin/bash
# Build and check the protocol models; any error, time-out or missing tool fails.
set -u

here=$(cd "$(dirname "$0")" && pwd)
out=${MODEL_OUT:-$here/../../build/model}
threads=${MODEL_THREADS:-4}
limit=${MODEL_TIME_LIMIT:-300}
models=${*:-messages pipeline}

for tool in rumur cc timeout; do
  if ! command -v "$tool" >/dev/null; then
    echo "FAIL: $tool not found (apt-get install rumur gcc)"
    exit 1
  fi
done
mkdir -p "$out" || exit 1

failed=0
for model in $models; do
  source_file=$here/$model.m
  verifier=$out/$model
  log=$out/$model.log

  if ! rumur --deadlock-detection off --threads "$threads" \
       --output "$verifier.c" "$source_file" >"$log" 2>&1; then
    echo "FAIL: $model: model does not compile"
    tail -5 "$log"
    failed=1
    continue
  fi

  if ! cc -O2 -mcx16 -o "$verifier" "$verifier.c" -lpthread >>"$log" 2>&1; then
    echo "FAIL: $model: verifier does not build"
    tail -5 "$log"
    failed=1
    continue
  fi

  start=$(date +%s)
  timeout "$limit" "$verifier" >"$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(sed -n 's/^[[:space:]]*\([0-9]*\) states,.*/\1/p' "$log" | tail -1)

  # the verifier exits 0 even when a cover goes unhit, so read its status too
  if [ $status -eq 124 ]; then
    echo "FAIL: $model: no result within $limit s"
    failed=1
  elif [ $status -ne 0 ] || ! grep -q "No error found" "$log"; then
    echo "FAIL: $model: $(grep -m1 -A2 'error trace for\|Status:' "$log" | tr -s ' \t\n' ' ')"
    echo "  trace in $log"
    failed=1
  else
    echo "PASS: $model: ${states:-?} states in $seconds s"
  fi
done
exit $failed
