#!/usr/bin/env bash
# ingress latency of tve_top from tb/tve_latency_tb.sv, with the round trips of
# tb/tve_bench_checks.sv bound inside the hierarchy
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "LATENCY FAIL $1"
  exit 1
}

command -v verilator >/dev/null || fail "verilator missing"

ingress_bound=${INGRESS_BOUND:-4}
round_trip_bound=${ROUND_TRIP_BOUND:-9}
out=${LATENCY_OUT:-${BUILD:-build}/latency}
rm -rf "$out"
mkdir -p "$out"

sources=$(python3 tools/rtl_files.py tve_top) || fail "no source list"
mapfile -t sources <<< "$sources"

verilator --binary --timing --assert --timescale 1ns/1ps -j "${JOBS:-2}" -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Werror-IMPLICIT --top-module tve_latency_tb -Mdir "$out/obj" -o tve_latency_tb \
  "${sources[@]}" tb/tve_latency_tb.sv tb/tve_bench_checks.sv > "$out/build.log" 2>&1 \
  || { tail -n 20 "$out/build.log"; fail "bench does not build"; }

# the bench stops itself and the limit only catches a hang
# verilator's own $finish notice is dropped so that the verdicts are the last lines
status=0
timeout 600 "$out/obj/tve_latency_tb" +verilator+quiet +ingress_bound="$ingress_bound" \
  +round_trip_bound="$round_trip_bound" > "$out/run.log" 2>&1 || status=$?
grep -vE '^- [^ ]+:[0-9]+: Verilog \$finish$' "$out/run.log" > "$out/log.txt" || true
cat "$out/log.txt"
[ "$status" -eq 0 ] || fail "bench stopped with status $status"
grep -qE '%Error|Assertion failed' "$out/log.txt" && fail "a bound check failed"

figures=$(grep -cE '^FIGURE (ingress_latency_lane[0-3]|round_trip_max_boundary[0-2]) [0-9]+$' "$out/log.txt" || true)
[ "$figures" -eq 7 ] || fail "$figures of 7 figures measured"
grep -qx 'LATENCY PASS' "$out/log.txt" || fail "bench verdict is not LATENCY PASS"
[ "$(grep "^ROUND TRIP" "$out/log.txt" | tail -n 1)" = "ROUND TRIP PASS" ] || fail "round-trip verdict is not ROUND TRIP PASS"
echo "LATENCY SCRIPT PASS"
