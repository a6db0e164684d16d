#!/bin/sh
# The hold ECO (flow/scripts/eco_hold.tcl), run again where its route stops on DRT-1231.
# usage: eco_hold_retry.sh LOG PINS -- COMMAND...
set -uf
log=$1
pins=$2
shift 3
rm -f "$pins"
attempt=1
while :; do
  "$@" && exit 0
  # The incremental detailed route can stop on a pin without an access point on a net that
  # the ECO did not touch; that net is routed again in the next attempt. Any other failure
  # ends the stage.
  found=$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log" | sort -u)
  if [ -z "$found" ]; then
    echo "eco_hold_retry: attempt $attempt failed without DRT-1231, see $log" >&2
    exit 1
  fi
  if [ "$attempt" -ge 3 ]; then
    echo "eco_hold_retry: DRT-1231 still after $attempt attempts, see $log" >&2
    exit 1
  fi
  for pin in $found; do
    if grep -qxF "$pin" "$pins" 2>/dev/null; then
      echo "eco_hold_retry: $pin has no access point again, see $log" >&2
      exit 1
    fi
  done
  echo "$found" >>"$pins"
  cp "$log" "$log.attempt$attempt"
  echo "eco_hold_retry: attempt $attempt stopped on DRT-1231 at $(echo $found); its nets are routed again"
  attempt=$((attempt + 1))
done
