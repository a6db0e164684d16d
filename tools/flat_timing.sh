#!/usr/bin/env bash
# flat timing of tve_top across both levels, with each level's extracted parasitics, at the
# slow and fast corners in the func and shift modes
set -uo pipefail
cd "$(dirname "$0")/.."
out=${FLAT_OUT:-build/flat_timing}
libs=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
export FLAT_TOP_NETLIST=${FLAT_TOP_NETLIST:-build/tve_top/final.v}
export FLAT_SLICE_NETLIST=${FLAT_SLICE_NETLIST:-build/tve_slice/final.v}
export FLAT_TOP_SPEF=${FLAT_TOP_SPEF:-build/tve_top/final.spef}
export FLAT_SLICE_SPEF=${FLAT_SLICE_SPEF:-build/tve_slice/final.spef}
export FLAT_SLICE_SHIFT_SDC=${FLAT_SLICE_SHIFT_SDC:-flow/constraints/tve_slice.shift.sdc}
export FLAT_OUT=$out

fail() { echo "FLAT TIMING FAIL: $*"; exit 1; }
command -v sta >/dev/null || fail "sta missing"
for file in "$FLAT_TOP_NETLIST" "$FLAT_SLICE_NETLIST" "$FLAT_TOP_SPEF" "$FLAT_SLICE_SPEF" "$FLAT_SLICE_SHIFT_SDC"; do
  [ -s "$file" ] || fail "$file missing"
done
rm -rf "$out"
mkdir -p "$out"

# kit cells of the three flavours and the memories; the memories have one view for all corners
macros="$libs/fakeram7_256x34.lib $libs/fakeram7_128x64.lib $libs/fakeregfile_128x64.lib $libs/fakeram_256x128.lib"
declare -A process=([slow]=SS [fast]=FF)

# a session takes about 3 minutes, so the limit only stops a search that does not end
limit=${FLAT_LIMIT:-1200}
declare -A pids
for mode in func shift; do
  for corner in slow fast; do
    export FLAT_MODE=$mode FLAT_CORNER=$corner
    export FLAT_SDC=flow/constraints/tve_top.$mode.sdc
    export FLAT_LIBS="$(ls $libs/asap7sc7p5t_*_{R,L,SL}VT_${process[$corner]}_nldm_2*.lib* | tr '\n' ' ') $macros"
    timeout $limit sta -no_init -no_splash -threads 1 -exit tools/flat_timing.tcl > "$out/$mode.$corner.log" 2>&1 &
    pids[$mode.$corner]=$!
  done
done

# a search stopped by the limit is written down as not timed, and the segment checks below fail
status=0
for session in "${!pids[@]}"; do
  wait "${pids[$session]}"
  code=$?
  [ $code -eq 0 ] && continue
  status=1
  search=$(grep '^segment ' "$out/$session.log" | tail -n 1)
  if [ $code -eq 124 ] && [ -n "$search" ] && [[ $search != "segment time"* ]]; then
    echo "# not timed: ${search#segment }, the search passed the session limit of $limit s" >> "$out/$session.segments"
    echo "$session: ${search#segment } not timed, the search passed the session limit of $limit s"
  elif [ $code -eq 124 ]; then
    echo "$session: stopped at the session limit of $limit s"
  else
    echo "$session: sta exited with $code"
  fi
done

verdict=PASS
for mode in func shift; do
  for corner in slow fast; do
    summary=$out/$mode.$corner.summary
    [ -s "$summary" ] || fail "$summary missing"
    segments=$out/$mode.$corner.segments
    grep -q '^end [0-9]* segments$' "$segments" 2>/dev/null || fail "$segments missing or cut short"
    for key in setup_wns_ps hold_wns_ps; do
      value=$(awk -v key=$key '$1 == key {print $2}' "$summary")
      [[ $value =~ ^-?[0-9]+(\.[0-9]+)?$ ]] || fail "$key unreadable in $summary"
      if awk -v v="$value" 'BEGIN {exit !(v < 0)}'; then
        verdict=FAIL
      fi
    done
    grep -h "wns\|tns" "$summary" | sed "s/^/$mode $corner /"
    # clock skew on the worst setup and hold paths: capture less launch latency
    awk -v tag="$mode $corner" '
      /^Startpoint:/ { n = 0 }
      /clock network delay/ { latency[n++] = $1 + 0 }
      /slack \(/ && n == 2 { skew = latency[1] - latency[0]; if (paths == 0 || skew < low) low = skew; if (paths == 0 || skew > high) high = skew; paths++ }
      END { if (paths == 0) { print tag " paths unread"; exit 1 }
            printf "%s path_skew_ps %.1f to %.1f over the %d worst paths\n", tag, low, high, paths }
    ' "$out/$mode.$corner.setup.rpt" "$out/$mode.$corner.hold.rpt" || fail "path reports unread"
  done
done
[ $status -eq 0 ] || fail "an sta session failed (logs in $out)"
echo "FLAT TIMING $verdict"
[ $verdict = PASS ]
