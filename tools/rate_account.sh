#!/usr/bin/env bash
# cycle account of the slices on a bench test, from tb/tve_rate_probe.sv bound into every slice
# usage: tools/rate_account.sh [TEST]   (default surface; RTL=dir overrides rtl/, OUT=dir or BUILD=dir the build folder)
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "RATE ACCOUNT FAIL $1"
  exit 1
}

command -v verilator >/dev/null || fail "verilator missing"

test_name=${1:-surface}
rtl=${RTL:-rtl}
out=${OUT:-${BUILD:-build}/rate_account}
case "$test_name" in
  surface) windows=surface,isolated ;;
  large) windows=large ;;
  *) fail "test $test_name has no rate window" ;;
esac

rm -rf "$out"
mkdir -p "$out"

sources=$(python3 tools/rtl_files.py tve_top) || fail "no source list"
mapfile -t sources <<< "${sources//rtl\//$rtl/}"

# a bound port left on a name that the design no longer has would become an implicit net
verilator --binary --timing --timescale 1ns/1ps -j "${JOBS:-2}" -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Werror-IMPLICIT \
  --top-module tve_tb -Mdir "$out/obj" -o tve_tb \
  "${sources[@]}" tb/tve_tb.sv tb/tve_rate_probe.sv > "$out/build.log" 2>&1 \
  || { tail -n 20 "$out/build.log"; fail "bench does not build"; }

status=0
timeout 600 "$out/obj/tve_tb" +verilator+quiet +test="$test_name" +period_ns=0.941 \
  > "$out/run.log" 2>&1 || status=$?
grep -E '^(FIGURE|BENCH)' "$out/run.log" || true
[ "$status" -eq 0 ] || fail "bench stopped with status $status"
grep -q '^BENCH FAIL' "$out/run.log" && fail "bench failed"
grep -q '^BENCH PASS$' "$out/run.log" || fail "no BENCH PASS"

python3 tools/rate_account.py "$out/run.log" "$windows"
