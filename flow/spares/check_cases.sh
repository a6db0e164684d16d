#!/usr/bin/env bash
# usage: flow/spares/check_cases.sh BUILD CASE...
set -uo pipefail
build=$1
out=$build/spares_cases
shift
[ $# -gt 0 ] || { echo "spares cases: no case given"; echo "SPARES CASES FAIL"; exit 1; }
mkdir -p "$out"

failed=0
for case in "$@"; do
  rm -f "$out/$case.odb" "$out/$case.expect"
  if ! make --no-print-directory "spares-case-$case" || [ ! -s "$out/$case.odb" ] || [ ! -s "$out/$case.expect" ]; then
    echo "$case: the faulty database was not made, see $out/$case.log"
    failed=1
    continue
  fi

  # each check that the case names must fail and print its expected line; a case names at
  # least one
  checks=$(cut -d: -f1 "$out/$case.expect" | sort -u | tr '\n' ' ')
  if [ -z "$(echo "$checks" | tr -d ' ')" ] || echo "$checks" | grep -qvE '^((spares_check|floorplan_check) )+$'; then
    echo "$case: the case names no check or an unknown one ($checks)"
    failed=1
    continue
  fi
  make --no-print-directory spares-check-tve_slice SPARES_ODB="$(realpath "$out/$case.odb")" > "$out/$case.spares_check.log" 2>&1
  spares_status=$?
  python3 tools/floorplan_check.py --odb "$out/$case.odb" --spares "$build/tve_slice/spares.txt" > "$out/$case.floorplan_check.log" 2>&1
  floorplan_status=$?
  for check in $checks; do
    status=$([ $check = spares_check ] && echo $spares_status || echo $floorplan_status)
    pattern=$(grep "^$check: " "$out/$case.expect" | cut -d' ' -f2-)
    line=$(grep -E -m 1 "$pattern" "$out/$case.$check.log")
    if [ "$status" -eq 0 ]; then
      echo "$case: $check passed the fault"
      failed=1
    elif [ -z "$pattern" ] || [ -z "$line" ]; then
      echo "$case: $check failed without the line '$pattern', see $out/$case.$check.log"
      failed=1
    else
      echo "$case: $check fails as expected: $line"
    fi
  done
done

if [ $failed -ne 0 ]; then
  echo "SPARES CASES FAIL"
  exit 1
fi
echo "SPARES CASES PASS"
