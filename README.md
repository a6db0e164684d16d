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

`tve_top` after routing (release 1.3 development build: the top of
`0a87f10` over the slices of `95e38d4`, runs/release13.rst): four slices
in a row over the south spine, the three merge register files below the
channels and the two reorder banks at the east end.

## Status

Release 1.2 is signed off at commit `af50a17`.
One `make signoff NUM_CORES=8` there, in a fresh clone with `build/`
linked to an empty folder outside the checkout, built release 1.1's two
levels from synthesis, added the spare cells (the 1.2 base), made the
metal-only ECO, ran `signoff` on both ECO configurations and ran the
project's own checks, in 3 hours 35 minutes (runs/release12.rst, Release
build).
It printed:

    SIGNOFF PASS tve_slice: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tve_top: 31 passed; not applicable: antenna, rebuilt, faults

`signoff run --release` on the same build printed:

    SIGNOFF PASS tve_slice: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS tve_top: 31 passed; not applicable: antenna, rebuilt, faults

`[frozen]` finds the base layers, pins and outline of both levels, and the
top's netlist, unchanged against the 1.2 base: the slice's patch adds no
cell and routes 86 nets again (goal at most 150), and the top takes the
patched slice's views with its own database unchanged.
`equiv` proves each level's final netlist equal to the resynthesized
patched RTL.
The own checks pass in the same run: flat timing across both levels, scan
shift through every chain, the latencies on both final netlists, the clock
arrival report, the floorplan check, the SLVT share, and the function
checks of the patched copy (`make eco-function`).

Two of the project's own rows stay open in `signoff/pending`, as in
release 1.1: the two-layer surface reaches 1.444 points a cycle against
its target of 2.516 (`surface_rate`), and the top's own logic synthesizes
to 29,449 cells against the ceiling of 28,000 (`top_cells`; `signoff`'s
size check, whose bar is 1.5 times the ceiling, passes).
The top's `[frozen]` starts from the 1.2 base written as DEF, because
`signoff` stops on an `.odb` start that equals the final database
("frozen.start is the final layout itself"), and the top's does
(Weaknesses).

Release 1.3 is in progress on main, and nothing of it is signed off yet
(runs/release13.rst).
- Release 1.2's patches are folded into the tree (RTL, model, case
  generator and cases, design files, bench files and tools) at `b1e3b4a`,
  so `make test` and `make signoff` run on the released function directly.
- The slice's `pt_ready` is a flop output (`598946d`): the lane input holds
  a marked beat at its head until the reload has loaded, and `make
  ready-paths` finds no input port that reaches `pt_ready` on the placed
  slice, where release 1.2's placed slice has two (`pt_data[37]`,
  `rst_n`). The shift mode's exception between those ports is gone.
- The top's own logic synthesizes to 27,658 cells against the ceiling of
  28,000 (runs/top_cells.rst), from 29,779.
- The spare cells are created in the placement flow ahead of the scan
  stitch, so every spare flop lies on a chain of its own domain
  (runs/spares13.rst).
- RTL freeze 1.3 is at `60cdad8`: a later change to `rtl/` needs a reason
  from a report, a review or a failing test.
- One `make signoff NUM_CORES=8` in the development build of `95e38d4`
  built both levels from synthesis and printed `SIGNOFF FAIL` at both
  (runs/release13.rst, Development build). Every check of the slice passed
  but `record`, which still held release 1.2's figures, and `signoff
  --record` on that build then printed `SIGNOFF PASS tve_slice`. The top
  failed `record` too, `structure` and `crossings` on a configuration that
  still described release 1.2's reorder (fixed since), and `clocks` on the
  clock pin slew of seven `ring_clk` pins (73.4 ps at TT against 60 ps).
- The ring tree now copies a leaf buffer next to registers far from it
  (`05fd7db`). The top rebuilt with it met the clock pin slew (28.0 ps at
  TT), but failed `electrical`: `pt_valid[3]`'s port buffer drives 228 um
  of M6 to the ingress's lane 3, read at 331.6 ps at SS against 320 ps.
  The top's hold ECO now gives such nets a repeater after its hold repair
  (`0a87f10`; `127e86a` made them ahead of the repair, which then broke
  setup).
- The top of `0a87f10`, rebuilt from its routed database in the same
  development build beside the slice of `95e38d4` (whose inputs are
  unchanged), printed `SIGNOFF PASS tve_top: 30 passed; not applicable:
  frozen, antenna, rebuilt, faults` (setup +12.7 ps, hold +10.1 ps, drop
  2.23%), and the own checks pass on it (runs/release13.rst, Slew
  repeaters in the hold ECO).
- The release build, one `make signoff` on a fresh clone of the release
  commit with `signoff run --release` after it, has not been made: release
  1.3 is not signed off. Two were started, at `05fd7db` and `127e86a`, and
  stopped when the development build showed each commit's fault.
- `top_cells` has left `signoff/pending`: the top's own logic synthesizes
  to 27,682 cells (`signoff` `size`).

| figure | release 1.2, release build | release 1.3, development build (slice `95e38d4`, top `0a87f10`) |
|---|---|---|
| slice setup, hold | +22.2 ps, +10.2 ps | +14.5 ps, +10.3 ps |
| top setup, hold | +18.6 ps, +9.3 ps | +12.7 ps, +10.1 ps |
| flat timing: func SS setup, func FF hold | +23.2 ps, +9.3 ps | +3.1 ps, +10.1 ps |
| top's own synthesized cells (ceiling 28,000) | 29,449 (release 1.1's netlist) | 27,682 |
| routed standard cells, spares, fill and tap cells left out: slice | 40,067, 5,516.9 um2 | 39,886, 5,504.5 um2 |
| the same, top | 33,349, 4,631.5 um2 | 32,002, 4,370.3 um2 |
| static drop, slice and top | 0.34%, 2.22% | 0.34%, 2.23% |
| top clock pin slew at TT, `clk` port register skew at SS | 45.8 ps, 38.3 ps | 28.0 ps, 20.7 ps |
| top's own scan chains | 1,607, 1,599, 1,595 | 1,471, 1,472, 1,472 |
| power on the workload at TT | 271.8 mW | 271.4 mW |

## Releases

| release | commit | what changed | figures from |
|---|---|---|---|
| 1.0 | `d0cc605` | first release; both levels signed off | one `make signoff` at `ee74caf`, RTL `ca1d04c` (runs/clean_rebuild.rst, Final clean rebuild) |
| 1.1 | `4f9b760` (RTL frozen at `e53cc0f`) | plane beats by occupancy: a new boundary exchange that sends a plane beat only where a side has an entry, pairs by running position and releases waiting beats; the ingress's frame-start count taken from the port registers; each memory clock pin on a leaf buffer of its own | one `make signoff` at `4f9b760` from an empty build folder (runs/release11_rtl.rst, Sign-off build); the RTL checks at `e53cc0f` (runs/release11_rtl.rst) |
| 1.2 | `af50a17` | the configuration kept through `rst_n`: each slice station reloads its shadow copy after `rst_n` and a marked beat waits in front of the slice until it has; made as a metal-only ECO of the slice on spare cells added to release 1.1's layout (the 1.2 base) | one `make signoff` at `af50a17` from an empty build folder, and `signoff run --release` on that build (runs/release12.rst, Release build); the 1.2 base's sign-off with release 1.1's RTL in the development build (runs/release12.rst) |

Releases 1.0, 1.1 and 1.2 are rebuilt at their own commits (`d0cc605`,
`4f9b760` and `af50a17`): `make signoff` in a checkout of one rebuilds it
from an empty build folder. The tree no longer holds their sources, so no
target of a later commit rebuilds them.

Release 1.2 changed no file of release 1.1's RTL, tests or flow scripts at
`af50a17`: its RTL, model, case and bench changes were patches in `eco/`,
applied to a copy of the sources. After the release they are folded into
the tree, where the twelve bench runs include `+test=reload` in the place
of `+test=edges` (which `tools/bench_checks.sh` still runs).
The amendment was reviewed once and fixed (doc/design_review.rst, Release
1.2 review), and `model/murphi/reload.m` checks the station's handshake
with the reload (doc/model_checking.rst).
`flow/spares/spares.tcl` adds spare cells to release 1.1's routed
databases, and `flow/patch/slice_patch.tcl` wires the patch onto 19 of
the slice's spares (doc/physical.rst, Spare cells and Reload patch).

| release 1.2, release build | slice | top |
|---|---|---|
| spares and tie cells in the base | 378 and 75 (0.94% of 40,067 cells) | 304 and 60 (0.91% of 33,349) |
| base, `signoff` with release 1.1's RTL (development build) | PASS, setup +23.5 ps, hold +10.4 ps | PASS, setup +18.6 ps, hold +9.3 ps |
| ECO, `signoff` | PASS, setup +22.2 ps, hold +10.2 ps, drop 0.34% | PASS, setup +18.6 ps, hold +9.3 ps, drop 2.22% VDD and 2.01% VSS |
| ECO, `[frozen]` against the base | base layers, pins and outline unchanged; cells added 0, nets routed again 86 (goal at most 150) | base layers, pins, outline and netlist unchanged; cells added 0, nets routed again 0 |
| ECO, equivalence with the resynthesized patched RTL | pass (38,996 cells) | pass (29,779 cells) |
| coverage and mutants of the patched copy | 99.61% and 99.41%; 27 of 30, 19 of 20 | 99.69% and 99.56%; 28 of 30, 17 of 20 |

Release 1.1 is signed off at commit `4f9b760`: one `make signoff` there
from an empty build folder (2 hours 53 minutes) printed `SIGNOFF PASS` at
both levels (slice 28 passed, top 29 passed), and so did `signoff run
--release` on the same build (runs/release11_rtl.rst, Sign-off build).
Release 1.0 is signed off at `d0cc605`, its figures from one `make
signoff` at `ee74caf` (runs/clean_rebuild.rst, Final clean rebuild); it
missed the rates of the two sparse workloads, which `signoff` does not
judge, and release 1.1 met the isolated nodes' rate.
Its RTL was frozen at `ca1d04c`, and release 1.1's at `e53cc0f`: a later
change to `rtl/` needs a reason from a report, a review or a failing test.

## Weaknesses

Release 1.2 removes the two ring-write outcomes around `rst_n` that
release 1.1 had (runs/bench_checks.rst, Findings): a write that the slice
had loaded when `rst_n` reached it was cleared while the ring side counted
it as done, and after `rst_n` one write copied all four ring registers into
the shadow copy, bringing back older values.
The `+test=reload` run checks each the other way round, and passed in the
patched copy in release 1.2's release build (the copy's bench and the
`bench` check of both ECO configurations); it fails on release 1.1's RTL
(runs/release12.rst, Function in the copy).

Open on main, where release 1.3 is being built (its development build,
runs/release13.rst, Development build):
- Release 1.3 has no release build yet, so nothing of it is signed off;
  the development build's figures come from a slice of `95e38d4` and a top
  whose placement, tree and route ran at `05fd7db` and whose finish ran at
  `0a87f10` (runs/release13.rst).
- The top's slew repeaters (`flow/tve_top/eco_route.tcl`) are made inside
  the hold ECO, which returns early when no endpoint is under its hold
  margin; a top that met hold before the ECO would get no repeaters, and
  `signoff`'s `electrical` would be the first to show a long net.
- The flow's extraction in the ECO stages read `pt_valid[3]`'s 228 um net
  under the 320 ps limit where `signoff`'s read 331.6 ps at SS. The
  repeaters' threshold of 90% of the limit covers a difference of up to
  10%, measured on that one net only.
- The flat timing's func SS setup slack is +3.1 ps in the development
  build (release 1.2: +23.2 ps), on lane 1's input port path to the
  ingress's skid register; the top's own `signoff` reads +12.7 ps.
- `surface_rate` stays in `signoff/pending` (Targets and results).
- The top gates each slice's lane valid with the slice's `rst_n`, because
  the slice's registered ready falls one edge after its reset; no bench
  run reaches a beat offered in that cycle, with the gate or without it, so
  only the bound check `tve_lane_reset_check` and reasoning cover it.
- A `ring_rst_n` asserted during the reload after a `COMMIT` sent at once
  after `rst_n` can leave the marked frame with the written values in some
  slices and the reset values in others; the integration notes forbid it,
  and no test covers it, because the four stations resolve alike in
  zero-delay simulation.
- A second COMMIT that arrives while some lanes have not started the frame
  marked by the first cancels that mark on those lanes (read from
  `tve_ingress`, not simulated; the interface forbids it).
- Mutants survive the bench: in the development build five at the top (2
  of 30, 3 of 20 in control) and four in the slice (3 of 30, 1 of 20),
  each named in its `signoff` report. The top's survivor in the lane input
  (the output register's start bit set while it holds) is caught by the
  lane input's own tests (`make lane-in-broken`), which `signoff` does not
  run.
- A write and a reload answer in one `ring_clk` cycle that cancelled each
  other's toggle would not be caught by the bench, since the next answer
  loads the same values; `model/murphi/reload.m` catches it.
- The second answer that a late synchronizer can cause never occurs in
  zero-delay simulation, so only the model covers it.
- `tools/retimed_check.py` cannot build its model of the top (`unknown
  module fakeram7_256x34`), at `b1e3b4a` as on the tree.
- No gate-level simulation with delays and no chip-level integration run
  were made.

Release 1.2's weaknesses that release 1.3 removes on main: the slice's
`pt_ready` is a flop output (`make ready-paths` in CI at `95e38d4` finds no
input port reaching it), the top's own scan chains are within one stage
(1,471, 1,472 and 1,472 in the development build), the top's own cells are
under the ceiling (27,682 in the development build).
The hold ECO's route needed one attempt at each level in the build of
`95e38d4`; the top's rebuilds from `05fd7db` on needed the bounded retry
once each, on DRT-1231 at a scan enable pin of the ingress's lane 3.
The copy of release 1.2 and its DEF start for `[frozen]` are gone with the
fold.

## Targets and results

Release 1.2's figures come from its release build, one `make signoff` at
`af50a17` (runs/release12.rst, Release build); release 1.1's from its
sign-off build at `4f9b760`, release 1.0's from its final clean rebuild.

| target | specification | measured | run |
|---|---|---|---|
| sustained rate, balanced strips, 16 points a node | 4 points a cycle (goal 3.99) | 4.000 | bench `+test=workload`; `signoff` `bench`, release 1.2 release build (`make signoff` at `af50a17`) |
| main clock, slice routed, every mode and corner | 941 ps, no negative slack | release 1.2: setup +22.2 ps, hold +10.2 ps; release 1.1: +24.5, +10.3; release 1.0: +19.8, +10.7 | `signoff`, release 1.2 release build (`make signoff` at `af50a17`) |
| main clock, top routed, every mode and corner | 941 ps, no negative slack | release 1.2: setup +18.6 ps (SS, func), hold +9.3 ps (FF); release 1.1: +18.6, +10.0; release 1.0: +11.0, +7.7 | `signoff`, release 1.2 release build (`make signoff` at `af50a17`) |
| flat timing across both levels | no negative slack | release 1.2: func SS setup +23.2 ps, func FF hold +9.3 ps, shift hold +9.3 ps at FF and +22.8 ps at SS; release 1.1: +23.3, +10.0, +9.7, +22.8; release 1.0: +6.6, +10.0, +6.1, +18.0 | `tools/flat_timing.sh`, release 1.2 release build (`make signoff` at `af50a17`) |
| port register skew and clock pin slew, top | 47.05 ps, 60 ps | release 1.2: 38.3 ps at SS, 45.8 ps at TT; release 1.1: 37.9 ps, 45.8 ps | `signoff` `clocks`, release 1.2 release build (`make signoff` at `af50a17`) |
| clock arrival at SS, routed top | slices' registers with the top's | release 1.2: top registers 540.3 ps mean (498.4 to 598.1), memories 540.5 ps (512.6 to 560.8), slices' registers 555.0 to 584.0 ps; release 1.1: 540.7, 541.0, 554.6 to 583.6 ps | `flow/scripts/clock_arrival.tcl`, release 1.2 release build (`make signoff` at `af50a17`) |
| static drop, slice | 0.5% | release 1.2: 0.34% VSS and VDD; release 1.1: 0.34%; release 1.0: 0.48% | `signoff`, release 1.2 release build (`make signoff` at `af50a17`) |
| static drop, top | 2.5% | release 1.2: 2.22% VDD (at `u_slice2`), 2.01% VSS (at `u_merge2`'s register file); release 1.1: the same; release 1.0: 2.18%, 1.92% | `signoff`, release 1.2 release build (`make signoff` at `af50a17`) |
| DRC and LVS | clean | pass at both levels in every release | `signoff`, release 1.2 release build (`make signoff` at `af50a17`) |
| metal-only ECO | base layers, pins and outline as in the 1.2 base; cells added and nets routed again (the ECO configurations' goals) | slice: 0 changes, 0 cells added, 86 nets routed again (goal at most 150); top: 0 changes, netlist too, 0 cells added, 0 nets routed again | `signoff` `[frozen]` and `goals`, release 1.2 release build (`make signoff` at `af50a17`) |
| spare cells in the 1.2 base | about 1% of each level's cells | slice 378 (0.94%), top 304 (0.91%), plus 75 and 60 tie cells | `flow/spares/spares.tcl`, release 1.2 release build (`make signoff` at `af50a17`) |
| scan shift through every chain | every chain | release 1.2: the top's 8,991, 8,983, 8,979 and 314 stages, the slice's 1,846, 1,846, 1,846 and 52; release 1.1: 8,923 three times and 296, 1,833 three times and 49 | `tools/scan_shift.sh`, release 1.2 release build (`make signoff` at `af50a17`) |
| slice cells | at most 48,000 (the locked `cells`) | 38,996 for the patched RTL (39,840 in release 1.1's synthesis, which the layout keeps; 36,181 in release 1.0) | `signoff` `size`, release 1.2 release build (`make signoff` at `af50a17`) |
| top's own cells | at most 28,000 (the locked `cells`) | 29,449 in release 1.1's netlist, which the top keeps, listed as `top_cells` (29,779 resynthesized from the patched sources; 27,234 in release 1.0) | `signoff` `size` and `record`, release 1.2 release build (`make signoff` at `af50a17`) |
| SLVT share | at most 32% | slice 16.50%, top 11.36% (release 1.1's synthesis, which the base keeps); release 1.0: 15.26%, 11.99% | `tools/slvt_share.py`, release 1.2 release build (`make signoff` at `af50a17`) |
| slice outline | 1:2 at 54% starting utilization (locked goal 15,250 um2) | 87.264 x 174.528 um, 15,230 um2 (release 1.0: 85.1 x 170.2 um, 14,485 um2) | `signoff` `goals`, release 1.2 release build (`make signoff` at `af50a17`) |
| top outline | spans the slice row (locked goal 100,800 um2) | 434.16 x 231.984 um, 100,718 um2 (release 1.0: 425.5 x 227.7 um, 96,876 um2) | `signoff` `goals`, release 1.2 release build (`make signoff` at `af50a17`) |
| power on the workload at TT | reported | top 271.8 mW, 253.1 mW of it in the macros (release 1.1: 271.5 mW); slice 53.0 mW (52.9 mW) | `signoff` `power`, release 1.2 release build (`make signoff` at `af50a17`) |
| ingress latency | at most 4 cycles | 1, 2, 3, 4 by lane on the RTL and on both final netlists | `tools/latency_netlist.sh`, release 1.2 release build (`make signoff` at `af50a17`) |
| merge round trip | at most 9 cycles | 8 for every completing beat of every bench run; the final netlists' plane beats equal the RTL's cycle for cycle (75,612 lines) | `tools/latency.sh` and `tools/bench_checks.sh` in the patched copy, `tools/latency_netlist.sh`, release 1.2 release build (`make signoff` at `af50a17`) |
| rate on a two-layer surface, node edge 2 | 2.516 over four lanes (specification, Rate targets) | 1.444, listed as `surface_rate` (0.886 in release 1.0) | bench `+test=surface`; `signoff` `bench`, release 1.2 release build (`make signoff` at `af50a17`) |
| larger frame (N = 16, a surface) | exact, rate reported | exact, 1.097 points a cycle | bench `+test=large`, release 1.2 release build (`make signoff` at `af50a17`) |
| isolated 8-point nodes, node edge 2 | 4.00 over four lanes | 4.000 (1.053 in release 1.0) | bench `+test=surface`, release 1.2 release build (`make signoff` at `af50a17`) |
| edge bank accesses a node | at most 8 (design review) | at most 8 in every bench run | `tools/bench_checks.sh` in the patched copy, release 1.2 release build (`make signoff` at `af50a17`) |
| bench mutants | 85% of 30, 70% of 20 in control | top 28 of 30, 17 of 20 (one proved equivalent); slice 27 of 30, 19 of 20 | `signoff` `mutants`, release 1.2 release build (`make signoff` at `af50a17`) |
| coverage, lines and branches | 90% | top 99.69% and 99.56%, slice 99.61% and 99.41% (release 1.1: 99.84% and 99.85%, 99.81% and 99.80%) | `signoff` `coverage`, release 1.2 release build (`make signoff` at `af50a17`) |

The largest frame at full rate is 4 nodes across for every node edge from 2
to 32 (specification, Largest frame at full rate); larger frames are
processed exactly as the reference model does, at the lower rates above.
The surface misses its target: the lanes wait mostly on the edge table's
reuse window of 64 local positions, behind a head node whose plane returns
wait on the neighbour's progress (runs/sparse_rate.rst,
runs/release11_rtl.rst).
A third attempt, made in simulation on copies of the RTL of `e53cc0f`,
found no change that goes ahead (runs/sparse_rate.rst, Third attempt):
changes that keep the edge table's index reach at most 1.562, a window of
224 positions reaches 1.744 but needs banks of 1,024 rows against the
requirement's 256, and an index in node order reaches 1.745 with the
required memories but takes the slice to 62,456 cells against its ceiling
of 48,000.

## Runs

The sign-off runs of each release; runs/runs.rst holds one row for every
run that decided something, and the records named there hold the rest.

| run | commit | command | time | printed | record |
|---|---|---|---|---|---|
| release 1.0 final clean rebuild | `ee74caf` | `make signoff`, then `signoff run --release` at both levels | 3 h 20 min | `SIGNOFF PASS` at both levels, also with `--release` | runs/clean_rebuild.rst |
| release 1.1 sign-off build | `4f9b760` | `make signoff NUM_CORES=8`, then `--release` | 2 h 53 min | `SIGNOFF PASS` at both levels, also with `--release` | runs/release11_rtl.rst, Sign-off build |
| release 1.2 development build | `c32bd79` to `f6321b9` with working changes | stage by stage from release 1.1's sign-off build | | base `SIGNOFF PASS` at both levels; ECO slice `SIGNOFF PASS`, ECO top `SIGNOFF OPEN` on `[frozen]` (start equal to the final database) | runs/release12.rst |
| release 1.2 release build | `af50a17` | `make signoff NUM_CORES=8`, then `signoff run --release` on both ECO configurations | 3 h 35 min | `SIGNOFF PASS` at both levels; `--release`: `SIGNOFF PASS` at both levels | runs/release12.rst, Release build |
| release 1.3 development build | `95e38d4`, top rebuilt at `05fd7db` and finished at `0a87f10` | `make signoff NUM_CORES=8`, then `make top-route` at `05fd7db`, `127e86a` and `0a87f10`, and `make signoff-top` | | slice `SIGNOFF PASS` after `--record`; top `SIGNOFF PASS` at `0a87f10` (30 passed) | runs/release13.rst |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, physical plan, bus plan, integration notes, design review, model checking |
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the simulation models of the four memory macros |
| `tb/` | the self-checking top-level bench, the four-state reset bench, the bound assertion, meeting-count and rate probes, the latency and scan-shift benches and the formal harness of `tve_rec_out` |
| `model/` | the Python reference model and its tests; `model/murphi/` the Murphi models |
| `tests/cases/` | bench inputs and expected outputs, generated by `tools/make_cases.py` |
| `flow/` | OpenROAD-flow-scripts configuration, constraints by mode, Tcl hooks, floorplan generation; `flow/spares/` the spare cells |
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
levels (lock, design, bench, coverage, and mutants at the top), the
four-state reset
simulation, the latency script, the bench runs with the bound bank-access
and merge-beat assertions, the proof of the record output's frame-end
inference, the meeting counts of the interface rules, the slice flow
through placement with the floorplan and scan-chain check, and `signoff
--early` on the placed slice and on the top's synthesized netlist (against
the placed slice's views).
CI took 23.4 minutes (1,402 s) at `af50a17` in a fresh clone with an
empty HOME and `NUM_CORES=4`, over the aim of 20 minutes, because the
function checks ran twice (on release 1.1's tree and in release 1.2's
patched copy); since the fold they run once.
At `fcd4fc8` it took 23.9 minutes (1,436 s) in a fresh clone with an empty
HOME, alone on the machine, still over the aim; how the time divides
among its steps was not measured (runs/release13.rst, RTL freeze and CI).

| command | what it does |
|---|---|
| `make signoff` | both levels from the tree to GDS, `signoff` at both levels, and the own checks (floorplan and scan check, scan shift, flat timing, latencies, clock arrival, reset, SLVT share) |
| `make slice-place`, `make top-place` | synthesis, floorplan, scan and placement of a level |
| `make slice-route`, `make top-route` | clock tree, routing, the timing ECOs, final report and GDS of a level (`make top-routed` stops the top after detailed routing) |
| `make slice-views` | LEF and Liberty of the routed slice for the top, one session a corner |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of both levels in `build/handoff` |
| `make bumps` | the top's supply bump sources, `signoff/tve_top.bumps.toml` |
| `make model` | the Murphi models (outside CI) |
| `make reset-x`, `make latency`, `make latency-netlist` | the four-state reset simulation; ingress and merge latencies in simulation and on both final netlists |
| `make bench-checks` | every bench run, and the cases beyond signoff's twelve, with the bank-access, merge-beat and round-trip checks bound in |
| `make rec-out-formal`, `make ingress-equiv` | the proof of `tve_rec_out`'s frame-end inference; the proof that the ingress's outputs equal release 1.0's |
| `make meeting-count`, `make rate-account` | where requests meet on one resource; where each slice waits on the sparse workloads |
| `make clock-arrival`, `make slvt` | clock arrival at the top's registers, memories and the slices' registers; SLVT share of both final netlists |
| `make images` | the README pictures from the routed databases |
| `make help` | every flow target |

Own checks beside `signoff`: `tools/scan_shift.sh LEVEL` (scan shift
through every chain), `tools/flat_timing.sh` (both levels flat with their
parasitics, func and shift at SS and FF), `tools/reset_x_check.sh`,
`tools/latency.sh`, `tools/latency_netlist.sh`, `tools/bench_checks.sh`,
`tools/rec_out_formal.sh`, `tools/ingress_equiv.sh`,
`tools/meeting_count.py`, `tools/slvt_share.py` and
`tools/floorplan_check.py`; `tools/bus_plan.py` writes the bus plan's
tables from the flat timing run and the routed databases.
