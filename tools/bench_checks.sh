#!/usr/bin/env bash
# every run of the top-level bench with the checks of tb/tve_bench_checks.sv bound inside the RTL
# CHECK_PLUSARGS is added to every run (e.g. +round_trip_bound=7 or +release_delay_bound=20 to see a bound fail)
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "BENCH CHECKS FAIL $1"
  exit 1
}

command -v verilator >/dev/null || fail "verilator missing"

out=${BENCH_CHECKS_OUT:-${BUILD:-build}/bench_checks}
jobs=${JOBS:-2}
rm -rf "$out"
mkdir -p "$out"

sources=$(python3 tools/rtl_files.py tve_top) || fail "no source list"
mapfile -t sources <<< "$sources"

# the bind statements reach inside the design, which the signoff bench does not allow,
# so these runs are built here
# a bound port left on a name that the design no longer has would become an implicit net
verilator --binary --timing --assert --timescale 1ns/1ps -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
  -Wno-UNOPTFLAT -Werror-IMPLICIT --x-initial unique --x-assign unique --top-module tve_tb \
  -Mdir "$out/obj" -o tve_tb \
  "${sources[@]}" tb/tve_tb.sv tb/tve_bench_checks.sv > "$out/build.log" 2>&1 \
  || { tail -n 20 "$out/build.log"; fail "bench does not build"; }

runs=$(python3 -c 'import json; print("\n".join(json.load(open("designs/tve_top.json"))["bench"]["plusargs"]))') \
  || fail "no run list"
mapfile -t runs <<< "$runs"
# cases written for release 1.1, beyond the twelve runs of the top's signoff bench, the
# edges run, whose place in that bench the reload run takes, and the cases of release 1.3
runs+=("+test=limit" "+test=exchange" "+test=reuse" "+test=edges" "+test=order" "+test=held_frame_end"
  "+test=release_order" "+test=walk_window" "+test=unshown_frame_end")
period=$(python3 -c 'import json; print(json.load(open("designs/tve_top.json"))["clocks"][0]["period_ns"])') \
  || fail "no clock period"
[ "${#runs[@]}" -gt 0 ] || fail "no runs"

failed=0
measured=0
released=0
for run in "${runs[@]}"; do
  name=$(echo "$run" | sed 's/^+//; s/ +/,/g')
  log="$out/$name.log"
  status=0
  # shellcheck disable=SC2086
  timeout 120 "$out/obj/tve_tb" $run +period_ns="$period" ${CHECK_PLUSARGS:-} > "$log" 2>&1 || status=$?

  accesses=$(grep -oE '[0-9]+ accesses in one bank for one node' "$log" | sort -n | tail -n 1 | cut -d' ' -f1 || true)
  queued=$(grep -oE '[0-9]+ returns queued' "$log" | sort -n | tail -n 1 | cut -d' ' -f1 || true)
  verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1 || true)
  round_trip=$(grep -E '^ROUND TRIP (PASS|FAIL)$' "$log" | tail -n 1 || true)
  grep -E '^FIGURE (completing|round_trip|paired|released)_' "$log" | sed "s/^FIGURE /FIGURE $name /" \
    >> "$out/figures.txt" || true
  if grep -qE '^FIGURE round_trip_max_boundary' "$log"; then
    measured=1
  fi
  if grep -qE '^FIGURE released_from_release_max_boundary' "$log"; then
    released=1
  fi

  if [ "$status" -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || [ "$round_trip" != "ROUND TRIP PASS" ] \
     || grep -qE 'BENCH FAIL|ROUND TRIP FAIL|%Error|Assertion failed' "$log"; then
    reason=$(grep -m 1 -E 'BENCH FAIL|ROUND TRIP FAIL|%Error|Assertion failed' "$log" \
             || echo "${verdict:-no bench verdict}, ${round_trip:-no round-trip verdict}")
    echo "FAIL  $name (status $status): $reason"
    failed=1
  else
    trips=$(grep -E '^FIGURE round_trip_max_boundary' "$log" | awk '{print $3}' | sort -n | tail -n 1 || true)
    waits=$(grep -E '^FIGURE released_from_release_max_boundary' "$log" | awk '{print $3}' | sort -n | tail -n 1 || true)
    echo "PASS  $name, at most ${accesses:-0} accesses in a bank for a node," \
         "return queue at most ${queued:-0}, round trip ${trips:-none}, release to return ${waits:-none}"
  fi
done

echo
cat "$out/figures.txt" 2>/dev/null || true
[ "$failed" -eq 0 ] || fail "a run failed"
[ "$measured" -eq 1 ] || fail "no run measured a completing beat"
[ "$released" -eq 1 ] || fail "no run measured a released completion"
echo "BENCH CHECKS PASS"
