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

`tve_top` after routing (top route-1): four slices in a row over the south
spine, the three merge register files below the channels and the two
reorder banks at the east end.

The design is not signed off.
Both levels are taken through scan, clock trees, routing and GDS, and
`signoff` has run in full on both (runs/first_pass.rst).
`tve_slice` passes every check but the static drop.
`tve_top` fails on setup (1.0 ps), hold on a scan input, slew, port skew,
clock slew, the static drop, one spacing marker at the reorder banks and
the scan-input rewiring of `u_slice0` in equiv and rtl, and flat timing across both levels misses by 110 ps because
the top's clock tree does not yet count the slices' insertion delay.
Every miss stands in `signoff/pending` with its figure.

RTL freeze: the RTL of `ca1d04c`.
The runs of the first pass called for no change to it; from here a change
to `rtl/` needs a reason from a report, a review or a failing test, and CI
runs `coverage` on every landing.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| sustained rate, balanced strips, 16 points a node | 4 points a cycle (goal 3.99) | 4.000 | bench `+test=workload`, RTL `ca1d04c` |
| main clock, slice routed, every mode and corner | 941 ps, no negative slack | setup +12.0 ps after the ECO, every `slack` item passes | slice route-2, `signoff` |
| main clock, top routed, every mode and corner | 941 ps, no negative slack | setup -1.0 ps, hold -31.7 ps at FF (scan input to reorder) | top route-1, `signoff` |
| flat timing across both levels | no negative slack | func SS setup -109.7 ps, func FF hold -16.9 ps, shift hold -166.0 ps | top route-1 (after its ECO) with slice route-1, `tools/flat_timing.sh` |
| static drop, slice | 0.5% | 3.09% VDD, 1.68% VSS | slice route-2, `signoff` |
| static drop, top | 2.5% | 2.83% VDD, 3.65% VSS | top route-1, `signoff` |
| DRC and LVS, slice | clean | pass | slice route-2, `signoff` |
| scan shift through every chain | every chain | 4 chains a level pass, 8,446 to 8,451 stages on `clk`, 280 on `ring_clk` | `tools/scan_shift.sh`, slice route-2, and top route-1 with slice route-1 |
| slice cells | 24,000 planned | 36,181 | slice route-2 synthesis |
| top's own cells | 14,000 planned | 26,759 | place-3 synthesis |
| SLVT share | at most 32% | slice 15.26%, top 9.26% | `tools/slvt_share.py` on the place-3 synthesis netlists |
| slice outline | 1:2 at 54% starting utilization | 85.1 x 170.2 um, 58% after routing | slice route-2 |
| power, slice on the workload | reported | 52.0 mW | slice route-2, `signoff` |
| ingress latency | at most 4 cycles | 1, 2, 3, 4 by lane | `tools/latency.sh`, RTL `7eac2dd` |
| merge round trip | at most 9 cycles | 8 at every boundary | `tools/latency.sh`, RTL `7eac2dd` |
| rate on a two-layer surface, node edge 2 | 1 point a cycle a slice | 0.886 points a cycle over four lanes | bench `+test=surface` |
| larger frame (N = 16, a surface) | exact, rate reported | exact, 0.711 points a cycle | bench `+test=large` |
| isolated 8-point nodes, node edge 2 | 1 point a cycle a slice | 1.053 points a cycle over four lanes | bench `+test=surface` |
| bench mutants at the top | 85% of 30, 70% of 20 in control | 26 of 30, 17 of 20 | `signoff --only mutants`, RTL `ca1d04c` |
| coverage, lines and branches | 90% | top 99.7% and 99.7%, slice 99.6% and 99.6% | `signoff --only coverage`, RTL `ca1d04c` |

The largest frame at full rate is 4 nodes across for every node edge from 2
to 32 (specification, Largest frame at full rate).
Larger frames are processed exactly as the reference model does, at the
lower rates above.
The two-layer surface misses its rate because every shared plane costs one
beat a plane cell on each side, whatever the occupancy; it stands in
`signoff/pending`.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, physical plan, bus plan, integration notes, design review, model checking |
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the simulation models of the four memory macros |
| `tb/` | the self-checking top-level bench and the four-state reset bench |
| `model/` | the Python reference model and its tests; `model/murphi/` the Murphi models |
| `tests/cases/` | bench inputs and expected outputs, generated by `tools/make_cases.py` |
| `flow/` | OpenROAD-flow-scripts configuration, constraints by mode, Tcl hooks, floorplan generation |
| `signoff/` | `signoff` configurations, locked limits and the pending list |
| `runs/` | the table of runs and a record of each decisive run |
| `tools/` | the project's own checks and generators |

## Tools

The project needs the machine's `signoff` command, which is its sign-off;
only `SIGNOFF PASS` is signed off.
It also needs Yosys with `read_slang`, OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME` (platform asap7), Verilator, Icarus
Verilog, Python 3 with pytest, and rumur for `make model`.

## Commands

The test command, which CI runs, is

    make test

It runs the model's unit tests, `signoff` on the function checks of both
levels (lock, design, bench, coverage, and mutants at the top), the
four-state reset simulation, the latency script, the slice flow through
placement with the floorplan and scan-chain check, and `signoff --early` on
the placed slice and on the top's synthesized netlist (against the placed
slice's views).
It took 11 to 12 minutes on 15 cores in a fresh clone.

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
| `make slvt` | SLVT share of both synthesized netlists |
| `make images` | the README pictures from the routed databases |
| `make help` | every flow target |

Own checks beside `signoff`: `tools/scan_shift.sh LEVEL` (scan shift
through every chain), `tools/flat_timing.sh` (both levels flat with their
parasitics, func and shift at SS and FF), `tools/reset_x_check.sh`,
`tools/latency.sh`, `tools/slvt_share.py` and `tools/floorplan_check.py`.
`make signoff` takes about three hours on 15 cores and runs outside CI.
