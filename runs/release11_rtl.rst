Release 1.1 RTL
===============

Release 1.0 sent every place of an exchanged plane on both sides, so a
sparse frame cost as many plane beats as a full one and the sparse
workloads missed their rate (``runs/sparse_rate.rst``).
Release 1.1 sends a beat only where a side has an entry, pairs beats in the
merge table by running position and lets the table release a waiting beat
when the other side's progress passes it (specification, Plane beats and
Merge table).
The exchange was written into the specification (``d7e645b``), then
model-checked in Murphi (``ef926ff``), and then written as RTL
(``9548131``).
The ingress computes its frame-start count from the port registers in the
same commit.
The figures below are from the RTL of ``e53cc0f``, where the RTL was frozen,
unless a commit is named with them; ``9548131`` differs from it only in how
the live plane-edge map's bits are written.

Model checking
--------------

``make model`` runs both models (``doc/model_checking.rst``).
They found three points that the RTL then followed: a group bit set by a
waiting beat must win over a clear in the same cycle, a pairing must lower
the count of waiting entries, and a progress beat can reach the limit at the
start of an N = 4 frame (the RTL holds it at L - 1).
Each counterexample became a bench case, ``+test=exchange``, which
``tools/bench_checks.sh`` runs because ``signoff`` allows twelve bench runs.
Whether that case reaches the held progress beat in the RTL was not
measured.

.. code-block:: text

   MURPHI PASS: exchange: 1790506 states, 8178735 rules fired in 81s.
   MURPHI PASS: merge_pipeline: 504882 states, 1107529 rules fired in 16s.

Function
--------

The twelve runs of the locked bench pass with the output of release 1.0 and
of the model, bit for bit, and so do the two new cases (``+test=limit``,
``+test=exchange``).
Two changes were made on the way to these results, each from a failing or
slow run:

- ``+test=faces`` failed at output beat 609 once the live plane-edge map
  was halved to 64 cells: the walk of frame f still had unexamined cells
  when frame f+1's updates set bits at the same map index.
  The obligation pointer now never passes the walk, which keeps the next
  frame's updates behind it, and clear places are skipped up to 256
  positions past the limit so that the walk does not wait on the limit
  where it has nothing to send.
- The isolated nodes reached 3.796 points a cycle: every slice lost 55
  lane cycles in the window because a progress event took a cycle of the
  event stage after each node.
  The stage now takes a progress event in the cycle of the update's first
  write, which gives 4.000.

Rates
-----

The rate target of a workload is a slice's points over max(points, 8 x
nodes) in the rate window, summed over the four lanes (specification, Rate
targets).

.. list-table::
   :header-rows: 1

   * - workload (bench run)
     - target, four lanes
     - release 1.0 (``ca1d04c``)
     - release 1.1 (``e53cc0f``)
   * - balanced strips, 16 points a node (``+test=workload``)
     - 4.00 (goal 3.99)
     - 4.000
     - 4.000
   * - isolated 8-point nodes, N = 16 (``+test=surface``, window 1)
     - 4.00
     - 1.053
     - 4.000
   * - two-layer surface, N = 16 (``+test=surface``, window 0)
     - 2.516
     - 0.886
     - 1.444
   * - larger frame, reported only (``+test=large``)
     - none
     - 0.711
     - 1.097

The surface counts and the account of the surface window are in
``runs/sparse_rate.rst``.
The surface misses its target: about half the nodes of each slice lie in a
boundary column of an exchanged side, and the lanes wait mostly on the
reuse window behind a head node whose plane returns wait on the
neighbour's progress.
The row ``surface_rate`` stays in ``signoff/pending``.

Latency
-------

``tools/latency.sh`` gives the ingress latencies 1, 2, 3 and 4 cycles by
lane.
``tools/bench_checks.sh`` binds a round-trip monitor into every bench run:
every completing beat returns in 8 cycles (bound 9) on every boundary of
every run that sends beats, and every released completion reaches its
slice at most 28 cycles after the beat that released it (bound 373).
Measured from the waiting beat's arrival instead, the longest wait is
65,482 cycles in ``+test=edges``: slice 0's beat at the last place of the
final N = 4 frame waits while slice 1 takes in one node of 65,552 points
before it reaches that cell.

Size
----

Synthesis of the RTL of ``9548131`` with the flow's settings (``make top-synth SLICE_VIEWS=placed``,
4 flow threads):

.. list-table::
   :header-rows: 1

   * - level
     - release 1.0
     - release 1.1
     - bar
   * - ``tve_slice``, standard cells
     - 36,181
     - 39,485
     - 48,000 (``cells``), 72,000 (``size`` check)
   * - ``tve_slice``, standard-cell area
     - 4,486 um2
     - about 4,860 um2
     -
   * - ``tve_top``, own cells
     - 27,234
     - 29,449
     - 28,000 (``cells``), 42,000 (``size`` check)

Each plane sequencer gains the live plane-edge map (128 flops), the
obligation pointer and the return queue, and each merge table gains running
positions, the release walker with its group map, and separate returns to
each side.
The top's own logic is above the ceiling of 28,000 by 1,449 cells, which is
listed (``top_cells``); no function was cut for it.
At the specification's 54% starting utilization the slice's floorplan is
86.8 x 173.7 um (15,080 um2) against release 1.0's 85.1 x 170.2 um; the
locked outline goal of 14,500 um2 was derived from release 1.0's netlist,
so it is listed as misstated for this release (``tve_slice:goals``).
The top, which spans the slice row, floorplans at 432.4 x 231.1 um
(99,940 um2) with the placed slice's views, against its goal of 97,000 um2
(``tve_top:goals``).
Placed with placement parasitics and ideal clocks, the slice has a setup
slack of +23.2 ps at SS (``u_lane_in.previous_key``, the same path as in
release 1.0) and a hold slack of +17.4 ps.

Ingress
-------

``tve_ingress`` now keeps the frame-start count and the commit mark one
cycle behind the port: they are updated from the beat that the port
register took and from the previous cycle's commit, and the mark of a beat
at the port is formed from their next-state values.
``pt_valid`` now reaches only the port registers, through 3 cells, where
release 1.0 had 8 cells into ``leader`` and ``target`` (standalone
synthesis of the unit).
``tools/ingress_equiv.sh`` proves by k-induction that the outputs, the mark
and every station register equal those of release 1.0's module from reset.
The bench alone is weak here: a variant that takes the mark from the
registers passes all twelve runs, so the equality rests on the proof.

Checks
------

Every function check ran once at ``e53cc0f``, the frozen RTL, with 4
threads:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``signoff run signoff/tve_top.toml --only
       lock,design,bench,coverage,mutants``
     - lock, design, bench (17 items), coverage and mutants pass; lines
       99.84%, branches 99.85%; mutants 28 of 30 (93.3%, at least 85%) and
       17 of 20 in control (85%, at least 70%), one proved equivalent
   * - ``signoff run signoff/tve_slice.toml --only
       lock,design,bench,coverage``
     - pass; lines 99.81%, branches 99.80%
   * - ``tools/bench_checks.sh``, 14 runs
     - pass: at most 8 accesses in a bank for a node, a return queue of at
       most 2, round trip 8, release to return at most 28 cycles
   * - ``tools/latency.sh``
     - ingress 1, 2, 3, 4 cycles; round trip 8 at every boundary
   * - ``tools/reset_x_check.sh``
     - X CHECK PASS
   * - ``tools/rec_out_formal.sh``
     - REC_OUT FORMAL PASS
   * - ``tools/ingress_equiv.sh``
     - INGRESS EQUIV PASS
   * - ``tools/meeting_count.py``
     - MEETING COUNT PASS
   * - ``tools/rate_account.sh surface``
     - done, tables in ``runs/sparse_rate.rst``
   * - ``make model-test``
     - 28 passed

The uncovered lines (``rtl/tve_edge_table.sv`` 669 to 671) are the event
stage's branch for a progress event, which never enters the stage.
The mutant survivors:

.. list-table::
   :header-rows: 1

   * - mutant
     - why no test catches it
   * - 0, ``u_slice0`` node x bit 4 stuck at 0
     - as in release 1.0 (``runs/bench_checks.rst``)
   * - 20, vertex of x-edge 2 in the final-position logic of ``u_slice2``
     - as in release 1.0
   * - 91, the obligation pointer's advance inverted in ``u_slice0``'s west
       sequencer
     - strip 0 never has a west neighbour, so that sequencer never runs a
       plane and its obligation is never read
   * - 99, ``u_slice2`` start flag held for a stalled beat
     - as in release 1.0 (mutant 100 there)
   * - 104, ``frame_ended`` of ``u_slice3`` set while the frame-end event
       still waits
     - as in release 1.0 (mutant 105 there)

Open and listed
---------------

- ``surface_rate``, ``top_cells`` and ``tve_slice:goals`` in
  ``signoff/pending``, as above.
- Five mutant survivors, four as in release 1.0 and one in a sequencer
  that never runs (above).
- The weaknesses of release 1.0's RTL stay: ``pt_ready`` depends on
  ``rst_n`` through logic, a second COMMIT can cancel a mark, and the two
  ring-write outcomes around ``rst_n`` (``runs/bench_checks.rst``).
- No layout of release 1.1 has been made yet beyond the placements in
  ``runs/runs.rst``.

First layout pass
-----------------

A first ``make signoff`` of release 1.1 started from an empty build folder
at ``f5579b7`` (8 flow threads).
The slice placed, routed with no violation after the detailed router's
iterations, and then stopped in its hold ECO on the routed database:

.. code-block:: text

   eco hold: before, setup 23.9 ps, hold -3.4 ps
   [INFO RSZ-0032] Inserted 54 hold buffers.
   [ERROR DRT-1231] Pin u_node_acc.ev_count\[2\]$_SDFFE_PN0P_/SE does not have access point
   Error: eco_hold.tcl, 71 DRT-1231

The incremental detailed route found no access point on the scan-enable
pin of one scan flop (``net4096``, a scan-enable buffer net), which had
been routed in the main route.
No new buffer lies within 3 um of that flop, and its scan-enable net
carries none (a replay of the ECO up to its legalization on the same
database), so the new buffers do not touch that pin; the incremental route
recomputes pin access with the main route's wires in place, which is the
likely difference, and was not tested.
A site of padding on each side of the new buffers was tried on the same
database and gave the same error, so it was not kept.
A larger hold margin in the repair before detailed routing, so that the
routed slice needs no hold ECO, is the workaround to try next.
The flow scripts had meanwhile changed (``eco_util.tcl``, ``268ee13``),
which the Makefile counts as an input of the slice's placement, so the
slice was placed and routed again with ``make signoff-slice`` at ``35660e1``
(8 threads).
That second pass repeated the first exactly: the same router counts
(13,408, then 1,781 violations, then none), the same ECO (setup -10.0 ps
before, 36 swaps, +23.9 ps after, hold -3.4 ps), 54 hold buffers and the
same DRT-1231 on the same pin, so the flow repeats at a fixed thread
count and the stop is not chance.
Neither the slice's ``signoff`` nor any top stage after placement has run
on release 1.1.

An early start of the top on the placed slice's views, in a build folder
of its own (6 threads), placed the top with a setup slack of +68.8 ps and
a hold slack of +20.9 ps at SS (placement parasitics, ideal clocks), and
then stopped in its clock tree: the clock balance did not converge (263
groups from 1,233 to 4,393 ps and 8,322 buffers after four rounds, where
release 1.0 ended at 584 to 610 ps with 1,391), and the hold repair that
followed stopped at its buffer limit (RSZ-0060).
A placed slice has no clock tree, and its view gives the slice's clock pin
a shortest tree path of 0 ps and a longest of 213 ps, where release 1.0's
routed view gives 177 and 253 ps; that is the likely cause, and it was not
tested further.
The top's clock tree needs the routed slice's views, as ``make top-route``
uses them by default.
