Clean rebuild
=============

``make signoff`` was run in a fresh clone with ``build/`` linked to an
empty folder outside the checkout, on 8 flow threads beside a 7-thread
``signoff`` run.
The RTL is that of ``ca1d04c``.
The run was started at ``9f8b9fe`` and stopped twice in the top's clock
tree; each time the checkout was moved forward and ``make signoff`` was
started again in the same build folder:

.. list-table::
   :header-rows: 1

   * - commit
     - what changed
     - what the rerun redid
   * - ``9f8b9fe``
     - start, from an empty build folder
     - every stage of the slice; the top stopped in its tree (RSZ-0060)
   * - ``123fd52``, ``de12899``
     - top hold margin back to 15 ps; pending row of the slice's slew removed
     - the top from synthesis, which stopped again in its tree (RSZ-0060)
   * - ``2a07778``
     - clock balancing (``flow/scripts/clock_balance.tcl``)
     - the top from placement, and both levels' ``signoff``

Between ``9f8b9fe`` and ``2a07778`` no input of a slice stage changed
(the stamps compare file contents), so the slice was built once, from an
empty folder, and stands as built.
The first two commits changed files that only the top reads, the pending
list and the flat timing scripts.

Changes tried in this rebuild
-----------------------------

Each change answers one miss of top route-3 and slice route-4
(runs/closure.rst), and is the fourth attempt on it where three came before.

.. list-table::
   :header-rows: 1

   * - miss
     - cause found
     - change
   * - slice slew at FF, 330 ps against 320 ps
     - the flow repaired slew to the library limit only
     - repair to 80% of it (``SLEW_MARGIN`` 20)
   * - top hold at FF in func, -2.9 ps
     - routing took 18 ps of hold from the tree's estimate
     - ``flow/scripts/eco_hold.tcl``: hold buffers on the routed database
       where FF hold is under 10 ps, only the new cells legalized and their
       nets routed again
   * - top output hold at ``ring_out`` in shift, -32.4 ps
     - under one ``scan_clk`` the ``ring_clk`` tree (342 ps) launched 150 ps
       before the ``clk`` registers that set the port budgets
     - ``flow/scripts/ring_tree.tcl``: a chain at the ring tree's root
       brings its registers to within 40 ps of the ``clk`` registers' mean
   * - ``ring_clk`` pin slew at the west station, 114 ps against 60 ps
     - the builder left 12 and 18 ring registers on leaves 142 and 71 um wide
     - the same script splits every ring leaf into groups of at most 8
       registers within 20 um, each on a copy of the leaf buffer, and sizes
       the ring clock mux up
   * - flat func setup, -30.3 ps through ``u_slice3/rst_n``
     - synthesis had merged the five equal reset pipelines into one, whose
       last stage drove every slice and the top through a buffer tree
     - synthesis keeps one pipeline a destination
       (``TVE_SYNTH_KEEP_REGISTERS``), and ``flow/tve_top/reset_place.tcl``
       puts each slice's last stage and the gates after it by the slice's
       ``rst_n`` pin
   * - top VSS drop at ``u_merge1``, 2.75% against 2.5%
     - over each 8.4 um wide merge table the core grid left one M5 strap a
       rail
     - the tables' macro grid has its own M5 straps every 2.7 um, three a
       rail over each table, joined to M6

The ECO stage was first tried on top route-3's routed database: the flow's
own hold at FF went from -6.2 ps to +0.3 ps with 11 hold buffers, the
router ended with 0 violations after four iterations (45 minutes, most of
it in the first, which visits the whole die), and setup went from +32.0 ps
to +17.7 ps.

Stops on the way
----------------

The first start ran into three faults of the new scripts:

* The reset placement found no pipeline register behind ``u_slice0/rst_n``
  (FLW-0960), because the database keeps the netlist's escaped brackets in
  the register names; it now matches by glob.
* A hold margin of 30 ps after the tree found 5,670 endpoints and stopped at
  the buffer limit (RSZ-0060); it is back to 15 ps, and the ECO stage takes
  what routing loses.
* With 15 ps the tree still stopped on RSZ-0060, after 8,400 hold buffers.
  The clock balancing had not converged: its groups went from 363 to 564 ps
  in the first round to 1,001 to 1,190 ps in the fourth, with 5,332 buffers.
  A tracing run found five buffers that drive registers and clock buffers
  together (``clkbuf_5_14__f_root_clk``, at 363 ps the earliest group, drives
  two buffers below it); a chain ahead of such a buffer delays its whole
  subtree, which then sets a later target in the next round.
  Such a buffer's registers now get their chain on their own, and the
  groups end at 557.8 to 582.9 ps with 1,315 buffers.

Slice
-----

.. code-block:: text

   SIGNOFF PASS tve_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``lock`` is not applicable in the clean checkout, which has no locked copy
beside it to compare with; it passes in the working checkout.

.. list-table::
   :header-rows: 1

   * - figure
     - slice route-4
     - clean rebuild
   * - setup, worst over modes and corners
     - +15.5 ps
     - +19.8 ps
   * - hold
     - +2.1 ps
     - +10.7 ps (2 buffers from the ECO stage)
   * - worst slew
     - 330 ps at FF (limit 320)
     - 299 ps at SS
   * - static drop
     - 0.44%
     - 0.48%
   * - clock skew, slew
     - 20.0 ps, 23.5 ps
     - 19.1 ps, 22.1 ps
   * - power on the workload
     - 52.0 mW
     - 52.1 mW
   * - cells placed, utilization
     - 36,112, 57.9%
     - 36,124, 58.0%

``signoff run signoff/tve_slice.toml --release`` on the same build also
ends ``SIGNOFF PASS tve_slice`` (28 passed).

Top
---

.. code-block:: text

   SIGNOFF FAIL tve_top (not signed off): 22 passed; failed: crossings, ir, electrical, levels, record; open: slack, clocks

``ir`` and ``levels`` failed only on their pending rows, which nothing
failed under any more: both checks pass, and the rows were removed after
the run.

.. list-table::
   :header-rows: 1

   * - figure
     - top route-3
     - clean rebuild
   * - setup
     - +28.3 ps
     - +0.5 ps (ECO: -37.3 to +10.7 ps in the flow, 206 swaps)
   * - hold at FF
     - -2.9 ps func, -32.4 ps shift (``ring_out``)
     - -6.4 ps func, -23.4 ps shift, both at ``ring_in_data`` into
       ``u_west_station.skid_data``
   * - static drop
     - 2.31% VDD, 2.75% VSS
     - 2.18% VDD, 1.92% VSS: passes
   * - ``ring_clk`` pin slew at the west station
     - 114.4 ps against 60 ps
     - passes; 81.5 ps on 11 pins at ``u_reorder.g_fifo[0]`` instead
   * - port register skew
     - passes
     - 54.6 ps against 47.05 ps at ``u_egress.skid_data``
   * - slew
     - passes
     - 862 ps on the reset gates moved by ``reset_place.tcl``
   * - crossings
     - pass
     - four ring reset stages unlisted, now that the pipelines are apart
   * - power on the workload
     - 57.8 mW
     - 266.7 mW, not yet explained
   * - cells placed, utilization
     - 30,212, 69.3%
     - 31,890, 69.5%

The ring tree's root chain mended the output hold at ``ring_out`` but took
the input hold at ``ring_in`` with it: the chain was sized for 40 ps at the
mean of the ``clk`` registers, and the west station's ring registers lie
early in the ring tree.
The reset placement moved the last stages after placement repair, so the
gates it moved have no buffers on their long inputs; it belongs before
repair, or the moved gates need a repair of their own.
Synthesis now keeps the ring reset stages apart as well, which the
crossing entries do not yet name.

Own checks on the clean rebuild
-------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``tools/scan_shift.sh`` both levels
     - pass, every chain
   * - ``tools/flat_timing.sh``
     - FAIL: func SS setup +2.8 ps, func FF hold +1.1 ps, shift FF hold
       -21.6 ps and SS hold -17.3 ps at the ring ports; all 69 segments timed
       at both corners
   * - ``tools/latency_netlist.sh``
     - pass
   * - ``make clock-arrival``
     - top registers 520.7 ps mean, memories 523.8 ps, slices' registers
       525.8 to 557.9 ps at SS
   * - ``tools/reset_x_check.sh``, ``tools/latency.sh``, ``tools/slvt_share.py``
     - pass

``tools/retimed_check.py`` on the clean rebuild's synthesis: 9 entries of
the top, 2 needed, 3 wider than synthesis changed, 4 stale (the reset
pipelines are now kept, and the ingress ``leader`` and ``target`` and the
reorder's ``decide_pass`` were never merged); the script exits 1, and the
``[[retimed]]`` list was not yet narrowed, because ``signoff --only equiv``
needs the final database and was not run with a narrowed list.

Not run: ``make handoff`` on the clean rebuild, ``signoff --release`` on the
top, and any rerun after these findings.
