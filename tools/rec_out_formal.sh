#!/usr/bin/env bash
# proof and covers of the frame-end inference of tve_rec_out, tb/tve_rec_out_formal.sby
set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "REC_OUT FORMAL FAIL $1"
  exit 1
}

command -v sby >/dev/null || fail "sby missing"

out=${BUILD:-build}/rec_out_formal
rm -rf "$out"
mkdir -p "$out"

# sby copies the files it names, so the paths are made absolute for a run outside the tree
sed "s#^rtl/#$PWD/rtl/#; s#^tb/#$PWD/tb/#" tb/tve_rec_out_formal.sby > "$out/tve_rec_out_formal.sby"

for task in prove cover; do
  status=0
  (cd "$out" && timeout 1800 sby -f tve_rec_out_formal.sby "$task" > "$task.log" 2>&1) || status=$?
  grep -E 'summary:|DONE' "$out/$task.log" | grep -v Elapsed | sed "s/^SBY *[0-9:]* //"
  # an undecided proof ends UNKNOWN or ERROR with a non-zero status, and counts as a failure
  [ "$status" -eq 0 ] || fail "$task stopped with status $status"
  grep -q "DONE (PASS, rc=0)" "$out/$task.log" || fail "$task did not pass"
done

covers=$(grep -c '^  reached cover statement' "$out/tve_rec_out_formal_cover/PASS" || true)
expected=$(grep -c 'cover (' tb/tve_rec_out_formal.sv)
[ "$covers" -eq "$expected" ] || fail "$covers of $expected covers reached"
echo "REC_OUT FORMAL PASS"
