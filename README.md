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

`tve_top` after routing (top route-3): four slices in a row over the south
spine, the three merge register files below the channels and the two
reorder banks at the east end.

The design is not signed off, and release 1.0 is not made.
One `make signoff` was run from a clean checkout (runs/clean_rebuild.rst,
commit `2a07778`, RTL `ca1d04c`), with the slice built from an empty build
folder and the top rebuilt twice in it after faults of new flow scripts.
`tve_slice` signs off (`SIGNOFF PASS`, 28 checks passed, also with
`--release`): setup +19.8 ps, hold +10.7 ps, slew 299 ps against 320 ps,
drop 0.48%.
`tve_top` ends `SIGNOFF FAIL` (22 passed): static drop (2.18% VDD, 1.92%
VSS) and `levels` now pass, but it misses hold at the `ring_in` ports
(-6.4 ps func FF, -23.4 ps shift FF), port register skew (54.6 ps against
47.05 ps), clock pin slew at a reorder FIFO (81.5 ps against 60 ps), slew on
four moved reset gates (862 ps), four unlisted reset crossings and its
recorded figures (power reads 266.7 mW, not yet explained).
Flat timing now meets func setup (+2.8 ps) and func hold, and misses shift
hold at the ring ports (-21.6 ps).
`signoff run --release` was run on the slice only, and no `v1.0` tag is
made while the top is open.
Each miss stands in `signoff/pending` with its figure and cause.
The figures in the table below are those of the earlier stage-by-stage
runs (slice route-4, top route-3) where the clean rebuild is not named.

RTL freeze: the RTL of `ca1d04c`.
The closure runs called for no change to it.
Two weaknesses of the frozen RTL are listed: the slice's `pt_ready`
depends on `rst_n` through logic, which now sets the flat setup miss, and a
second COMMIT that arrives while some lanes have not started the frame
marked by the first cancels that mark on those lanes (read from
`tve_ingress`, not simulated; the interface forbids it).
Two ring-write outcomes around `rst_n` are listed in runs/bench_checks.rst:
a write that the main domain has loaded when `rst_n` reaches the slice is
lost while the ring side still waits for its acknowledge, and after `rst_n`
one write copies all four of a station's ring registers into its shadow
copy, bringing back values written before the reset.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| sustained rate, balanced strips, 16 points a node | 4 points a cycle (goal 3.99) | 4.000 | bench `+test=workload`, RTL `ca1d04c` |
| main clock, slice routed, every mode and corner | 941 ps, no negative slack | setup +15.5 ps, hold +2.1 ps, every `slack` item passes | slice route-4, `signoff` |
| main clock, top routed, every mode and corner | 941 ps, no negative slack | setup +28.3 ps; hold -2.9 ps at FF in func (3 endpoints), output hold -32.4 ps at FF in shift (`ring_out` ports) | top route-3 with slice route-4, `signoff` |
| flat timing across both levels | no negative slack | func SS setup -30.3 ps, func FF hold -2.2 ps, shift FF hold -37.0 ps (ring ports), shift SS hold -4.1 ps | top route-3 with slice route-4, `tools/flat_timing.sh` |
| clock arrival at SS, routed top | slices' registers with the top's | top registers 497 ps mean, memories 503 ps, slices' registers 514 to 541 ps | top route-3, `make clock-arrival` |
| static drop, slice | 0.5% | 0.44% VDD, 0.33% VSS | slice route-4, `signoff` |
| static drop, top | 2.5% | 2.31% VDD, 2.75% VSS (at `u_merge1`) | top route-3, `signoff` |
| DRC and LVS | clean | pass at both levels | slice route-4 and top route-3, `signoff` |
| scan shift through every chain | every chain | 4 chains a level pass, 8,446 to 8,451 stages on `clk`, 280 on `ring_clk`, the top's stages after `u_slice3` | `tools/scan_shift.sh`, slice route-4, top route-3 |
| slice cells | 36,189 planned (the measured synthesis, specification, Size) | 36,181 | slice route-4 synthesis |
| top's own cells | 26,759 planned | 26,759 | top route-3 synthesis |
| SLVT share | at most 32% | slice 15.26%, top 9.26% | `tools/slvt_share.py` on the place-3 synthesis netlists |
| slice outline | at most 14,500 um2 (locked goal) | 85.1 x 170.2 um, 14,485 um2, 58% after routing | slice route-4 |
| top outline | at most 97,000 um2 (locked goal) | 425.5 x 227.7 um, 96,876 um2, 69.3% after routing | top route-3 |
| power, top on the workload | reported | 57.8 mW | top route-3, `signoff` |
| power, slice on the workload | reported | 52.0 mW | slice route-4, `signoff` |
| ingress latency | at most 4 cycles | 1, 2, 3, 4 by lane, on RTL and on both final netlists | `tools/latency.sh`, RTL `ca1d04c`; `tools/latency_netlist.sh`, top route-3 with slice route-4 |
| merge round trip | at most 9 cycles | 8 at every boundary, on RTL and on both final netlists | as above |
| rate on a two-layer surface, node edge 2 | 1 point a cycle a slice | 0.886 points a cycle over four lanes | bench `+test=surface`, RTL `ca1d04c` |
| larger frame (N = 16, a surface) | exact, rate reported | exact, 0.711 points a cycle | bench `+test=large`, RTL `ca1d04c` |
| isolated 8-point nodes, node edge 2 | 1 point a cycle a slice | 1.053 points a cycle over four lanes | bench `+test=surface`, RTL `ca1d04c` |
| edge bank accesses a node | at most 8 (design review) | at most 8 in every bench run | `tools/bench_checks.sh`, RTL `ca1d04c` |
| bench mutants at the top | 85% of 30, 70% of 20 in control | 28 of 30, 18 of 20 | `signoff --only mutants`, RTL `ca1d04c` |
| coverage, lines and branches | 90% | top 99.8% and 99.8%, slice 99.8% and 99.8% | `signoff --only coverage`, RTL `ca1d04c` |

The largest frame at full rate is 4 nodes across for every node edge from 2
to 32 (specification, Largest frame at full rate).
Larger frames are processed exactly as the reference model does, at the
lower rates above.
The sparse workloads miss their rate because the plane sequencer sends 359
beats a frame whatever the occupancy, at about 5.6 cycles a beat; the up
slot alone caps isolated nodes at 2.85 points a cycle over four lanes, so a
fix needs fewer plane beats and so a new boundary exchange
(runs/sparse_rate.rst).
Both rows stand in `signoff/pending`.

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
levels (lock, design, bench, coverage, and mutants at the top), the
four-state reset simulation, the latency script, the bench runs with the
bound bank-access and merge-beat assertions, the proof of the record
output's frame-end inference, the meeting counts of the interface rules,
the slice flow through
placement with the floorplan and scan-chain check, and `signoff --early` on
the placed slice and on the top's synthesized netlist (against the placed
slice's views).
It took 17.6 minutes on 15 cores in a fresh clone with an empty HOME, at
commit `9a22e32`, while flow runs shared the machine.

| command | what it does |
|---|---|
| `make slice-place`, `make top-place` | synthesis, floorplan, scan and placement of a level |
| `make slice-route`, `make top-route` | clock tree, routing, the timing ECO, final report and GDS of a level |
| `make slice-views` | LEF and Liberty of the routed slice for the top, one session a corner |
| `make signoff` | every level to GDS, `signoff` on both, scan shift, flat timing and the other own checks |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of both levels in `build/handoff` |
| `make bumps` | the top's supply bump sources, `signoff/tve_top.bumps.toml` |
| `make model` | the Murphi models (outside CI) |
| `make reset-x` | the four-state reset simulation |
| `make latency` | ingress and merge latencies in simulation |
| `make latency-netlist` | the same latencies on both final netlists |
| `make bench-checks` | every bench run with the bank-access and merge-beat assertions bound in |
| `make rec-out-formal` | the proof and covers of `tve_rec_out`'s frame-end inference |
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
`tools/rec_out_formal.sh`, `tools/meeting_count.py`, `tools/slvt_share.py`
and `tools/floorplan_check.py`; `tools/bus_plan.py` writes the bus plan's
tables from the flat timing run and the routed databases.
`make signoff` takes about three hours on 15 cores and runs outside CI.
