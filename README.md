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

`tve_top` after routing (release 1.3 third release build, `make signoff`
at `0c9678b`, runs/release13.rst): four slices
in a row over the south spine, the three merge register files below the
channels and the two reorder banks at the east end.

## Status

Release 1.3 is signed off at commit `5be9221`, whose RTL, flow stages and
bench cases equal those of `0c9678b`.
One `make signoff NUM_CORES=8` at `0c9678b`, in a fresh clone with
`build/` linked to an empty folder outside the checkout, built both levels
from synthesis, ran `signoff` at both levels and ran the project's own
checks, in 2 hours 41 minutes (runs/release13.rst, Third release build):

    SIGNOFF PASS tve_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tve_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

It exited with status 2, because the project's spares check failed at the
top: it reported all 34 of the top's spare flops off the scan enable tree.
The top's hold ECO had put a delay cell on the `scan_en` port net, and the
check traced the tree through buffers only; scan shift passes through every
chain. `5be9221` makes the check trace each spare's scan enable back
through buffers and delay cells, as its scan-data trace does; on the same
build `make spares-check` then passed at both levels, and the check fails
on the new fault case `spares_enable_off`. `make signoff NUM_CORES=8` at
`5be9221`, in the same clone and on the same build, redid no stage, ran
`signoff` at both levels and every own check again in 44 minutes, printed
the same two `SIGNOFF PASS` lines and exited with status 0.

`lock` needs the locked limits beside the checkout, which that clone did
not have; `signoff run --release` on the same build, in a checkout of
`5be9221` that has them, printed:

    SIGNOFF PASS tve_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS tve_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The project's other checks pass in both `make signoff` runs: the floorplan
check, scan shift through every chain, flat timing across both levels
(func SS setup +11.3 ps, FF hold +8.9 ps), the latencies on both final
netlists, the clock arrival report, the four-state reset check and the
SLVT share of both final netlists (9.45% and 8.99%); `make ready-paths`
finds no input port that reaches `pt_ready`.

Release 1.3 changes, against release 1.2:
- Release 1.2's patches are folded into the tree (RTL, model, cases, bench
  and tools), so `make test` and `make signoff` run on the released
  function directly, and both levels are laid out from it.
- Five faults of the RTL are mended (Weaknesses): records of strip 0 left
  after higher keys after an empty frame, a plane data beat with no entry
  at N = 16, an output that stopped at N = 16 when a frame end was shown
  while the record output was held, a commit that the west station gave
  on its own after both resets with `ring_rst_n` released first, and an
  output that stopped at N = 16 when the edge table never showed a frame
  end on its marker.
- The slice's `pt_ready` is a flop output: the lane input holds a marked
  beat at its head until the reload has loaded, and `make ready-paths`
  finds no input port that reaches `pt_ready`.
- The top's own logic synthesizes to 27,531 cells, under the ceiling of
  28,000, so `top_cells` has left `signoff/pending`.
- The spare cells are made in the placement flow ahead of the scan stitch,
  so every spare flop lies on a chain of its own domain.
- The ring tree copies a leaf buffer next to registers far from it, and the
  top's hold ECO gives a long net over 90% of the slew limit a repeater
  after its hold repair (one net in the release build).
- `make slvt` counts the final netlists of both levels.
- The top's late ECO times the top flat with the slices' final netlists and
  wires, and gives the top's cells on paths across a slice's edge under its
  10 ps margin their faster flavour (9 cells in the third release build).

| figure | release 1.2, release build | release 1.3, third release build |
|---|---|---|
| slice setup, hold | +22.2 ps, +10.2 ps | +20.1 ps, +8.7 ps |
| top setup, hold | +18.6 ps, +9.3 ps | +19.6 ps, +8.6 ps |
| flat timing: func SS setup, func FF hold | +23.2 ps, +9.3 ps | +11.3 ps (lane 0's port register into `u_slice0`), +8.9 ps |
| top's own synthesized cells (ceiling 28,000) | 29,449 (release 1.1's netlist) | 27,531 |
| routed standard cells, spares, fill and tap cells left out: slice | 40,067, 5,516.9 um2 | 40,172, 5,528.6 um2 |
| the same, top | 33,349, 4,631.5 um2 | 31,850, 4,350.1 um2 |
| SLVT share of the final netlists, slice and top | not counted | 9.45%, 8.99% |
| static drop, slice and top | 0.34%, 2.22% | 0.35%, 2.23% |
| top clock pin slew at TT, `clk` port register skew at SS | 45.8 ps, 38.3 ps | 33.6 ps, 41.1 ps |
| top's own scan chains | 1,607, 1,599, 1,595 | 1,471, 1,472, 1,472 |
| power on the workload at TT, top and slice | 271.8 mW, 53.0 mW | 271.7 mW, 53.1 mW |

`surface_rate` stays in `signoff/pending`: the two-layer surface reaches
1.444 points a cycle against its target of 2.516 (Targets and results).

## Releases

| release | commit | what changed | figures from |
|---|---|---|---|
| 1.0 | `d0cc605` | first release; both levels signed off | one `make signoff` at `ee74caf`, RTL `ca1d04c` (runs/clean_rebuild.rst, Final clean rebuild) |
| 1.1 | `4f9b760` (RTL frozen at `e53cc0f`) | plane beats by occupancy: a new boundary exchange that sends a plane beat only where a side has an entry, pairs by running position and releases waiting beats; the ingress's frame-start count taken from the port registers; each memory clock pin on a leaf buffer of its own | one `make signoff` at `4f9b760` from an empty build folder (runs/release11_rtl.rst, Sign-off build); the RTL checks at `e53cc0f` (runs/release11_rtl.rst) |
| 1.2 | `af50a17` | the configuration kept through `rst_n`: each slice station reloads its shadow copy after `rst_n` and a marked beat waits in front of the slice until it has; made as a metal-only ECO of the slice on spare cells added to release 1.1's layout (the 1.2 base) | one `make signoff` at `af50a17` from an empty build folder, and `signoff run --release` on that build (runs/release12.rst, Release build); the 1.2 base's sign-off with release 1.1's RTL in the development build (runs/release12.rst) |
| 1.3 | `5be9221` (RTL frozen at `60cdad8`, four faults mended at `fc96016` and a fifth at `0c9678b`, flow stages last changed at `3ba635f`) | release 1.2's patches folded into the tree and both levels laid out from it; the slice's lane ready from a flop; the top's own logic under its ceiling; spare cells made in placement; the ring tree's copied leaf buffers and the top's slew repeaters; five function faults mended (record order after an empty frame, the plane walk at N = 16, a frame end shown while the output was held, both resets with the ring released first, a frame end never shown on the marker); flat rounds in the top's late ECO | one `make signoff` at `0c9678b` from an empty build folder, and `signoff run --release` on that build at `5be9221` (runs/release13.rst, Third release build) |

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

Release 1.3 mends five faults of the RTL that gave wrong or lost data, or
a hang, from legal input (runs/release13.rst, Function faults mended after
the development build, and Frame end never shown on the marker), each with
a bench case that fails without its mend: a record of strip 0 that left
after higher keys (`+test=order`), a plane data beat with no entry at
N = 16 (`+test=walk_window`), an output that stopped for good at N = 16
when a frame end was shown only while the record output was held
(`+test=held_frame_end`), a commit that the west station gave on its own
after both resets with `ring_rst_n` released first
(`+test=release_order`), and an output that stopped for good at N = 16
when the edge table never showed a frame end on its marker
(`+test=unshown_frame_end`; `tools/unshown_end_sweep.py` stops in 7 of 48
random trials without the mend and in none with it).

Open in release 1.3:
- The proof of `tve_rec_out`'s frame-end inference takes the edge table's
  marker rules as given; that the edge table sets `marker_current` only
  when no node of an earlier frame is pending rests on reading its RTL and
  on the bench runs, and is not proved.
- The ring reset's synchronizer into `clk` in each station with a
  handshake has no reset and is unknown for two `clk` edges after
  power-up, while `ring_rst_n` is asserted; the four-state reset check
  passes, and a four-state run with the ring released first was made only
  outside the tree.
- `model/murphi/reload.m` takes about 199 s on two threads, against the
  300 s limit of `model/murphi/run_models.sh` (`make model`, outside CI).
- The top's slew repeaters (`flow/tve_top/eco_route.tcl`) are made inside
  the hold ECO, which returns early when no endpoint is under its hold
  margin; a top that met hold before the ECO would get no repeaters, and
  `signoff`'s `electrical` would be the first to show a long net.
- The flow's extraction in the ECO stages read `pt_valid[3]`'s 228 um net
  under the 320 ps limit where `signoff`'s read 331.6 ps at SS. The
  repeaters' threshold of 90% of the limit covers a difference of up to
  10%, measured on that one net only.
- The slice's timing views hold each input pin's setup as one figure taken
  at a sharp edge, so the top's own timing, and `signoff`'s of the top,
  read paths into the slices' pins better than flat timing does (a median
  of 25.6 ps over 322 pins, 61.9 ps where the slew is 150 ps or more, in
  the first release build); about 23 ps of it at sharp edges was not
  traced. Only the top's late ECO times flat, on the routed top, with
  threshold swaps alone; the top's placement, tree and repairs work to the
  views. The flat check's margin in the third release build is 11.3 ps,
  after the late ECO's flat rounds lifted one path from -17.0 ps; the
  comparison of the pins was not made again on that build.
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
- Mutants survive the bench: in the third release build five at the top
  (2 of 30, 3 of 20 in control) and four in the slice (3 of 30, 1 of 20),
  as in the release builds before, each named in its `signoff` report
  (runs/release13.rst, Release build). The top's survivor in the lane input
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

- The hold ECO route stops on DRT-1231 in most builds and is routed on its
  bounded retry: at the top in every top built from `05fd7db` to the second
  release build (at a scan enable pin of the ingress's lane 3 in the
  development build, at `u_merge0.quotient_position[8]`'s in the first two
  release builds), and in the slice in the third release build (at the SI
  pin of `u_edge_table.u_pending.head_record[23]`), whose top routed in
  one attempt.
- The top's excepted endpoints are 56 in all three release builds against
  54 in the development build, from the same 16 exception lines; the two
  added endpoints were not traced to their cells, since the development
  build's database is gone.
- The top's hold slack at FF is +8.6 ps in the third release build, +3.6 ps
  in the first two, against +10.1 ps in the development build and +9.3 ps
  in release 1.2.
- The third release build's first `make signoff` ended with status 2 on
  the project's spares check, whose trace of the scan enable tree stopped at
  a delay cell (Status); it passed after the check's fix, in a second `make
  signoff` on the same build.

Release 1.2's weaknesses that release 1.3 removes: the slice's `pt_ready`
is a flop output (`make ready-paths` finds no input port reaching it in CI
and in the release build), the top's own scan chains are within one stage
(1,471, 1,472, 1,472 in the release build), and the top's own cells are under the
ceiling (27,531).
The copy of release 1.2 and its DEF start for `[frozen]` are gone with the
fold.

## Targets and results

Release 1.3's figures come from its third release build, one `make
signoff` at `0c9678b` from an empty build folder (runs/release13.rst,
Third release build);
release 1.2's from its release build at `af50a17` (runs/release12.rst,
Release build).

| target | specification | release 1.3 | release 1.2 | run (release 1.3) |
|---|---|---|---|---|
| sustained rate, balanced strips, 16 points a node | 4 points a cycle (goal 3.99) | 4.000 | 4.000 | bench `+test=workload`, `signoff` `bench` |
| main clock, slice routed, every mode and corner | 941 ps, no negative slack | setup +20.1 ps, hold +8.7 ps | +22.2 ps, +10.2 ps | `signoff` |
| main clock, top routed, every mode and corner | 941 ps, no negative slack | setup +19.6 ps, hold +8.6 ps | +18.6 ps, +9.3 ps | `signoff` |
| flat timing across both levels | no negative slack | func SS setup +11.3 ps (lane 0's port register into `u_slice0`), func FF hold +8.9 ps, shift hold +8.9 ps at FF and +20.4 ps at SS | +23.2 ps, +9.3 ps, +9.3 ps at FF and +22.8 ps at SS | `tools/flat_timing.sh` |
| port register skew and clock pin slew, top | 47.05 ps, 60 ps | 41.1 ps at SS, 33.6 ps at TT | 38.3 ps, 45.8 ps | `signoff` `clocks` |
| clock arrival at SS, routed top | slices' registers with the top's | top registers 544.5 ps mean (500.7 to 607.9), memories 546.0 ps (501.1 to 564.0), slices' registers 547.2 to 591.9 ps | top registers 540.3 ps mean (498.4 to 598.1), memories 540.5 ps (512.6 to 560.8), slices' registers 555.0 to 584.0 ps | `flow/scripts/clock_arrival.tcl` |
| static drop, slice | 0.5% | 0.35% VDD, 0.34% VSS | 0.34% | `signoff` `ir` |
| static drop, top | 2.5% | 2.23% VDD (at `u_slice2`), 2.01% VSS (at `u_merge2`'s register file) | 2.22% VDD, 2.01% VSS | `signoff` `ir` |
| DRC and LVS | clean | pass at both levels | pass at both levels | `signoff` |
| spare cells | about 1% of each level's cells | slice 336 and 75 tie cells, top 270 and 60; every spare flop on a chain of its domain and on the scan enable tree (the check's trace as fixed at `5be9221`) | slice 378 (0.94%), top 304 (0.91%), added to release 1.1's layout | `make spares-check` |
| scan shift through every chain | every chain | the top's 8,915, 8,916, 8,916 and 318 stages, the slice's 1,861 three times and 53 | the top's 8,991, 8,983, 8,979 and 314 stages, the slice's 1,846 three times and 52 | `tools/scan_shift.sh` |
| slice cells | at most 48,000 (the locked `cells`) | 39,770 synthesized | 38,996 for the patched RTL (39,840 in release 1.1's synthesis, which its layout kept) | `signoff` `size` |
| top's own cells | at most 28,000 (the locked `cells`) | 27,531 synthesized | 29,449 in release 1.1's netlist, which its layout kept | `signoff` `size` |
| routed standard cells, spares, fill and tap cells left out | reported | slice 40,172 and 5,528.6 um2, top 31,850 and 4,350.1 um2 | slice 40,067 and 5,516.9 um2, top 33,349 and 4,631.5 um2 | `make cell-count` |
| SLVT share of the final netlists | at most 32% | slice 9.45%, top 8.99% | not counted (synthesis: 16.50%, 11.36%) | `tools/slvt_share.py` (`make slvt`) |
| slice outline | 1:2 at 54% starting utilization (locked goal 15,250 um2) | 87.264 x 174.528 um, 15,230 um2 | the same | `signoff` `goals` |
| top outline | spans the slice row (locked goal 100,800 um2) | 434.16 x 231.984 um, 100,718 um2 | the same | `signoff` `goals` |
| power on the workload at TT | reported | top 271.7 mW, slice 53.1 mW | 271.8 mW, 53.0 mW | `signoff` `power` |
| ingress latency | at most 4 cycles | 1, 2, 3, 4 by lane on the RTL and on both final netlists | 1, 2, 3, 4 by lane on the RTL and on both final netlists | `tools/latency_netlist.sh` |
| merge round trip | at most 9 cycles | 8 for every completing beat of every bench run; the final netlists' plane beats equal the RTL's (75,612 lines) | 8; the final netlists' plane beats equal the RTL's (75,612 lines) | `tools/latency.sh`, `tools/bench_checks.sh`, `tools/latency_netlist.sh` |
| rate on a two-layer surface, node edge 2 | 2.516 over four lanes (specification, Rate targets) | 1.444, listed as `surface_rate` | 1.444 | bench `+test=surface`, `signoff` `bench` |
| larger frame (N = 16, a surface) | exact, rate reported | exact, 1.097 points a cycle | exact, 1.097 | bench `+test=large`, `signoff` `bench` |
| isolated 8-point nodes, node edge 2 | 4.00 over four lanes | 4.000 | 4.000 | bench `+test=surface`, `signoff` `bench` |
| edge bank accesses a node | at most 8 (design review) | at most 8 in every bench run | at most 8 | `tools/bench_checks.sh` at `0c9678b` |
| bench mutants | 85% of 30, 70% of 20 in control | top 28 of 30, 17 of 20; slice 27 of 30, 19 of 20 | top 28 of 30, 17 of 20; slice 27 of 30, 19 of 20 | `signoff` `mutants` |
| coverage, lines and branches | 90% | top 99.69% and 99.57%, slice 99.62% and 99.43% | top 99.69% and 99.56%, slice 99.61% and 99.41% | `signoff` `coverage` |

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
| release 1.3 first release build | `fc96016`; `--release` at `4ba0916` | `make signoff NUM_CORES=8` in a fresh clone, then `signoff run --record --only exceptions` at the top and `signoff run --release` at both levels | 4 h 4 min | `make signoff`: slice `SIGNOFF PASS`, top `SIGNOFF FAIL` on `record` alone (excepted endpoints 56 against 54), own flat timing `FAIL` (-8.6 ps); `--release` at `4ba0916`: `SIGNOFF PASS` at both levels | runs/release13.rst, Release build |
| release 1.3 second release build | `3ba635f`; `--release` at `1a361aa` | `make signoff NUM_CORES=8` in a fresh clone, then `signoff run --release` at both levels | 2 h 35 min | `make signoff`: `SIGNOFF PASS` at both levels, own checks pass (flat timing +11.3 ps); `--release` at `1a361aa`: `SIGNOFF PASS` at both levels | runs/release13.rst, Second release build |
| release 1.3 third release build | `0c9678b`; `--release` at `5be9221` | `make signoff NUM_CORES=8` in a fresh clone, then `make spares-check`, `signoff run --release` at both levels and `make signoff` again at `5be9221` | 2 h 41 min, then 44 min | `make signoff`: `SIGNOFF PASS` at both levels, own checks pass but the spares check at the top (exit 2); `make signoff` at `5be9221` on the same build, no stage redone: exit 0; `--release` at `5be9221`: `SIGNOFF PASS` at both levels | runs/release13.rst, Third release build |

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
At `81b80a8`, with the four new bench cases, it took 22.1 minutes
(1,323 s) in a fresh clone with an empty HOME, over the aim; at `3c0e456`
it took 18.6 minutes (1,114 s) the same way, with no other run on the
machine, and at `a27e908` the same way, with the unshown frame-end case added, 20.0
minutes (1,202 s), 2 s over the aim. How the time divides among its steps
was not measured, so the difference is not explained.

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
`tools/unshown_end_sweep.py` (random trials of the unshown frame-end shape
on a bench built as `tools/bench_checks.sh` builds it),
`tools/rec_out_formal.sh`, `tools/ingress_equiv.sh`,
`tools/meeting_count.py`, `tools/slvt_share.py` and
`tools/floorplan_check.py`; `tools/bus_plan.py` writes the bus plan's
tables from the flat timing run and the routed databases.
