#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")"

for tool in rumur cc timeout; do
  command -v "$tool" >/dev/null || { echo "MURPHI FAIL: $tool missing"; exit 1; }
done
mkdir -p bin

failed=0
for model in exchange merge_pipeline reload; do
  rumur --threads 2 --deadlock-detection stuck --colour off --output "$model.c" "$model.m"
  cc -std=c11 -O2 -mcx16 -o "bin/$model" "$model.c" -lpthread

  # a time-out, an error, a deadlock, an unproved liveness or a cover never hit all end non-zero
  set +e
  timeout 300 "bin/$model" > "bin/$model.log" 2>&1
  result=$?
  set -e
  explored=$(grep -E '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "bin/$model.log" | tr -s ' \t' ' ' || true)
  if [ "$result" -eq 0 ] && grep -q 'No error found' "bin/$model.log"; then
    echo "MURPHI PASS: $model:$explored"
  elif [ "$result" -eq 124 ]; then
    echo "MURPHI FAIL: $model timed out after 300 s"
    failed=1
  else
    echo "MURPHI FAIL: $model (exit $result), see model/murphi/bin/$model.log"
    failed=1
  fi
done
exit "$failed"
