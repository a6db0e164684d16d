Bench checks
============

These runs add two assertions to the top-level bench, answer the mutants
that survived the bench at the top, and prove how ``tve_rec_out`` finds the
end of a frame.
All of them are on the RTL of ``ca1d04c``, with the bench and the cases of
the working tree in which ``tools/make_cases.py`` gained the new sections of
``+test=hold`` and ``+test=ring``.

Bank and merge-table assertions
-------------------------------

``tb/tve_bench_checks.sv`` holds two checkers, bound into every
``tve_edge_table`` and every ``tve_merge``.
The first counts the accesses that each node makes in each of the six edge
banks (its update reads and writes, its retire reads and its placing writes)
and fails when one exceeds eight (specification, Edge table).
Nodes are known by their order, which is the same for updates, retires and
placing writes.
Send reads and returned-vertex writes belong to a plane cell, not to a node,
and are not counted, so the ten accesses that a plane node can cost with
empty plane neighbors are not checked.
The second fails when a merge table is offered a west and an east beat in
one cycle, or reads and writes one entry in one cycle (interface, Requests
that meet).

The bind statements reach inside the design, which the bench check of
``signoff`` refuses:

.. code-block:: text

   FAIL  design       13 of 14 items passed, 1 s
           fail bench/inside: 2 places where the bench reaches inside the design: tb/tve_bench_checks.sv:96 bind tve_edge_table, tb/tve_bench_checks.sv:105 bind tve_merge

The checkers are therefore left out of ``designs/*.json``, and
``tools/bench_checks.sh`` (``make bench-checks``, part of ``ci-function``)
builds the bench with them and runs every entry of the top's run list.
The slice's bench is the same bench around the same RTL, so these runs stand
for both levels.

.. list-table::
   :header-rows: 1

   * - run
     - result
     - most accesses of one node in one bank
   * - every one of the twelve runs
     - pass
     - 8

Each check was seen to fail on a scratch copy, never committed:

.. list-table::
   :header-rows: 1

   * - change in the scratch copy
     - outcome
   * - ``LIMIT`` of the access check lowered to 7
     - all twelve runs fail, e.g. ``node 0 made 8 accesses in bank 0,
       limit 7`` in ``u_slice0`` on ``+test=workload``
   * - east plane sequencer given the west slot (``slot_open`` of
       ``!cycle_odd``)
     - ``+test=workload`` fails with ``west and east beats in one cycle`` at
       ``u_merge1``
   * - east plane sequencer open in every cycle, first merge assertion
       removed
     - ``+test=workload`` fails with ``read and write of entry 0 in one
       cycle`` at ``u_merge0``

Surviving mutants
-----------------

``signoff run signoff/tve_top.toml --only mutants -j 3`` on the bench before
these changes left seven survivors.
Three new test sections answer three of them:

- ``+test=hold``: each lane in turn stops after the first point of its only
  node, the highest of the frame, until every record of the other strips has
  left, which they can only do on that slice's position marker (mutant 96,
  markers never loaded in ``u_slice1``).
- ``+test=hold``: three full N = 8 frames behind a 12,000-cycle output hold,
  so that updates run more than 64 positions ahead of the oldest node and
  must wait for it (mutant 25, the work key of 8-node frames in
  ``u_slice2``).
- ``+test=ring``: rst_n reaches slice 3 in the clk cycle in which its
  station would load a write, and the frame after the reset uses the
  reloaded ring registers (mutant 8, the acknowledge following the request
  in that cycle).
  The bench asserts rst_n after the fourth ``ring_clk`` edge behind the
  write, which puts the reset there whatever the phase of the two clocks;
  twelve phases were tried on a scratch case.

.. list-table::
   :header-rows: 1

   * - run
     - all mutants
     - control mutants
   * - before, ``--only mutants -j 3``
     - 26 of 30
     - 17 of 20
   * - after, ``--only lock,design,bench,coverage,mutants -j 2``
     - 28 of 30
     - 18 of 20

Four survivors remain, none of which changes a record:

.. list-table::
   :header-rows: 1

   * - mutant
     - why no test catches it
   * - 0, ``u_slice0`` node x bit 4 stuck at 0
     - strip 0 never has x bit 4 set at any frame size; only a lane that
       carries another strip reaches it, which the specification excludes
       (Order check) and the model refuses
   * - 20, vertex of x-edge 2 in the final-position logic of ``u_slice2``
     - an exhaustive comparison over every node, frame size and exchange
       (``tve_edge_final`` written out in Python) finds the retire offset
       never lower than the design's, and higher in 292,032 of 1,198,336
       cases; x-edge 3 of the same node shares its z step and sets the
       offset, so the mutant can only delay a retire
   * - 100, ``u_slice2`` start flag held for a stalled beat
     - a stalled point of an open node also counts as a first point, which
       adds a progress event with the node's own key; the records do not
       change and the surface rate falls from 0.886 to 0.879 points a cycle
   * - 105, ``frame_ended`` of ``u_slice3`` set while the frame-end event
       still waits
     - only the frame-end marker leaves earlier, once every node of the
       frame has left the edge table, and the next frame still waits for
       the event; the output is the same

The run after the changes reported:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        17 of 17 items passed, 121 s
   PASS  coverage     3 of 3 items passed, 130 s
   PASS  mutants      2 of 2 items passed, 960 s

Coverage is 99.83% of lines and 99.83% of branches at the top, and 99.79%
and 99.78% in the slice's own run
(``signoff run signoff/tve_slice.toml --only lock,design,bench,coverage``,
which passes).
``+test=hold`` now runs 22,774 cycles and ``+test=ring`` 6,923.

Frame-end inference of the record output
----------------------------------------

``tools/rec_out_formal.sh`` proves the frame-end inference of
``tve_rec_out`` with SymbiYosys (``abc pdr``) and reaches six covers with
``smtbmc``; the assumptions, the properties and the changed copies on which
they fail are in the model checking document (Record output frame end).
The proof passes in about 40 s and the covers are reached by step 47.

Findings
--------

Two outcomes of a configuration write around ``rst_n`` are not what the
interface (Requests that meet) and the integration notes (Resets) lead a
reader to expect, and the ring case was written around them:

- A write that the main domain has already loaded when ``rst_n`` reaches
  the slice is cleared by the reset, although the ring side still waits for
  its acknowledge.
  Only a write not yet loaded is loaded again.
  On a scratch case that moved the reset in steps of one clk cycle, the
  write was kept for every reset up to the cycle of the load and lost for
  every later one.
- The load after an ``rst_n`` copies all four ring registers of the station
  into its shadow copy, so one write brings back every value written before
  the reset.

Release 1.2 removes both: its ``+test=reload`` run checks each the other
way round, fails on release 1.1's RTL and passed in release 1.2's release
build (runs/release12.rst, Release build).

Not run
-------

Gate-level simulation was not run on the new sections of ``+test=hold`` and
``+test=ring``; the reset in the ring case depends on clock edges alone and
should behave alike on the netlists.
``tools/bench_checks.sh`` and ``tools/rec_out_formal.sh`` run outside
``signoff``, which sees neither.
