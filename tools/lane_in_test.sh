#!/usr/bin/env bash
# directed tests of tve_lane_in under verilator; an optional argument names
# another copy of the lane input to test in place of rtl/tve_lane_in.sv
set -uo pipefail
cd "$(dirname "$0")/.."

rtl=${1:-${LANE_IN_RTL:-rtl/tve_lane_in.sv}}
BUILD=${BUILD:-build}
out=$BUILD/lane_in_test
time_limit=${LANE_IN_TIMEOUT:-120}
tests=(fill reset second marked ring_reset)

fail() {
  echo "$1"
  echo "LANE IN TEST FAIL"
  exit 1
}

for tool in verilator make timeout g++; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
[ -s "$rtl" ] || fail "missing $rtl"

# build
name=$(basename "$rtl" .sv)
obj=$out/obj_$name
mkdir -p "$obj"
verilator --binary --timing --timescale 1ns/100ps -j 4 -Wno-fatal \
  --top-module tve_lane_in_tb -Mdir "$obj" -o sim \
  rtl/tve_pkg.sv "$rtl" tb/tve_lane_in_tb.sv > "$out/build_$name.log" 2>&1 \
  || { tail -n 30 "$out/build_$name.log"; fail "build failed, see $out/build_$name.log"; }
[ -x "$obj/sim" ] || fail "no simulator binary in $obj"

# run
passed=0
failed=0
for test in "${tests[@]}"; do
  log=$out/${name}_$test.log
  timeout "$time_limit" "$obj/sim" +test="$test" > "$log" 2>&1
  status=$?
  verdict=$(grep -E "^$test: (PASS|FAIL)" "$log" | tail -n 1)
  if [ "$status" -eq 124 ]; then
    echo "$test: FAIL (timed out after $time_limit s)"
    failed=$((failed + 1))
  elif [ -z "$verdict" ]; then
    echo "$test: FAIL (no verdict, exit status $status)"
    failed=$((failed + 1))
  elif [ "$status" -ne 0 ] || [[ "$verdict" != "$test: PASS"* ]]; then
    echo "$verdict"
    grep -E "^$test: error" "$log" | head -n 5 | sed 's/^/  /'
    failed=$((failed + 1))
  else
    echo "$verdict"
    passed=$((passed + 1))
  fi
done

echo "$passed passed, $failed failed"
if [ "$failed" -ne 0 ]; then
  echo "LANE IN TEST FAIL ($rtl)"
  exit 1
fi
echo "LANE IN TEST PASS ($rtl)"
