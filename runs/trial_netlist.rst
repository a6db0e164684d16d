Trial netlist
=============

These are the runs that took both levels from first RTL to placement at
941 ps, with the bench passing against the reference model.

Slice timing at first placement (place-1)
-----------------------------------------

The first placement of ``tve_slice`` missed setup by 377 ps at SS.
The report showed the pending store's retire control as the worst group:

.. code-block:: text

   setup wns -376.7 ps
   setup tns -17363.3 ps
   setup endpoints failing 484
   u_edge_table.u_pending.retire_offset[1]$_SDFF_PN0_/D  905.37 1282.03 -376.65 (VIOLATED)

The retire condition compared the head node's retire key, computed from its
position through the window and final-position logic, in the same cycle as
the head was loaded from the SRAM.
The head derivation, the bank arbiter and the retire grant were split into
registered stages, which changed no result (the bench and the unit bench
gave the same records).
Place-2 met setup with 32.8 ps to spare.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ps)
     - TNS (ps)
     - failing endpoints
     - cells
   * - place-1
     - -376.7
     - -17,363
     - 484
     - 34,010
   * - place-2
     - +32.8
     - 0
     - 0
     - 36,098

The top at place-2 is 31.4 ps short, within the 47 ps (5% of the period)
that this stage allows.
Its worst path in the report's list ends at the reorder bank's write data
(``wd_in[56]``, -66.1 ps), which the summary line does not show; the
difference between the two figures was not resolved.

Cell count
----------

The slice has 36,098 cells after synthesis against the 24,000 planned:
5,252 flops, 5,132 buffers, 2,748 inverters, 22,930 other logic cells and
27 clock gates.
``VERTEX_UNITS`` stays at 2.
One vertex unit is a two-stage divider with three quotient bits, a few
hundred cells, so U = 1 would not bring the slice near 24,000 and would
retire a node every 12 cycles instead of 8.
The count was not rerun at U = 1 and U = 3.
The top's own logic is about 20,000 cells against the 14,000 planned, most
of it in the reorder (about 8,000) and the ingress stations (about 3,600).
``tools/slvt_share.py`` counts 14.60% SLVT in the slice's synthesis netlist
(L 5,852, R 24,918, SL 5,259) and 9.26% in the top's.

Frame boundary in the bench
---------------------------

The first bench runs on the whole design failed at the first frame
boundary of every multi-frame case:

.. code-block:: text

   output beat 55 (expected record 56): expected 80009aa9aa9a9aa940000042007c30c1
                                        got      80049a99aaa99aaa4004004210000000
   BENCH FAIL output beat mismatch

The beat received carries frame parity 1 where frame 0 was expected.
The edge table shows a frame end only until its next frame starts, and the
slice's record output could miss that window while it sent a node, so the
reorder never saw the frame end of that slice.
``tve_rec_out`` now owes a frame-end marker for the open frame and sends it
when the edge table shows it, or when a node or marker of the next frame
appears.
Nine of ten runs then passed; the sustained run failed on rate alone.

Sustained rate
--------------

.. code-block:: text

   FIGURE points_per_cycle 3.985
   BENCH FAIL 3.985 points a cycle, below 3.990

Each lane lost one cycle a frame, because the last point of a frame needs a
node event and a frame-end event and the accumulator took one event a
cycle.
It now writes both into its event queue in one cycle when two entries are
free.

.. list-table::
   :header-rows: 1

   * - bench run
     - before
     - after
   * - ``+test=workload``
     - 3.985 points a cycle
     - 4.000 points a cycle
   * - other nine runs
     - pass
     - pass

Records of two frames under a long ``rec_ready`` hold
-----------------------------------------------------

A bench run that holds ``rec_ready`` low for 4,000 cycles over two frames
and then sends two short frames (``+test=hold``) failed:

.. code-block:: text

   output beat 663 (expected record 664): expected 80048a000a0090004004000bee044105
                                          got      8004a000a000b00040040007ef003142

A node of frame 3 left in the middle of frame 1.
While the reorder was held, a slice's edge table ran two frames ahead of
its record output, whose single frame-parity bit then named two frames.
The edge table now counts frames modulo 4 and starts a new frame only once
the record output has sent the frame end of the frame before the current
one.
A first attempt that held the frame-end event instead of the next frame's
first event hung four runs, because a node's retire can need its frame's
end.
All twelve runs pass with the second form, and the sustained rate stays at
4.000.

Clean rebuild (place-3)
-----------------------

After that change both levels were rebuilt from an empty build folder.

.. list-table::
   :header-rows: 1

   * - level
     - place-2 WNS (ps)
     - place-3 WNS (ps)
     - place-3 cells
   * - ``tve_slice``
     - +32.8
     - +63.8
     - 36,189
   * - ``tve_top``
     - -31.4
     - +0.1
     - 26,768 with the slices and memories

Bench mutants at the top reach 26 of 30 and 17 of 20 in control logic on
the same RTL.
The survivors are a node-record x bit that only an out-of-strip first node
reaches, the ring station's follow path in slice 3, one vertex coordinate
in the final-position logic, the local key of 8-node frames, a marker
slipping between a node record and its segment record, the lane start flag
and the frame-end wait.

Reset check
-----------

``tools/reset_x_check.sh`` passes on the design.
It was seen to fail on a copy of the RTL in which the ring station's
output valid register had no reset:

.. code-block:: text

   X on ring_out_valid after reset
   X on ring_out_valid while idle

Not run
-------

Clock tree synthesis, routing, GDS, extraction and every layout, timing and
deck check of ``signoff`` have not been run.
Scan chains are declared in the slice RTL but not inserted.
