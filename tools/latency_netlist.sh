#!/usr/bin/env bash
# ingress latency on the final netlists, and their plane beats traced against the RTL's by tb/tve_latency_netlist_tb.sv
# the bound of 9 cycles on completing beats is checked on the RTL by tools/bench_checks.sh and carried to the
# netlists by the trace equality, since released completions wait longer and no bound applies to every return
set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "LATENCY FAIL $1"
  exit 1
}

rtl_only=0
[ "${1:-}" = "--rtl" ] && rtl_only=1
netlist=${LATENCY_TOP_NETLIST:-build/tve_top/final.v}
slice_netlist=${LATENCY_SLICE_NETLIST:-build/tve_slice/final.v}
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
time_limit=${LATENCY_TIMEOUT:-1800}
ingress_bound=4
if [ $rtl_only -eq 1 ]; then
  out=${LATENCY_OUT:-${BUILD:-build}/latency_netlist_rtl}
else
  out=${LATENCY_OUT:-${BUILD:-build}/latency_netlist}
fi
rm -rf "$out"
mkdir -p "$out"

for tool in python3 yosys verilator timeout; do
  command -v "$tool" >/dev/null || fail "$tool missing"
done
macros=(rtl/macros/*.sv)
[ -s "${macros[0]}" ] || fail "no memory models in rtl/macros"

# build and run the bench in $1 on the sources that follow
simulate() {
  local run=$1
  shift
  local started=$SECONDS
  local status=0
  timeout "$time_limit" verilator --binary --timing --timescale 1ns/1ps -j 4 --threads 1 \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MULTITOP \
    --top-module tve_latency_netlist_tb +incdir+"$run/generated" -Mdir "$run/obj" -o sim \
    "$@" tb/tve_latency_netlist_tb.sv > "$run/build.log" 2>&1 || status=$?
  [ "$status" -ne 124 ] || fail "$run bench build timed out after $time_limit s"
  [ "$status" -eq 0 ] || { tail -n 20 "$run/build.log"; fail "bench does not build, see $run/build.log"; }
  local built=$SECONDS

  # the bench stops itself and the limit only catches a hang
  timeout "$time_limit" "$run/obj/sim" +verilator+quiet +ingress_bound=$ingress_bound +trace="$run/trace.txt" \
    > "$run/run.log" 2>&1 || status=$?
  grep -vE '^- [^ ]+:[0-9]+: Verilog \$finish$' "$run/run.log" > "$run/log.txt" || true
  sed "s|^|$(basename "$run"): |" "$run/log.txt"
  echo "$(basename "$run"): built in $((built - started)) s, simulated in $((SECONDS - built)) s"
  [ "$status" -ne 124 ] || fail "$run bench timed out after $time_limit s"
  [ "$status" -eq 0 ] || fail "$run bench stopped with status $status"

  local figures
  figures=$(grep -cE '^FIGURE ingress_latency_lane[0-3] [0-9]+$' "$run/log.txt" || true)
  [ "$figures" -eq 4 ] || fail "$figures of 4 ingress figures measured in $run"
  [ "$(tail -n 1 "$run/log.txt")" = "LATENCY PASS" ] || fail "$run bench verdict is not LATENCY PASS"
  [ -s "$run/trace.txt" ] || fail "$run/trace.txt is empty"
}

# rtl
rtl=$out/rtl
mkdir -p "$rtl/generated"
sources=$(python3 tools/rtl_files.py tve_top) || fail "no source list"
mapfile -t sources <<< "$sources"
python3 tools/latency_probes.py --rtl --out "$rtl/generated" > "$rtl/probes.log" || fail "RTL probes not written"
simulate "$rtl" "${sources[@]}"
traces=("$rtl/trace.txt")

# netlists
if [ $rtl_only -eq 0 ]; then
  gates=$out/netlist
  mkdir -p "$gates/generated"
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
  yosys -q -l "$gates/yosys.log" -p "${script}write_verilog -noattr $gates/generated/cells.v" >/dev/null 2>&1 \
    || fail "yosys could not turn the liberty files into models, see $gates/yosys.log"

  python3 tools/latency_probes.py --netlist "$netlist" --slice-netlist "$slice_netlist" \
    --cells "$gates/generated/cells.v" --macros "${macros[@]}" --out "$gates/generated" | tee "$gates/probes.log"
  [ "${PIPESTATUS[0]}" -eq 0 ] || fail "probes not found, see $gates/probes.log"
  simulate "$gates" "$gates/generated/cells.v" "$gates/generated/extra_cells.v" "${macros[@]}" \
    "$slice_netlist" "$netlist"
  traces+=("$gates/trace.txt")
fi

# trace comparison and return delays
python3 tools/latency_trace.py "${traces[@]}" | tee "$out/trace.log"
[ "${PIPESTATUS[0]}" -eq 0 ] || fail "plane beat traces differ or do not parse, see $out/trace.log"
figures=$(grep -cE '^FIGURE up_to_return_max_boundary[0-2]_(west|east) [0-9]+$' "$out/trace.log" || true)
[ "$figures" -eq 6 ] || fail "$figures of 6 return figures measured"
echo "LATENCY PASS"
