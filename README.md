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

`tve_top` after routing (final clean rebuild, commit `ee74caf`): four
slices in a row over the south spine, the three merge register files
below the channels and the two reorder banks at the east end.

Release 1.0 is the commit tagged `v1.0`.
Its figures come from one `make signoff` at commit `ee74caf`, run in a
fresh clone with `build/` linked to an empty folder outside the checkout
(runs/clean_rebuild.rst, section Final clean rebuild; RTL `ca1d04c`).
That one invocation built every stage of both levels from synthesis, ran
`signoff` on both and ran the project's own checks.
The flow's inputs have not changed since `bda521d`; later commits change
records, documents and the pending list only.

Both levels sign off.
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

Still open, as `signoff/pending` states: the rates of the two sparse
workloads (two-layer surface 0.886 and isolated nodes 1.053 points a
cycle over four lanes, against 1 a slice), whose cause is the plane
sequencer's fixed 359 beats a frame and whose fix needs a new boundary
exchange (runs/sparse_rate.rst).
`signoff` does not judge these two rates (their rows in `signoff/pending`
are the project's own), so `--release` passes while they stay unmet:
release 1.0 signs off, and misses these two targets of the requirements.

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
| main clock, slice routed, every mode and corner | 941 ps, no negative slack | setup +19.8 ps, hold +10.7 ps, every `slack` item passes | final clean rebuild, `signoff` |
| main clock, top routed, every mode and corner | 941 ps, no negative slack | setup +11.0 ps (SS, func, `pt_valid[0]` into `u_ingress.target[3]`); hold +7.7 ps | final clean rebuild, `signoff` |
| flat timing across both levels | no negative slack | func SS setup +6.6 ps; func FF hold +10.0 ps; shift hold +6.1 ps at FF, +18.0 ps at SS | final clean rebuild, `tools/flat_timing.sh` |
| clock arrival at SS, routed top | slices' registers with the top's | top registers 553.3 ps mean (512.0 to 604.6), memories 550.8 ps, slices' registers 561.2 to 578.1 ps | final clean rebuild, `make clock-arrival` |
| static drop, slice | 0.5% | 0.48% | final clean rebuild, `signoff` |
| static drop, top | 2.5% | 2.18% VDD (at `u_slice1`), 1.92% VSS (at `u_merge1`) | final clean rebuild, `signoff` |
| DRC and LVS | clean | pass at both levels | final clean rebuild, `signoff` |
| scan shift through every chain | every chain | 4 chains a level pass: the top's 8,452, 8,452, 8,456 stages on `clk` and 296 on `ring_clk`, the slice's 1,734, 1,734, 1,735 and 49 | final clean rebuild, `tools/scan_shift.sh` |
| slice cells | 36,189 planned (the measured synthesis, specification, Size) | 36,181 | final clean rebuild synthesis |
| top's own cells | 26,759 planned | 27,234 (synthesis keeps the five reset pipelines apart since the closure runs) | final clean rebuild synthesis |
| SLVT share | at most 32% | slice 15.26%, top 11.99% | final clean rebuild synthesis, `tools/slvt_share.py` |
| slice outline | at most 14,500 um2 (locked goal) | 85.1 x 170.2 um, 14,485 um2, 58.0% after routing | final clean rebuild |
| top outline | at most 97,000 um2 (locked goal) | 425.5 x 227.7 um, 96,876 um2, 69.5% after routing | final clean rebuild |
| power, top on the workload | reported | 267.5 mW, of which 249.4 mW in the macros (the four slices and five memories) | final clean rebuild, `signoff` |
| power, slice on the workload | reported | 52.1 mW | final clean rebuild, `signoff` |
| ingress latency | at most 4 cycles | 1, 2, 3, 4 by lane, on RTL and on both final netlists | `tools/latency.sh`, RTL `ca1d04c`; `tools/latency_netlist.sh`, final clean rebuild |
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
It took 14.3 minutes in a fresh clone with an empty HOME, at commit
`ee74caf` with `NUM_CORES=4`, while the slice's flow shared the machine.

| command | what it does |
|---|---|
| `make slice-place`, `make top-place` | synthesis, floorplan, scan and placement of a level |
| `make slice-route`, `make top-route` | clock tree, routing, the timing ECOs, final report and GDS of a level (`make top-routed` stops the top after detailed routing) |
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
`make signoff` took 3 hours 20 minutes from an empty build folder on 15
cores (8 flow threads) and runs outside CI.
