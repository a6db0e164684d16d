#!/usr/bin/env bash
# ingress latency and merge round trip on the final netlists, or with --rtl on the RTL, by tb/tve_latency_netlist_tb.sv
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "LATENCY FAIL $1"
  exit 1
}

rtl=0
[ "${1:-}" = "--rtl" ] && rtl=1
netlist=${LATENCY_TOP_NETLIST:-build/tve_top/final.v}
slice_netlist=${LATENCY_SLICE_NETLIST:-build/tve_slice/final.v}
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
time_limit=${LATENCY_TIMEOUT:-1800}
ingress_bound=4
round_trip_bound=9
if [ $rtl -eq 1 ]; then
  out=${LATENCY_OUT:-${BUILD:-build}/latency_netlist_rtl}
else
  out=${LATENCY_OUT:-${BUILD:-build}/latency_netlist}
fi
generated=$out/generated
rm -rf "$out"
mkdir -p "$generated"

for tool in python3 yosys verilator timeout; do
  command -v "$tool" >/dev/null || fail "$tool missing"
done
macros=(rtl/macros/*.sv)
[ -s "${macros[0]}" ] || fail "no memory models in rtl/macros"

if [ $rtl -eq 1 ]; then
  sources=$(python3 tools/rtl_files.py tve_top) || fail "no source list"
  mapfile -t sources <<< "$sources"
  python3 tools/latency_probes.py --rtl --out "$generated" || fail "probes not written"
else
  for file in "$netlist" "$slice_netlist"; do
    [ -s "$file" ] || fail "$file missing"
  done

  # cell models from the liberty files, all three flavours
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

  python3 tools/latency_probes.py --netlist "$netlist" --slice-netlist "$slice_netlist" \
    --cells "$generated/cells.v" --macros "${macros[@]}" --out "$generated" | tee "$out/probes.log"
  [ "${PIPESTATUS[0]}" -eq 0 ] || fail "probes not found, see $out/probes.log"
  sources=("$generated/cells.v" "$generated/extra_cells.v" "${macros[@]}" "$slice_netlist" "$netlist")
fi

started=$SECONDS
timeout "$time_limit" verilator --binary --timing --timescale 1ns/1ps -j 4 --threads 1 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTITOP \
  --top-module tve_latency_netlist_tb +incdir+"$generated" -Mdir "$out/obj" -o sim \
  "${sources[@]}" tb/tve_latency_netlist_tb.sv > "$out/build.log" 2>&1 \
  || { tail -n 20 "$out/build.log"; fail "bench does not build, see $out/build.log"; }
built=$SECONDS

# the bench stops itself and the limit only catches a hang
status=0
timeout "$time_limit" "$out/obj/sim" +verilator+quiet +ingress_bound=$ingress_bound \
  +round_trip_bound=$round_trip_bound > "$out/run.log" 2>&1 || status=$?
grep -vE '^- [^ ]+:[0-9]+: Verilog \$finish$' "$out/run.log" > "$out/log.txt" || true
cat "$out/log.txt"
echo "built in $((built - started)) s, simulated in $((SECONDS - built)) s"
[ "$status" -eq 0 ] || fail "bench stopped with status $status"

figures=$(grep -cE '^FIGURE (ingress_latency_lane[0-3]|merge_round_trip_boundary[0-2]) [0-9]+$' "$out/log.txt" || true)
[ "$figures" -eq 7 ] || fail "$figures of 7 figures measured"
[ "$(tail -n 1 "$out/log.txt")" = "LATENCY PASS" ] || fail "bench verdict is not LATENCY PASS"
