#!/usr/bin/env bash
# scan shift simulation of a hardened level: every chain must shift a random stream through exactly its recorded stages
set -uo pipefail
cd "$(dirname "$0")/.."

level=${1:-}
case "$level" in
  tve_slice|tve_top) ;;
  *) echo "usage: tools/scan_shift.sh tve_slice|tve_top"; echo "SCAN SHIFT FAIL"; exit 1 ;;
esac

out=${SCAN_OUT:-build/scan_shift/$level}
generated=$out/generated
mkdir -p "$generated"
rm -f "$out/summary.txt" "$out/log.txt"
started=$SECONDS

fail() {
  echo "$1"
  { echo "$level: SCAN SHIFT FAIL"; echo "$1"; } > "$out/summary.txt"
  echo "SCAN SHIFT FAIL"
  exit 1
}

# inputs
netlist=${SCAN_NETLIST:-build/$level/final.v}
chains=${SCAN_CHAINS:-build/$level/scan_chains.txt}
slice_netlist=${SCAN_SLICE_NETLIST:-build/tve_slice/final.v}
slice_chains=${SCAN_SLICE_CHAINS:-build/tve_slice/scan_chains.txt}
simulator=${SCAN_SIM:-verilator}
time_limit=${SCAN_TIMEOUT:-1200}
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

inputs=("$netlist" "$chains")
netlists=("$netlist")
if [ "$level" = tve_top ]; then
  inputs+=("$slice_netlist" "$slice_chains")
  netlists+=("$slice_netlist")
fi
for file in "${inputs[@]}"; do
  [ -s "$file" ] || fail "missing input $file"
done
macros=(rtl/macros/*.sv)
[ -s "${macros[0]}" ] || fail "no memory models in rtl/macros"

tools=(python3 yosys timeout)
case "$simulator" in
  verilator) tools+=(verilator) ;;
  icarus) tools+=(iverilog vvp) ;;
  *) fail "unknown simulator $simulator" ;;
esac
for tool in "${tools[@]}"; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done

# cell models from the liberty files, all three vt flavours
script=""
for vt in RVT LVT SLVT; do
  for family in AO OA INVBUF SIMPLE SEQ; do
    lib=$(ls "$lib_dir"/asap7sc7p5t_${family}_${vt}_TT_nldm_*.lib* 2>/dev/null | head -n 1)
    [ -n "$lib" ] || fail "no $family $vt liberty file in $lib_dir"
    script+="read_liberty -ignore_miss_func $lib; "
  done
done
yosys -q -l "$out/yosys.log" -p "${script}write_verilog -noattr $generated/cells.v" >/dev/null 2>&1 \
  || fail "yosys could not turn the liberty files into models, see $out/yosys.log"

prep=(--level "$level" --netlist "$netlist" --chains "$chains" --cells "$generated/cells.v"
      --macros "${macros[@]}" --out "$generated")
if [ "$level" = tve_top ]; then
  prep+=(--slice-netlist "$slice_netlist" --slice-chains "$slice_chains")
fi
python3 tools/scan_shift_prep.py "${prep[@]}" | tee "$out/prep.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "chains or netlist check failed, see $out/prep.log"

sources=("$generated/cells.v" "$generated/extra_cells.v" "${macros[@]}" "${netlists[@]}" tb/tve_scan_shift_tb.sv)

# build
if [ "$simulator" = verilator ]; then
  rm -rf "$out/obj"
  timeout "$time_limit" verilator --binary --timing -j 2 --threads 1 --timescale 1ns/1ps \
    --top-module tve_scan_shift_tb -Wno-fatal -Wno-lint -Wno-style -Wno-MULTITOP -Wno-UNOPTFLAT \
    +incdir+"$generated" --Mdir "$out/obj" -o sim "${sources[@]}" \
    > "$out/build.log" 2>&1 || fail "verilator build failed or timed out, see $out/build.log"
  run=("$out/obj/sim")
  # two-state: an unknown on scan_out reads as 0 or 1 and counts as a mismatch
  states="two-state"
else
  rm -f "$out/sim.vvp"
  timeout "$time_limit" iverilog -g2012 -s tve_scan_shift_tb -I "$generated" -o "$out/sim.vvp" "${sources[@]}" \
    > "$out/build.log" 2>&1 || fail "iverilog build failed or timed out, see $out/build.log"
  run=(vvp -n "$out/sim.vvp")
  states="four-state"
fi
built=$SECONDS
echo "built in $((built - started)) s with $simulator"

# shift
timeout "$time_limit" "${run[@]}" > "$out/log.txt" 2>&1
status=$?
finished=$SECONDS
cat "$out/log.txt"
echo "simulated in $((finished - built)) s"
[ "$status" -ne 124 ] || fail "simulation timed out after $time_limit s"
[ "$status" -eq 0 ] || fail "simulation exited with status $status"

results=$(grep -E '^chain [0-9]+ stages [0-9]+ bits [0-9]+ mismatches [0-9]+ unknown [0-9]+$' "$out/log.txt")
[ "$(echo "$results" | grep -c .)" -eq 4 ] || fail "the log does not report all four chains"
grep -qx "SCAN SHIFT PASS" "$out/log.txt" || fail "$results"

{
  echo "$level: SCAN SHIFT PASS"
  echo "netlist $netlist, chains $chains"
  if [ "$level" = tve_top ]; then
    echo "slice netlist $slice_netlist, slice chains $slice_chains"
  fi
  echo "simulator $simulator ($states)"
  echo "$results"
  echo "build $((built - started)) s, simulation $((finished - built)) s"
} > "$out/summary.txt"
echo "SCAN SHIFT PASS"
