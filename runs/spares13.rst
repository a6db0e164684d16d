Release 1.3 spares
==================

Release 1.3 makes the spare cells in the placement flow instead of adding
them to the routed layouts (physical plan, Spare cells).
The runs below were made in one build folder with ``NUM_CORES=4``: first
``make top-place SLICE_VIEWS=placed`` at ``b1e3b4a`` (no spares), then the
same target with the spares.
Both levels were placed from synthesis each time, and the top from the
placed slice's views.
Timing is at SS with placement parasitics and ideal clocks, from
``build/LEVEL/placed.rpt``.

Placement
---------

.. list-table::
   :header-rows: 1

   * - figure
     - slice, no spares
     - slice, spares
     - top, no spares
     - top, spares
   * - spares and tie cells
     - none
     - 378 and 75
     - none
     - 304 and 60
   * - placed cells (no tap or end cells)
     - 35,456
     - 35,924 (spares 1.05%)
     - 28,154
     - 28,606 (spares 1.06%)
   * - utilization (``tools/floorplan_check.py``'s count)
     - 55.2%
     - 55.5%
     - 69.4%
     - 69.4%
   * - setup WNS
     - +29.9 ps
     - +20.1 ps
     - +66.7 ps
     - -12.1 ps (2 endpoints)
   * - hold WNS
     - +17.3 ps
     - +26.9 ps
     - +35.7 ps
     - +37.4 ps
   * - own scan chains
     - 1,833, 1,834, 1,834 and 50
     - 1,846, 1,847, 1,847 and 53
     - 1,591 three times and 100
     - 1,600, 1,600, 1,601 and 106

The top's ``clk`` chains stay within one stage of each other, as the
slice's do, where release 1.2's spares left them at 1,607, 1,599 and 1,595
stages: the stitch counts the spare flops when it cuts each domain into
strips.
With the slices' chains they come to 8,984, 8,988, 8,989 and 318 stages.

The top's two setup misses are reorder-bank write data, whose last wire
into the bank's pin takes 76 ps:

.. code-block:: text

   u_reorder.g_bank[0].u_bank.u_ram/wd_in[117] (fakeram_256x128)  863.00  875.08  -12.08 (VIOLATED)
   u_reorder.g_bank[1].u_bank.u_ram/wd_in[13] (fakeram_256x128)  863.00  872.53   -9.53 (VIOLATED)

The path runs from the reorder FIFO west along the spine to x = 270 um,
by ``u_merge2``'s table, and back to the bank's pins at x = 407 um.
No spare lies on it, though two of its gates stand within 5 um of the
cluster at (305.8, 29.2) um.
The trial before the last (spare flops still on the ports' nets, every
other spare as above) placed the top at +57.3 ps and +34.7 ps hold, so the
spread of the timing-driven global placement is taken to be the cause, and
the miss is left to the repair after the clock tree.
The slice places exactly as in that trial, since its spare flops were on
the same net there.

Trials
------

Three faults were found on the way and fixed before the run above.

Left free through the second global placement, the spare flops followed
their chain neighbours, whose places the stitch had taken from the first
global placement: one pair of the slice's ended 141 um from its grid point,
the station's six 157 um.
The flops are now held ``FIRM`` until that placement has run and freed in
its hook, and the farthest then stood 1.5 um (slice) and 1.3 um (top) from
its grid point after legalization.

The first global placement runs before the pins are placed, and put the
slice's ring station in the north-west corner at (5.2, 159.7) um.
After the pins it stands at the south edge, so its cluster moves there
after the second global placement (at (36.6, 9.3) um in the first trial).

The top's spare flops were first clocked from the ``clk`` and ``ring_clk``
ports' own nets, which lie ahead of the scan clock mux.
In a trial of the top's clock tree the station spares then arrived at
485 and 549 ps against 900 ps and more for every other register, since
they missed the ring tree's delay chain, and in shift mode they would have
taken no ``scan_clk``.
They now take the net that most of the domain's ungated flops share
(``root_clk``, ``root_ring_clk``), and both checks now compare a spare
flop's clock ports with those of its domain's flops:

.. code-block:: text

   spares check: spare_x16_y29_sdfhx1_0/CLK is not on the ungated clk tree of the domain's flops (reaches {clk}, they reach {clk scan_clk scan_mode})

Checks
------

Both checks pass on both placed levels, and the scan shift passes through
both placed levels' netlists (``make scan-shift-placed``):

.. code-block:: text

   spares check: tve_slice, 336 gates and 75 tie cells, 411 fixed on their places; 42 of 42 spare flops on a chain of their domain
   spares check: chains 1846 1847 1847 53, spare flops up to 1.5 um from their grid places
   spares check: PASS
   spares check: tve_top, 270 gates and 60 tie cells, 330 fixed on their places; 34 of 34 spare flops on a chain of their domain
   spares check: chains 1600 1600 1601 106, spare flops up to 1.1 um from their grid places
   spares check: PASS
   floorplan_check: chains [1846, 1847, 1847, 53], 42 of 42 spare flops on a chain, 336 gates and 75 tie cells listed
   floorplan_check: build/tve_slice/placed.odb matches the plan, utilization 55.5%
   tve_slice: chain 0 stages 1846 bits 130 mismatches 0 unknown 0 ... SCAN SHIFT PASS
   tve_top: chain 0 stages 8984 bits 138 mismatches 0 unknown 0 ... chain 3 stages 318 bits 17470 mismatches 0 unknown 0, SCAN SHIFT PASS

``signoff run signoff/tve_slice.toml --early build/tve_slice/placed.odb``,
as CI runs it, gives ``SIGNOFF PARTIAL`` with its four checks passed
(placement: 35,924 of 35,924 cells on a row with taps).

``make spares-check-cases`` shows each check failing on each fault of
``tests/cases/``:

.. code-block:: text

   spares_moved: spares_check fails as expected: spares check: spare_x15_y15_nand2x1_0 is 0.540 um off its grid place (14.634, 14.985)
   spares_moved: floorplan_check fails as expected: spare spare_x15_y15_nand2x1_0 is 0.540 um off its grid place (14.634, 14.985)
   spares_off_chain: spares_check fails as expected: spares check: spare flop spare_x15_y15_sdfhx1_0 is not linked into a clk chain
   spares_off_chain: floorplan_check fails as expected: spare flop spare_x15_y15_sdfhx1_0 is on no chain
   SPARES CASES PASS

The stitch orders the chains on the first global placement, so a link
grows where its two flops move apart later.
Five of the slice's 66 links into or out of a spare flop are longer than
50 um (up to 159 um, at the grid points x15_y158 and x43_y158 next to
``u_lane_in`` and ``u_node_acc`` flops that moved south after the pins were
placed), and three of the top's 47 (up to 67 um).
Without spares the same stitch leaves 18 links over 50 um in the slice and
27 at the top, against 24 and 49 with them.

Clock tree
----------

The top was taken through the flow's clock tree stage alone (``make
do-cts`` in ORFS, with the flow's hooks) from both placements, and
``flow/scripts/clock_arrival.tcl`` read the result with placement
parasitics.
With the placed slice's views the flow's clock balance does not converge
in either run: each of its four rounds adds about 2,200 buffers, and the
groups end 1,221 to 4,402 ps apart with spares and 1,233 to 4,397 ps
without.
The arrivals below therefore compare the two runs with each other only.

.. list-table::
   :header-rows: 1

   * - clk arrival at SS (ps)
     - no spares
     - spares
   * - top registers, min / mean / max
     - 958.9 / 1,302.4 / 1,426.1 (4,888)
     - 927.7 / 1,279.1 / 1,412.9 (4,922)
   * - memory clock pins, mean
     - 1,332.6
     - 1,312.1
   * - slice registers (pin plus 213.5 ps), min / max
     - 4,521.6 / 4,541.0
     - 4,502.5 / 4,566.7
   * - slices' mean less top registers' mean
     - 3,230.2
     - 3,256.6
   * - tree alone (``TVE_BALANCE_ROUNDS=0``): groups from / to
     - 418.3 / 1,489.7 (274 groups)
     - 406.4 / 1,477.3 (267 groups)
   * - tree alone: ``clk`` and ``ring_clk`` registers' mean
     - 476.6 and 410.4
     - 452.9 and 339.4

The spares moved the slices' registers 26 ps later against the top's
registers after the balance, and 11 ps before it (the latest group, a
slice, against the ``clk`` registers' mean).
The ``ring_clk`` registers came 71 ps earlier before the ring tree's delay
chain.
The two runs differ in placement as well as in the spares, so these
figures do not tell the spares' share of either shift apart.
The tree alone ran out of hold buffers in the repair after it (RSZ-0060) in
both runs, so only its log lines are given.

In the balanced tree with spares, the station spares' clocks arrive at 931
to 951 ps, behind the ring tree's delay chain and next to the top's
earliest register (927.7 ps), and the grid spares' at 1,243 to 1,303 ps,
within the top registers' 927.7 to 1,412.9 ps.
No register of the top arrives before 900 ps, where the trial with spares
on the ports' nets had the six station spares at 485 and 549 ps.

Not checked
-----------

- The levels were neither routed nor signed off with the spares, so the
  final databases' checks (``make spares-check``, ``make
  floorplan-check``), the routed scan shift and ``signoff`` were not run,
  and no metal-only ECO was tried on the new spares.
- The clock arrival was compared only on trees built from the placed
  slice's views, where the balance does not converge; the comparison on
  routed views, which ``make clock-arrival`` makes, is still to be done.
- The top's setup miss at placement (-12.1 ps) was not followed through the
  repair after the clock tree.
- That a spare flop on the port's own net would not shift at the top was
  read from the netlist, not simulated; the fault was found in the clock
  trial and is now held by both checks, not by a shift case.
