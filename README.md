# Banteng-TVE

Banteng-TVE is the trisoup vertex estimator of a point cloud geometry
encoder, built in ASAP7 for a 1.0625 GHz main clock (941 ps).
Points arrive on four 64-bit lanes, one for each x-strip of the frame.
Four identical slices (`tve_slice`) accumulate, for every occupied node, the
along-edge positions of the points near each of its twelve edges, place one
quantized vertex per edge and compute the node's centroid residual.
The top (`tve_top`) merges the edges on the three strip boundaries, returns
their vertices to both neighbors and merges the four record streams into one
Morton-ordered stream of 128-bit beats for the entropy coder.
Configuration rides a ring of stations on a 100 MHz clock.

![tve_top after routing](doc/images/tve_top_routed.png)

`tve_top` after routing (release 1.2 development build, runs/release12.rst:
release 1.1's layout with spare cells along the spine and the patched
slices): four slices in a row over the south spine, the three merge
register files below the channels and the two reorder banks at the east
end.

## Releases

| release | commit | what changed | figures from |
|---|---|---|---|
| 1.0 | `d0cc605` | first release; both levels signed off | one `make signoff` at `ee74caf`, RTL `ca1d04c` (runs/clean_rebuild.rst, Final clean rebuild) |
| 1.1 | `4f9b760` (RTL frozen at `e53cc0f`) | plane beats by occupancy: a new boundary exchange that sends a plane beat only where a side has an entry, pairs by running position and releases waiting beats; the ingress's frame-start count taken from the port registers; each memory clock pin on a leaf buffer of its own | one `make signoff` at `4f9b760` from an empty build folder (runs/release11_rtl.rst, Sign-off build); the RTL checks at `e53cc0f` (runs/release11_rtl.rst) |
| 1.2, not yet released | none yet; development at `f6321b9` and later (release build not run) | the configuration kept through `rst_n`: each slice station reloads its shadow copy after `rst_n` and a marked beat waits in front of the slice until it has; made as a metal-only ECO of the slice on spare cells added to release 1.1's layout (the 1.2 base) | a development build from release 1.1's sign-off build (runs/release12.rst); the function checks in the patched copy |

Release 1.2 is not signed off yet: its release build, one `make signoff`
from an empty build folder that builds release 1.1, the 1.2 base and the
ECO, has not been run.
In a development build started from release 1.1's sign-off build
(runs/release12.rst), the 1.2 base signed off at both levels with release
1.1's RTL, and the ECO configurations printed (the slice's with
`--record`):

    SIGNOFF PASS tve_slice: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN tve_top (not signed off): 29 passed; open: frozen, goals; not applicable: antenna, rebuilt, faults

The top's open items are a fault of the command: its `[frozen]` check
stops with "frozen.start is the final layout itself" when the final
database equals the start, and release 1.2 leaves the top's database as in
the 1.2 base, byte for byte; the goals `cells_added` and `nets_rerouted`
then have no figure.
Three `tool:` rows in `signoff/pending` say so, and `make
eco-top-unchanged` compares the two databases and netlists in their place.

Release 1.0's commit stays buildable: `make signoff` in a checkout of
`d0cc605` rebuilds it.

Release 1.1 is signed off at commit `4f9b760`.
One `make signoff` there, in a fresh clone with `build/` linked to an
empty folder outside the checkout (2 hours 53 minutes, 8 flow threads), built both
levels from synthesis, ran `signoff` on both and the project's own checks
(runs/release11_rtl.rst, Sign-off build).
It printed:

    SIGNOFF PASS tve_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tve_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

`signoff run --release` on the same build printed:

    SIGNOFF PASS tve_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tve_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Release 1.1 signs off with two of the project's own rows open in
`signoff/pending`: the two-layer surface reaches 1.444 points a cycle
against its target of 2.516 (`surface_rate`), and the top's own logic
synthesizes to 29,449 cells against the ceiling of 28,000 (`top_cells`;
`signoff`'s size check, whose bar is 1.5 times the ceiling, passes).
The isolated nodes meet their rate (4.000 points a cycle, target 4.00).

The slice: setup +24.5 ps, hold +10.3 ps, drop 0.34%.
The top: setup +18.6 ps at SS (`pt_valid[1]` into lane 1's port
register), hold +10.0 ps, port register skew 37.9 ps against 47.05 ps,
clock pin slew 45.8 ps against 60 ps, drop 2.22% VDD and 2.01% VSS; DRC,
LVS, crossings and equivalence pass.
The own checks pass in the same run: flat timing across both levels (func
setup +23.3 ps at SS, func hold +10.0 ps at FF, shift hold +9.7 ps at FF
and +22.8 ps at SS), scan shift through every chain, the four-state reset
check, the latencies on RTL and on both final netlists, the clock arrival
report and the SLVT share.
`make handoff`, the drop maps, the layout pictures and the bus plan's
tables came from the same build; those in the repository now show release
1.2's development build.
Every figure equals that of the release build at `9e82a43`, made before
the locked outline goals were restated for the 1.1 netlist, which printed
`SIGNOFF OPEN` at both levels with only those goals open.
Between the two builds the flow scripts changed only in their comments.

### Release 1.2 development build

Release 1.2 keeps the configuration through `rst_n`: each slice station
reloads its shadow copy from its ring registers after `rst_n`, and a
marked beat waits in front of the slice until it has (specification,
Reload after `rst_n`).
The amendment was reviewed once and fixed (doc/design_review.rst, Release
1.2 review), and `model/murphi/reload.m` checks the station's handshake
with the reload (doc/model_checking.rst).
Release 1.1's RTL, tests and flow scripts are unchanged.
The RTL and test changes are patches in `eco/` that `make eco-src` applies
to a copy in `build/eco/src`, where `make eco-function` runs the twelve
bench runs (the new `+test=reload` in the place of `+test=edges`, which
`tools/bench_checks.sh` still runs), coverage, mutants and the own
function checks.
The layout change is a metal-only ECO: `flow/spares/spares.tcl` adds
spare cells to release 1.1's routed databases (the 1.2 base), and
`flow/patch/slice_patch.tcl` wires the patch onto 19 of the slice's spares
(doc/physical.rst, Spare cells and Reload patch).

| figure | slice | top |
|---|---|---|
| spares and tie cells in the base | 378 and 75 (0.94% of 40,067 cells) | 304 and 60 (0.91% of 33,349) |
| base, `signoff` with release 1.1's RTL | PASS, setup +23.5 ps, hold +10.4 ps | PASS, setup +18.6 ps, hold +9.3 ps |
| ECO, `signoff` | PASS, setup +22.2 ps, hold +10.2 ps | OPEN: every check passes but `[frozen]` and the two goals that take its figures (`tool:` rows); setup +18.6 ps, hold +9.3 ps |
| ECO, `[frozen]` against the base | base layers, pins and outline unchanged; cells added 0, nets routed again 86 (goal at most 150) | the database equals the base's (`make eco-top-unchanged`; `signoff`'s check cannot compare a layout with itself) |
| ECO, equivalence with the resynthesized patched RTL | pass | pass |
| flat timing, ECO | func SS setup +23.2 ps, func FF hold +9.3 ps, shift FF hold +9.3 ps, shift SS hold +22.8 ps | |
| scan shift through every chain, ECO | pass: 1,846, 1,846, 1,846 and 52 stages | pass: 8,991, 8,983, 8,979 and 314 stages |
| ingress latency and merge round trip, ECO netlists | 1, 2, 3, 4 by lane; plane beats equal the RTL's cycle for cycle (75,612 lines) | |
| clock arrival at SS, ECO top | | top registers 540.3 ps mean (498.4 to 598.1), memories 540.5 ps, slices' registers 555.0 to 584.0 ps |

`make handoff`, the bus plan's tables, the drop maps and the pictures come
from the development build.
Not run for release 1.2: the release build and `signoff run --release`.

Weaknesses of release 1.2 found so far:
- A write and a reload answer in one `ring_clk` cycle that cancelled
  each other's toggle would not be caught by the bench, since the next
  answer loads the same values; `model/murphi/reload.m` catches it.
- The second answer that a late synchronizer can cause never occurs in
  zero-delay simulation, so only the model covers it; writes one and two
  `ring_clk` cycles after an answer cannot occur, since the station's
  ready is low then.
- The top's own chain stages are no longer equal (1,607, 1,599 and 1,595),
  because balancing them clocked two spares from a distant leaf.
- Every detailed route of the patch and of the slice's base stops once on
  DRT-1231 at `u_node_acc.ev_count[2]`'s scan enable and needs a second
  attempt (about 12 minutes).
- `tools/latency_netlist.sh` compares the patched netlists with release
  1.1's RTL, which the latency bench cannot tell apart from the patched
  RTL; the copy's `tools/latency.sh` gives the same counts.
- `duplicates` finds four shape pairs in the new flow files: the route and
  retry tail of `flow/patch/slice_patch.tcl` and `flow/spares/spares.tcl`,
  a proc of `flow/spares/spares_util.tcl` and `flow/scripts/scan_util.tcl`,
  and two target shapes in `flow/eco.mk` and `flow/spares.mk`. A shared
  file would make release 1.1's and the base's stamps run again.

### Release 1.0

The figures of release 1.0 come from one `make signoff` at commit
`ee74caf`, run in a fresh clone with `build/` linked to an empty folder
outside the checkout.
That one invocation built every stage of both levels from synthesis, ran
`signoff` on both and ran the project's own checks.

Both levels of release 1.0 sign off.
`make signoff` printed:

    SIGNOFF PASS tve_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tve_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

`signoff run --release` on the same build printed:

    SIGNOFF PASS tve_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tve_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The slice: setup +19.8 ps, hold +10.7 ps, drop 0.48%.
The top: setup +11.0 ps at SS, hold +7.7 ps, port register skew 43.9 ps
against 47.05 ps, clock pin slew 45.2 ps against 60 ps, slew 315.7 ps
against 320 ps, drop 2.18% VDD and 1.92% VSS; DRC, LVS, crossings and
equivalence pass.
Every figure of both levels came out as in the first build folder's last
pass (runs/clean_rebuild.rst): the flow repeats exactly at a fixed thread
count.

The project's own checks pass in the same run: flat timing across both
levels (func setup +6.6 ps at SS, func hold +10.0 ps at FF, shift hold
+6.1 ps at FF and +18.0 ps at SS), scan shift through every chain, the
four-state reset check, the latencies on RTL and on both final netlists,
the clock arrival report and the SLVT share.
`make handoff` ran end to end on the same build; the bus plan's tables,
the hand-off list and the layout pictures come from this build.

Release 1.0 missed the rates of the two sparse workloads (two-layer
surface 0.886 and isolated nodes 1.053 points a cycle over four lanes),
because its plane sequencer sent 359 beats a frame whatever the occupancy
(runs/sparse_rate.rst); `signoff` does not judge these rates, so its
`--release` passed while they stayed unmet.
Its RTL was frozen at `ca1d04c`.

### RTL freeze 1.1

The RTL of release 1.1 is frozen at `e53cc0f`.
A later change to `rtl/` needs a reason from a report, a review or a
failing test.
Weaknesses carried over from release 1.0's RTL are listed: the slice's `pt_ready`
depends on `rst_n` through logic, which set the flat setup miss of the
closure runs, and a
second COMMIT that arrives while some lanes have not started the frame
marked by the first cancels that mark on those lanes (read from
`tve_ingress`, not simulated; the interface forbids it), which the 1.1
ingress keeps, because its outputs are proved equal to release 1.0's
(`tools/ingress_equiv.sh`).
Two ring-write outcomes around `rst_n` of release 1.1 are listed in
runs/bench_checks.rst: a write that the main domain has loaded when `rst_n`
reaches the slice is lost while the ring side still waits for its
acknowledge, and after `rst_n` one write copies all four of a station's
ring registers into its shadow copy, bringing back values written before
the reset.
Release 1.2 removes both: its `+test=reload` run in the patched copy
checks each the other way round and fails on release 1.1's RTL
(runs/release12.rst, Function in the copy).
Five mutants survive the bench at the top: the four of release 1.0, each
with its reason in runs/bench_checks.rst, and one in the west plane
sequencer of `u_slice0`, which never runs because strip 0 has no west
neighbour (runs/release11_rtl.rst).

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| sustained rate, balanced strips, 16 points a node | 4 points a cycle (goal 3.99) | 4.000 | bench `+test=workload`, RTL `e53cc0f` |
| main clock, slice routed, every mode and corner | 941 ps, no negative slack | release 1.2 development build: setup +22.2 ps, hold +10.2 ps; release 1.1: setup +24.5 ps, hold +10.3 ps; release 1.0: setup +19.8 ps, hold +10.7 ps; every `slack` item passes | release 1.1 sign-off build (`make signoff` at `4f9b760`) and release 1.0 final clean rebuild, `signoff` |
| main clock, top routed, every mode and corner | 941 ps, no negative slack | release 1.2 development build: setup +18.6 ps, hold +9.3 ps; release 1.1: setup +18.6 ps (SS, func, `pt_valid[1]` into lane 1's port register), hold +10.0 ps; release 1.0: setup +11.0 ps, hold +7.7 ps; every `slack` item passes | release 1.1 sign-off build (`make signoff` at `4f9b760`) and release 1.0 final clean rebuild, `signoff` |
| flat timing across both levels | no negative slack | release 1.2 development build: func SS setup +23.2 ps, func FF hold +9.3 ps, shift hold +9.3 ps at FF and +22.8 ps at SS; release 1.1: func SS setup +23.3 ps; func FF hold +10.0 ps; shift hold +9.7 ps at FF, +22.8 ps at SS (release 1.0: +6.6, +10.0, +6.1, +18.0) | release 1.1 sign-off build (`make signoff` at `4f9b760`) and release 1.0 final clean rebuild, `tools/flat_timing.sh` |
| clock arrival at SS, routed top | slices' registers with the top's | release 1.2 development build: top registers 540.3 ps mean (498.4 to 598.1), memories 540.5 ps, slices' registers 555.0 to 584.0 ps; release 1.1: top registers 540.7 ps mean (499.2 to 597.5), memories 541.0 ps (513.4 to 560.9), slices' registers 554.6 to 583.6 ps; release 1.0: 553.3 ps mean (512.0 to 604.6), 550.8 ps, 561.2 to 578.1 ps | release 1.1 sign-off build (`make signoff` at `4f9b760`) and release 1.0 final clean rebuild, `flow/scripts/clock_arrival.tcl` |
| static drop, slice | 0.5% | release 1.1: 0.34% VDD and VSS; release 1.0: 0.48% | release 1.1 sign-off build (`make signoff` at `4f9b760`) and release 1.0 final clean rebuild, `signoff` |
| static drop, top | 2.5% | release 1.1: 2.22% VDD (at `u_slice2`), 2.01% VSS (at `u_merge2`'s register file); release 1.0: 2.18%, 1.92% | release 1.1 sign-off build (`make signoff` at `4f9b760`) and release 1.0 final clean rebuild, `signoff` |
| DRC and LVS | clean | pass at both levels in both releases | release 1.1 sign-off build (`make signoff` at `4f9b760`) and release 1.0 final clean rebuild, `signoff` |
| metal-only ECO, release 1.2 | base layers, pins and outline as in the 1.2 base | development build: slice `[frozen]` finds no change, 0 cells added, 86 nets routed again (goal at most 150); the top's database equals the base's (`make eco-top-unchanged`) | `signoff` with the ECO configurations; runs/release12.rst |
| spare cells, release 1.2 base | about 1% of each level's cells | slice 378 (0.94%), top 304 (0.91%), plus 75 and 60 tie cells | runs/release12.rst |
| scan shift through every chain | every chain | 4 chains a level pass; release 1.2 development build: the top's 8,991, 8,983, 8,979 and 314 stages, the slice's 1,846, 1,846, 1,846 and 52; release 1.1: the top's 8,923, 8,923, 8,923 stages on `clk` and 296 on `ring_clk`, the slice's 1,833, 1,833, 1,833 and 49; release 1.0: 8,452, 8,452, 8,456, 296 and 1,734, 1,734, 1,735, 49 | release 1.1 sign-off build (`make signoff` at `4f9b760`) and release 1.0 final clean rebuild, `tools/scan_shift.sh` |
| slice cells | at most 48,000 (the locked `cells`) | 39,840 in release 1.1 (36,181 in release 1.0) | synthesis of the release 1.1 sign-off build (`make signoff` at `4f9b760`); release 1.0 at RTL `ca1d04c` |
| top's own cells | at most 28,000 (the locked `cells`) | 29,449 in release 1.1, listed as `top_cells` (27,234 in release 1.0) | as above |
| SLVT share | at most 32% | release 1.1: slice 16.50%, top 11.36%; release 1.0: 15.26%, 11.99% | synthesis of the release 1.1 sign-off build (`make signoff` at `4f9b760`) and of release 1.0's final clean rebuild, `tools/slvt_share.py` |
| slice outline | 1:2 at 54% starting utilization (locked goal 15,250 um2 for release 1.1, 14,500 um2 for release 1.0) | release 1.1 87.264 x 174.528 um, 15,230 um2; release 1.0 85.1 x 170.2 um, 14,485 um2 | release 1.1 sign-off build (`make signoff` at `4f9b760`); release 1.0 final clean rebuild |
| top outline | spans the slice row (locked goal 100,800 um2 for release 1.1, 97,000 um2 for release 1.0) | release 1.1 434.16 x 231.984 um, 100,718 um2; release 1.0 425.5 x 227.7 um, 96,876 um2 | release 1.1 sign-off build (`make signoff` at `4f9b760`); release 1.0 final clean rebuild |
| power, top on the workload | reported | release 1.1: 271.5 mW, of which 252.8 mW in the macros (the four slices and five memories); release 1.0: 267.5 mW | release 1.1 sign-off build (`make signoff` at `4f9b760`) and release 1.0 final clean rebuild, `signoff` |
| power, slice on the workload | reported | release 1.1: 52.9 mW; release 1.0: 52.1 mW | release 1.1 sign-off build (`make signoff` at `4f9b760`) and release 1.0 final clean rebuild, `signoff` |
| ingress latency | at most 4 cycles | 1, 2, 3, 4 by lane on the 1.1 RTL and on both final netlists (and on release 1.0's) | `tools/latency.sh`, RTL `e53cc0f`; `tools/latency_netlist.sh`, release 1.1 sign-off build (`make signoff` at `4f9b760`) |
| merge round trip | at most 9 cycles | 8 for every completing beat of every bench run on the 1.1 RTL; released completions at most 28 cycles after their releasing beat (bound 373); the final netlists' plane beats equal the RTL's cycle for cycle (75,612 lines) | `tools/bench_checks.sh`, RTL `e53cc0f`; `tools/latency_netlist.sh`, release 1.1 sign-off build (`make signoff` at `4f9b760`) |
| rate on a two-layer surface, node edge 2 | 2.516 over four lanes (specification, Rate targets) | 1.444, listed as `surface_rate` (0.886 in release 1.0) | bench `+test=surface`, RTL `e53cc0f` |
| larger frame (N = 16, a surface) | exact, rate reported | exact, 1.097 points a cycle | bench `+test=large`, RTL `e53cc0f` |
| isolated 8-point nodes, node edge 2 | 4.00 over four lanes | 4.000 (1.053 in release 1.0) | bench `+test=surface`, RTL `e53cc0f` |
| edge bank accesses a node | at most 8 (design review) | at most 8 in every bench run | `tools/bench_checks.sh`, RTL `e53cc0f` |
| bench mutants at the top | 85% of 30, 70% of 20 in control | 28 of 30, 17 of 20 (one proved equivalent) | `signoff`, release 1.1 sign-off build (`make signoff` at `4f9b760`) |
| bench mutants at the slice | 85% of 30, 70% of 20 in control | 27 of 30, 19 of 20, with `reuse` among the slice's twelve runs (25 of 30 with `surface` there) | `signoff`, release 1.1 sign-off build (`make signoff` at `4f9b760`) |
| coverage, lines and branches | 90% | top 99.84% and 99.85%, slice 99.81% and 99.80% | `signoff`, release 1.1 sign-off build (`make signoff` at `4f9b760`) |

The largest frame at full rate is 4 nodes across for every node edge from 2
to 32 (specification, Largest frame at full rate).
Larger frames are processed exactly as the reference model does, at the
lower rates above.
With release 1.1 the isolated nodes meet their rate.
The surface misses its target: the lanes wait mostly on the edge table's
reuse window of 64 local positions, behind a head node whose plane returns
wait on the neighbour's progress (runs/sparse_rate.rst,
runs/release11_rtl.rst).
A third attempt on this target, made in simulation on copies of the RTL of
`e53cc0f`, found no change that goes ahead (runs/sparse_rate.rst, Third
attempt): changes that keep the edge table's index reach at most 1.562, a
window of 224 positions reaches 1.744 but needs banks of 1,024 rows against
the requirement's 256, and an index in node order reaches 1.745 with the
required memories but takes the slice to 62,456 cells against its ceiling
of 48,000.
The RTL therefore stays frozen at `e53cc0f`, and `surface_rate` stays
listed with its best figure, 1.444.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, physical plan, bus plan, integration notes, design review, model checking |
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the simulation models of the four memory macros |
| `tb/` | the self-checking top-level bench, the four-state reset bench, the bound assertion, meeting-count and rate probes, the latency and scan-shift benches and the formal harness of `tve_rec_out` |
| `model/` | the Python reference model and its tests; `model/murphi/` the Murphi models |
| `tests/cases/` | bench inputs and expected outputs, generated by `tools/make_cases.py` |
| `flow/` | OpenROAD-flow-scripts configuration, constraints by mode, Tcl hooks, floorplan generation |
| `signoff/` | `signoff` configurations, locked limits and the pending list |
| `runs/` | the table of runs and a record of each decisive run |
| `tools/` | the project's own checks and generators |

## Tools

The project needs the machine's `signoff` command, which is its sign-off;
only `SIGNOFF PASS` is signed off.
It also needs Yosys with `read_slang`, OpenROAD and OpenSTA with
OpenROAD-flow-scripts in `$FLOW_HOME` (platform asap7), Verilator, Icarus
Verilog, SymbiYosys with ABC for the record-output proof, Python 3 with
pytest, and rumur for `make model`.

## Commands

The test command, which CI runs, is

    make test

It runs the model's unit tests, `signoff` on the function checks of both
levels (lock, design, bench, coverage, and mutants at the top) for release
1.1 and again in release 1.2's patched copy, the
four-state reset simulation, the latency script, the bench runs with the
bound bank-access and merge-beat assertions, the proof of the record
output's frame-end inference, the meeting counts of the interface rules,
the slice flow through
placement with the floorplan and scan-chain check, and `signoff --early` on
the placed slice and on the top's synthesized netlist (against the placed
slice's views).
It took 24.1 minutes in a fresh clone with an empty HOME, at commit
`08f16cc` with `NUM_CORES=4`, while `signoff` runs of the development build
shared the machine, which is over the aim of 20 minutes.
It took 11.6 minutes at `85b7b6f`, before the release 1.2 copy's checks
were added; their time alone was not measured.

| command | what it does |
|---|---|
| `make slice-place`, `make top-place` | synthesis, floorplan, scan and placement of a level |
| `make slice-route`, `make top-route` | clock tree, routing, the timing ECOs, final report and GDS of a level (`make top-routed` stops the top after detailed routing) |
| `make slice-views` | LEF and Liberty of the routed slice for the top, one session a corner |
| `make signoff` | release 1.2: release 1.1's levels, the 1.2 base and the ECO to GDS, `signoff` on both ECO configurations, scan shift, flat timing and the other own checks on the patched levels |
| `make signoff-release11` | release 1.1's sign-off, as `make signoff` was at `4f9b760` |
| `make base-slice`, `make base-top` | the 1.2 base: spare cells in release 1.1's routed levels; `make signoff-base-slice`, `make signoff-base-top` sign it off |
| `make eco-src`, `make eco-function` | the patched copy of the sources in `build/eco/src`, and its bench, coverage, mutants and own function checks |
| `make eco-slice`, `make eco-top` | the metal-only patch of the slice on its spares, and the top with the patched slice's views |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of both patched levels in `build/handoff` |
| `make bumps` | the top's supply bump sources, `signoff/tve_top.bumps.toml` |
| `make model` | the Murphi models (outside CI) |
| `make reset-x` | the four-state reset simulation |
| `make latency` | ingress and merge latencies in simulation |
| `make latency-netlist` | the same latencies on both final netlists |
| `make bench-checks` | every bench run, and the cases beyond signoff's twelve, with the bank-access, merge-beat and round-trip checks bound in |
| `make rec-out-formal` | the proof and covers of `tve_rec_out`'s frame-end inference |
| `make ingress-equiv` | the proof that the ingress's outputs equal release 1.0's |
| `make meeting-count` | where requests meet on one resource, counted in every bench run |
| `make rate-account` | where each slice waits on the sparse workloads |
| `make clock-arrival` | clock arrival at the top's registers, memories and the slices' registers |
| `make slvt` | SLVT share of both synthesized netlists |
| `make images` | the README pictures from the routed databases |
| `make help` | every flow target |

Own checks beside `signoff`: `tools/scan_shift.sh LEVEL` (scan shift
through every chain), `tools/flat_timing.sh` (both levels flat with their
parasitics, func and shift at SS and FF), `tools/reset_x_check.sh`,
`tools/latency.sh`, `tools/latency_netlist.sh`, `tools/bench_checks.sh`,
`tools/rec_out_formal.sh`, `tools/ingress_equiv.sh`, `tools/meeting_count.py`, `tools/slvt_share.py`
and `tools/floorplan_check.py`; `tools/bus_plan.py` writes the bus plan's
tables from the flat timing run and the routed databases.
`make signoff` took 2 hours 53 minutes from an empty build folder on 15
cores (8 flow threads) at `4f9b760`, with the CI test command run beside
it (2 hours 43 minutes alone at `9e82a43`; release 1.0's took 3 hours 20
minutes), and runs outside CI.
