#!/usr/bin/env bash
# equivalence of tve_ingress with release 1.0 from reset, tb/tve_ingress_equiv.sby
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "INGRESS EQUIV FAIL $1"
  exit 1
}
trap 'fail "script stopped at line $LINENO"' ERR

for tool in sby yosys yosys-smtbmc yices-smt2 timeout; do
  command -v "$tool" >/dev/null || fail "$tool missing"
done

# INGRESS_RTL points the check at another current module, to see it fail
current=${INGRESS_RTL:-rtl/tve_ingress.sv}
[ -f "$current" ] || fail "$current missing"
current=$(realpath "$current")

out=${BUILD:-build}/ingress_equiv
rm -rf "$out"
mkdir -p "$out"

# release 1.0 module, kept out of the tree
release=d0cc605
git show "$release:rtl/tve_ingress.sv" > "$out/release.sv" 2>/dev/null || fail "git object $release:rtl/tve_ingress.sv missing"
sed 's/^module tve_ingress$/module tve_ingress_base/' "$out/release.sv" > "$out/tve_ingress_base.sv"
[ "$(grep -c '^module ' "$out/tve_ingress_base.sv")" -eq 1 ] || fail "release module not found"
grep -qx 'module tve_ingress_base' "$out/tve_ingress_base.sv" || fail "release module not renamed"

# sby copies the files it names, so the paths are made absolute for a run outside the tree
sed "s#^rtl/tve_ingress.sv\$#tve_ingress.sv $current#; s#^rtl/#$PWD/rtl/#; s#^tb/#$PWD/tb/#" \
  tb/tve_ingress_equiv.sby > "$out/tve_ingress_equiv.sby"
grep -qx "tve_ingress.sv $current" "$out/tve_ingress_equiv.sby" || fail "current module not placed in the sby file"

limit=600
for task in prove cover; do
  status=0
  (cd "$out" && timeout "$limit" sby -f tve_ingress_equiv.sby "$task" > "$task.log" 2>&1) || status=$?
  grep -E 'summary:|DONE' "$out/$task.log" | grep -v Elapsed | sed "s/^SBY *[0-9:]* //" || true
  [ "$status" -ne 124 ] || fail "$task timed out after $limit s"
  # an undecided proof ends UNKNOWN or ERROR with a non-zero status, and counts as a failure
  [ "$status" -eq 0 ] || fail "$task stopped with status $status"
  search=0
  unread=$(grep -v -m1 -E '^SBY +[0-9]+:[0-9]{2}:[0-9]{2} ' "$out/$task.log") || search=$?
  [ "$search" -eq 1 ] || fail "$task log line not read: $unread"
  grep -q "DONE (PASS, rc=0)" "$out/$task.log" || fail "$task did not pass"
done

grep -q "summary: successful proof by k-induction" "$out/prove.log" || fail "prove passed without an induction proof"

covers=$(grep -c '^  reached cover statement' "$out/tve_ingress_equiv_cover/PASS" || true)
expected=$(grep -c 'cover (' tb/tve_ingress_equiv.sv)
[ "$covers" -eq "$expected" ] || fail "$covers of $expected covers reached"
echo "INGRESS EQUIV PASS"
