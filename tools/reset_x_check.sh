#!/usr/bin/env bash
# four-state reset simulation of tve_top in Icarus: no control output may be unknown after reset
set -euo pipefail
cd "$(dirname "$0")/.."
command -v iverilog >/dev/null || { echo "X CHECK FAIL: iverilog missing"; exit 1; }
out=${BUILD:-build}/reset_x
mkdir -p "$out"
mapfile -t sources < <(python3 tools/rtl_files.py)
iverilog -g2012 -o "$out/sim" -s tve_reset_x_tb "${sources[@]}" tb/tve_reset_x_tb.sv
vvp -n "$out/sim" | tee "$out/log.txt"
grep -q "^X CHECK PASS$" "$out/log.txt"
