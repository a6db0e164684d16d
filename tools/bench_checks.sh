#!/usr/bin/env bash
# every run of the top-level bench with the assertions of tb/tve_bench_checks.sv bound inside the RTL
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "BENCH CHECKS FAIL $1"
  exit 1
}

command -v verilator >/dev/null || fail "verilator missing"

out=${BUILD:-build}/bench_checks
jobs=${JOBS:-2}
rm -rf "$out"
mkdir -p "$out"

sources=$(python3 tools/rtl_files.py tve_top) || fail "no source list"
mapfile -t sources <<< "$sources"

# the bind statements reach inside the design, which the signoff bench does not allow,
# so these runs are built here
verilator --binary --timing --assert --timescale 1ns/1ps -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT --x-initial unique --x-assign unique --top-module tve_tb -Mdir "$out/obj" -o tve_tb \
  "${sources[@]}" tb/tve_tb.sv tb/tve_bench_checks.sv > "$out/build.log" 2>&1 \
  || { tail -n 20 "$out/build.log"; fail "bench does not build"; }

runs=$(python3 -c 'import json; print("\n".join(json.load(open("designs/tve_top.json"))["bench"]["plusargs"]))') \
  || fail "no run list"
mapfile -t runs <<< "$runs"
period=$(python3 -c 'import json; print(json.load(open("designs/tve_top.json"))["clocks"][0]["period_ns"])') \
  || fail "no clock period"
[ "${#runs[@]}" -gt 0 ] || fail "no runs"

failed=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$out/$name.log"
  status=0
  # shellcheck disable=SC2086
  timeout 120 "$out/obj/tve_tb" $run +period_ns="$period" > "$log" 2>&1 || status=$?
  largest=$(grep -oE '[0-9]+ accesses in one bank for one node' "$log" | sort -n | tail -n 1 | cut -d' ' -f1)
  verdict=$(grep -vE '^- ' "$log" | tail -n 1)
  if [ "$status" -ne 0 ] || [ "$verdict" != "BENCH PASS" ] \
     || grep -qE 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    echo "FAIL  $name (status $status): $(grep -m 1 -E 'BENCH FAIL|%Error|Assertion failed' "$log" || echo "$verdict")"
    failed=1
  else
    echo "PASS  $name, at most ${largest:-0} accesses in a bank for a node"
  fi
done

[ "$failed" -eq 0 ] || fail "a run failed"
echo "BENCH CHECKS PASS"
