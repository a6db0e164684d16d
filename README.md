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

`tve_top` after routing (clean rebuild, third pass of the top, commit
`dd44f84`): four slices in a row over the south spine, the three merge
register files below the channels and the two reorder banks at the east
end.

Release 1.0 is not made: the design is not signed off.
The figures below come from one build folder started empty in a fresh
clone (runs/clean_rebuild.rst, RTL `ca1d04c`).
The slice was built there once, at `9f8b9fe`, and no input of a slice
stage changed after it; the top was built three times in that folder, the
last time from placement at `b9a2cb8` with the sign-off configuration and
shift SDC of `dd44f84`, and its route stage was once finished from the
saved detailed route (the record says which stages ran at which commit).
`tve_slice` signs off: `SIGNOFF PASS`, 28 checks passed, also with
`--release` (setup +19.8 ps, hold +10.7 ps, slew 299 ps against 320 ps,
drop 0.48%).
`tve_top` ended `SIGNOFF FAIL tve_top: 25 passed; failed: clocks,
electrical, record; open: slack`.
Its `clocks`, `electrical` and `record` checks failed only on pending rows
that nothing failed under any more (the run recorded its figures with
`--record`); those rows are removed.
One miss is open at the top: setup -31.4 ps at SS in func on 6 endpoints,
from port `pt_valid[0]` into the ingress `target` and `leader` registers,
which are clocked 77 ps before the mean clock arrival that the port budget
counts from.
Hold passes in every mode and corner (+7.7 ps at worst), and so do port
register skew (43.4 ps against 47.05 ps), clock pin slew (45.2 ps against
60 ps), slew, drop (2.18% VDD, 1.92% VSS), DRC, LVS, crossings and
equivalence.
Flat timing misses only on the same ingress paths (func SS setup
-28.2 ps); func and shift hold pass at both corners.
Scan shift through every chain, the four-state reset check, the latencies
and the SLVT share pass.
`signoff run --release` was run on the slice only; no `v1.0` tag is made
while the top is open.
The open items stand in `signoff/pending` with their figures and causes.

RTL freeze: the RTL of `ca1d04c`.
The closure runs called for no change to it.
Two weaknesses of the frozen RTL are listed: the slice's `pt_ready`
depends on `rst_n` through logic, which set the flat setup miss of the
closure runs, and a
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
| main clock, slice routed, every mode and corner | 941 ps, no negative slack | setup +19.8 ps, hold +10.7 ps, every `slack` item passes | clean rebuild, `signoff` |
| main clock, top routed, every mode and corner | 941 ps, no negative slack | setup -31.4 ps at SS in func on 6 endpoints (`pt_valid[0]` into `u_ingress.target`, `leader`); hold +7.7 ps | clean rebuild, third pass of the top, `signoff` |
| flat timing across both levels | no negative slack | func SS setup -28.2 ps on the same ingress paths (TNS -113.2 ps); func FF hold +10.0 ps; shift hold +6.1 ps at FF, +19.5 ps at SS | clean rebuild, `tools/flat_timing.sh` |
| clock arrival at SS, routed top | slices' registers with the top's | top registers 553.2 ps mean (512.0 to 604.6), memories 550.8 ps, slices' registers 561.2 to 578.1 ps | clean rebuild, `make clock-arrival` |
| static drop, slice | 0.5% | 0.48% | clean rebuild, `signoff` |
| static drop, top | 2.5% | 2.18% VDD (at `u_slice1`), 1.92% VSS (at `u_merge1`) | clean rebuild, `signoff` |
| DRC and LVS | clean | pass at both levels | clean rebuild, `signoff` |
| scan shift through every chain | every chain | 4 chains a level pass: the top's 8,452, 8,452, 8,456 stages on `clk` and 296 on `ring_clk`, the slice's 1,734, 1,734, 1,735 and 49 | clean rebuild, `tools/scan_shift.sh` |
| slice cells | 36,189 planned (the measured synthesis, specification, Size) | 36,181 | clean rebuild synthesis |
| top's own cells | 26,759 planned | 27,234 (synthesis keeps the five reset pipelines apart since the closure runs) | clean rebuild synthesis |
| SLVT share | at most 32% | slice 15.26%, top 11.99% | clean rebuild synthesis, `tools/slvt_share.py` |
| slice outline | at most 14,500 um2 (locked goal) | 85.1 x 170.2 um, 14,485 um2, 58.0% after routing | clean rebuild |
| top outline | at most 97,000 um2 (locked goal) | 425.5 x 227.7 um, 96,876 um2, 69.5% after routing | clean rebuild |
| power, top on the workload | reported | 267.4 mW, of which 249.4 mW in the macros (the four slices and five memories) | clean rebuild, `signoff` |
| power, slice on the workload | reported | 52.1 mW | clean rebuild, `signoff` |
| ingress latency | at most 4 cycles | 1, 2, 3, 4 by lane, on RTL and on both final netlists | `tools/latency.sh`, RTL `ca1d04c`; `tools/latency_netlist.sh`, clean rebuild |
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
It took 20 minutes in a fresh clone with an empty HOME, at commit
`f43f805` with `NUM_CORES=4`, while flow runs shared the machine.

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
