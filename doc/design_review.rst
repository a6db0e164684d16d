Design review
=============

The architecture plan was reviewed twice before design work, and its
release 1.1 change to the boundary exchange once more before that change was
designed, each time by readers who had only the requirements and the plan
and who worked concrete cases through it.
The table keeps every fault they could show, in the terms of the
specification, with the change that answers it and the test or run that
covers it.
Tests are the bench runs of ``tb/tve_tb.sv`` (named by their ``+test``
argument), the model checks of :doc:`model_checking`, and the project's own
scripts.
Where a cover is still to be run, the table says so.
Release 1.1 replaces three fixes of the earlier reviews: the pairing of beat
i with beat i, the credit, and the rule that no beat reports progress alone.
Those rows keep the case as it was found, and the release 1.1 rows give the
exchange that holds now.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 30 10 35 25

   * - failing case
     - severity
     - fix
     - cover
   * - Both neighbors of a boundary send four plane updates in the same
       cycles, eight read-modify-writes in four cycles on a table with one
       read and one write port; the round trip reaches 12 cycles against 9.
     - blocks requirement 5
     - East-side beats on even cycles and west-side beats on odd cycles,
       from cycle counters that ``rst_n`` clears at equal pipeline depth.
       Each beat pairs with exactly one entry, so a beat costs one write or
       one read.
     - ``+test=faces`` (both neighbors at once); ``tools/latency.sh``
       (8 cycles); ``merge_pipeline.m``; ``tools/bench_checks.sh`` (no
       merge table takes two beats in one cycle, on every bench run)
   * - Completing a boundary edge once both sides have contributed gives
       two vertices for an edge reopened by the next pair of sharers; a
       one-sided wall never completes; the last frame hangs without a
       frame end.
     - blocks requirement 1
     - Both sides send one beat per plane position in one list order,
       including positions where they have nothing, so the merge pairs beat
       i with beat i. The frame-end beat closes the strip, and an empty
       strip sends one.
     - ``+test=faces`` (wall, empty strip, back-to-back frames); model
       against RTL; ``exchange.m``
   * - With x-strips, a 128-node frame drains records one strip chunk at a
       time and cannot sustain 4 points a cycle; a boundary node can wait
       on a neighbor whose records cannot leave.
     - blocks exit criterion 3
     - Morton key with x the least significant bit of every triple; the
       largest frame at full rate is derived (N = 4); larger frames stay
       exact at a lower rate.
     - ``+test=workload`` (FIGURE points_per_cycle); ``+test=large``
   * - An overflow rule that retires the oldest entry depends on lane
       timing and ``rec_ready``, so the model cannot match.
     - blocks requirement 1
     - The inclusion window is defined on positions alone.
     - ``+test=stalls`` with two seeds, identical output
   * - Writing late vertices into pending records without a write mask
       costs 14 accesses a node.
     - misses requirement 3
     - Vertices stay in the edge-table entries and are read at retire; the
       pending store sees one write and one read a node.
     - ``+test=surface`` (rate printed)
   * - The IR split of 2% top and 1% slice is inverted for bump-fed tops.
     - blocks IR sign-off
     - 2.5% top, 0.5% slice; bumps as points on the M9 straps under each
       pad.
     - ``signoff`` ir at both levels, not run yet
   * - A chain step from a ring-tree flop into a ``clk``-tree flop needs
       about 100 ps of hold at FF in shift mode.
     - costs hold buffers
     - Chains 0 to 2 stay on the ``clk`` tree and chain 3 on the
       ``ring_clk`` tree.
     - shift-mode hold in ``signoff`` timing and the scan shift
       simulation, not run yet
   * - A configuration write in the ring cycle in which a frame ends can be
       captured half old and half new.
     - blocks crossings
     - Toggle request and acknowledge with a shadow copy, made active only
       at a commit.
     - ``+test=ring``, ``+test=resets``; ``signoff`` crossings

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 30 10 35 25

   * - failing case
     - severity
     - fix
     - cover
   * - Frame of 32 nodes: slice 1's node (15, 15, 15) waits on slice 2
       passing half its strip, while slice 2's records wait behind that
       node in key order; the FIFO fills and the output hangs.
     - blocks requirement 1
     - The inclusion window bounds every wait to 63 keys. At N = 32 the
       middle boundary's two facing sharers are 3,511 keys apart, so its
       plane edges are closed by each strip alone and nothing waits.
     - the same geometry as a frame of ``+test=large``, which finishes
       exactly as the model does; ``exchange.m`` with the reorder coupling
   * - Frame of 8 nodes with lane 1 starved: slice 0's plane nodes fill
       merge table 0, credit is withdrawn, slice 1 holds the beats that
       would empty it.
     - blocks requirement 1
     - Beat i of one side pairs with beat i of the other, so the lagging
       side's beats always find their entries. Credit is withheld only from
       the side that is 120 beats ahead.
     - the same geometry as a frame of ``+test=stalls`` with lane 1 held for
       3,000 cycles, which finishes as the model does; ``exchange.m``
   * - Slices switch to a new configuration in different frames, because
       stations are written one after another and lanes are skewed.
     - wrong vertices
     - A ``COMMIT`` write makes the ingress mark, on every lane, the first
       beat of the first frame that no lane has started; every slice
       switches there and the merge tables take their settings from the
       beats.
     - ``+test=ring`` (commit while the lanes are three frames apart),
       ``+test=edges``
   * - The ring has no ready, so a write to a station whose acknowledge is
       held by ``rst_n`` is lost.
     - blocks requirement 1
     - A ready runs back through every station and the top's ring ports.
       A station holds it low in ring reset and while its write is
       unacknowledged, and the packets behind wait in the stations before
       it until ``ring_in_ready`` falls at the port.
     - ``+test=resets`` (eight writes to one station under ``rst_n``: five
       taken, then ``ring_in_ready`` low until the release, all applied in
       order), ``+test=ring``
   * - An isolated node needs two extra sum reads in a bank, ten accesses
       against eight.
     - misses requirement 3
     - The retire read returns the count and sum of an unplaced entry, so
       the first sharer to retire places the vertex from that read. An
       interior node costs at most eight accesses a bank. A node on an
       exchanged plane whose plane neighbors are empty still takes longer,
       two bank cycles for each of its plane beats and a wait in the reuse
       window for their return, which the specification states (Edge
       table).
     - ``+test=surface`` (isolated 8-point nodes: 1.053 points a cycle over
       four lanes against 4, listed as a miss); ``tools/bench_checks.sh``
       (no node makes more than eight accesses in a bank, on every bench
       run)
   * - One progress beat can make four boundary edges final at once, and
       their vertices return at cycles 8 to 11.
     - blocks requirement 5
     - There is no separate progress beat: a beat carries its own slots and
       completes at most one entry.
     - ``tools/latency.sh`` (8 cycles at every boundary); ``merge_pipeline.m``

Release 1.1 review
------------------

Every cover below ran on the frozen RTL of release 1.1 and passed
(``runs/release11_rtl.rst``).

.. list-table::
   :header-rows: 1
   :widths: 30 10 35 25

   * - failing case
     - severity
     - fix
     - cover
   * - A progress beat could pass a beat not yet sent. The west side has
       entries at 4 and 6, beat 4 leaves, beat 6 waits for its send read,
       and a progress beat in the next slot reports 21. The table completes
       the east side's 6 alone, and the west side's 6 later completes alone
       too, so position 6 returns twice with one-sided sums. A held beat
       reported at its own position fails the same way.
     - blocks requirement 1
     - A progress beat reports at most one below the first unsent beat, and
       a beat waiting for its send read, its slot or its limit counts as
       unsent.
     - covered by ``exchange.m`` with a send read in flight and a held beat,
       ``+test=exchange`` made from the models' counterexamples, and every
       bench run checked bit for bit against the model
   * - Returns in position order break the round trip. The east side waits
       at 38 and 40 and has reported 60. The west side's beat at 42
       releases both and completes 42 at once, but returns third, after
       8 + 2 = 10 cycles, and up to 8 + 127 with more beats waiting.
     - blocks requirement 5
     - The arriving beat's own completion has priority on the down buses
       and keeps 8 cycles. Released completions take free down cycles, go
       to the sides that sent, and may arrive out of order, within 373
       cycles. The slice clears a bit per return in its live plane-edge map
       and takes the oldest set bit as its obligation.
     - covered by ``tools/bench_checks.sh`` (round trip of completing beats
       at most 9 on every bench run, and the delay of released completions
       reported and held to 373 cycles), ``tools/latency.sh`` and
       ``merge_pipeline.m``
   * - A one-bit credit cannot keep entries apart, because the table learns
       a beat's position only when it arrives and the bus has no ready. The
       west side has reported 10, the east side's beat 20 waits, and its
       next beat 148 maps to entry 20 and overwrites it. Released entries
       not yet read fail the same way (the east side releases 0 to 118, then
       beat 236 lands in entry 108).
     - blocks requirement 1
     - Each table sends each side a limit L = H + 119, 119 above the oldest
       position still in the table (waiting, or released and unread), or
       above the lagging side's progress plus one. A side sends data beats
       only below L. L replaces the credit on the down bus.
     - covered by ``exchange.m`` with one side far ahead and a burst of
       releases, ``+test=stalls`` and ``+test=limit`` (one lane held while
       its neighbor runs) and ``+test=hold``
   * - Positions restarted every frame while the index and the window ran
       on. At N = 4 the east side's beat (f+1, 25) overwrites its waiting
       (f, 25), and (f+2, 3) carries frame f's parity and completes twice.
     - blocks requirement 1
     - Running positions: every frame starts at a multiple of 128 above the
       last, so an entry never holds two frames' positions in one window.
     - covered by ``exchange.m`` and ``merge_pipeline.m`` with two frames in
       flight, and by ``+test=workload`` and ``+test=faces`` (back-to-back
       frames at N = 4)
   * - Waiting state in the register file survives ``rst_n`` and starts
       unknown. The east side's beat at 5 waits, and after ``rst_n`` the
       west side's first beat at 5 pairs with the stale sum. After power-up
       the pairing reads X.
     - blocks requirement 1 and the reset tests
     - Each table writes its 128 entries empty after ``rst_n``, inside the
       slices' 256-cycle bank clear, during which no beat is sent. The
       ``rst_n`` minimum of 8 cycles still holds, because the clear runs
       after the release.
     - covered by ``tools/reset_x_check.sh`` (four-state, no control output
       unknown after reset), ``+test=resets`` with ``rst_n`` in
       mid-exchange, and the clear after reset in ``exchange.m``

Release 1.2 review
------------------

The release 1.2 plan (configuration kept through ``rst_n``, made as a
metal-only ECO on spare cells) was read once against the release 1.1 RTL
and the locked bench, which gave rows 14 to 17.
The amendment to the specification, the interface and the integration
notes was then read once by a reader who had no part in it, with the
requirements and the specification, which gave rows 18 to 22.
The amendment was fixed before the RTL patch was written.
Every cover below ran in release 1.2's release build (``make signoff`` at
``af50a17``) and passed (runs/release12.rst, Release build); ``[frozen]``
at the top starts from the 1.2 base written as DEF, since ``signoff``
stops on an ``.odb`` start that equals the final database.

.. list-table::
   :header-rows: 1
   :widths: 30 10 35 25

   * - failing case
     - severity
     - fix
     - cover
   * - 14: The first commit after ``rst_n`` can overtake the reload. With
       no write in flight, the host commits at once. The reload needs
       about 25 ns to cross to the ring and back, the marked beat reaches
       the lane input within 4 cycles and copies the shadow copy, still at
       reset values, into the active copy.
     - blocks the amended function
     - A marked beat that reaches a slice before its reload has loaded
       is not taken by the lane input until it has. The port still takes the first beat after
       the release at the first edge allowed, and a marked beat never
       waits on a ring held in reset.
     - ``+test=reload`` fifth and sixth segments in the release 1.2 copy,
       and the locked bench's release check there
   * - 15: The new crossing cannot be listed at the top, where the slice
       is a macro whose inside ``signoff`` does not judge, and an entry
       that matches nothing fails.
     - blocks the top's crossings check
     - The crossing is listed in the slice's ECO configuration only. The
       top's entries stay as in release 1.1.
     - ``signoff`` crossings on both ECO configurations
   * - 16: Spare flops with tied clocks fail the project's scan check,
       which flags a scan flop on no chain and a plain flop that is not a
       synchronizer's first stage.
     - blocks the own checks on the base and the ECO
     - Spare flops are clocked from a leaf of their own domain and stitched
       into that domain's chains with the data input tied. The ring
       domain's spares sit around its station.
     - ``tools/floorplan_check.py`` and ``tools/scan_shift.sh`` on the 1.2
       base and on the ECO'd levels
   * - 17: Removing the tie cells that the patch no longer needs breaks
       ``[frozen]`` ``base_layers``, which counts a removed cell.
     - blocks ``[frozen]``
     - Every tie cell stays, and only the wires from the ties to the
       spares' inputs are cut.
     - ``[frozen]`` ``base_layers`` in both ECO configurations
   * - 18: A ``COMMIT`` in the west station's handshake when ``rst_n``
       arrives. If the station had loaded it, the reset discards it and no
       commit follows, although the amendment said the frame after it uses
       the ring registers' values. If it had not, it is loaded after the
       release, and software that commits again at once splits a frame
       between two configurations.
     - blocks the function for one frame
     - The interface row is split by whether the west station had loaded
       the commit. The integration notes tell software that wrote
       ``COMMIT`` shortly before the reset not to commit again until every
       lane has started the marked frame.
     - ``+test=reload`` sixth segment, ``rst_n`` in each cycle of the
       commit handshake
   * - 19: The ring side answered the reload while ``rst_n`` was still
       asserted, and the main domain cannot acknowledge under reset, so
       each slice station held its ring ready low for most of a long
       ``rst_n``. Writes and reads behind it stopped, and the rows saying
       "as in release 1.1" were wrong.
     - wrong behaviour against the amendment
     - A second flop, ``reload_request``, presents ``reload_wanted`` to the
       ring side only once the station's synchronizers have settled after
       the release, so the ring takes no new request while ``rst_n`` is
       asserted. The model then showed that a request sampled before the
       reset can still be answered at the first three ``ring_clk`` edges of
       ``rst_n``, which no synchronous change can prevent, and the
       specification states that bound.
     - ``model/murphi/reload.m`` (answers only at the first three
       ``ring_clk`` edges of ``rst_n``), ``+test=resets`` and
       ``+test=reload`` in the release 1.2 copy
   * - 20: The named runs could not observe the reload. Each step of the
       resets sweeps checks only a ring register read-back, and the write
       that follows every sweep loads all four registers in either
       release, so a copy with the answer tied off passed. The reload's
       own transfer between the clocks was never swept by a reset.
     - the test plan misses the change
     - ``+test=reload`` commits without writing after each reset, and
       sweeps ``rst_n``, ``ring_rst_n`` and both together over every
       cycle of the reload, counted by ``tools/meeting_count.py``.
     - ``+test=reload`` in the release 1.2 copy
   * - 21: The amendment said that ``pt_ready`` falls while a marked beat
       waits. The port's ready is registered and falls only once the
       lane's entries in front of the slice are full, so it may never fall
       for a short wait.
     - wrong document
     - The specification says that the lane input's ready to the ingress
       falls, and that the port register takes the first beat at the first
       edge allowed whatever the slice does.
     - the locked bench's release check in the release 1.2 copy
   * - 22: The reload's time was given from the wrong event and in two
       documents.
     - wrong document
     - The bound (25 to 48 ns after the slice sees the release) is given
       once, in the specification, with its derivation.
     - not covered by a test; the bound follows from the synchronizer
       depths

Release 1.3 review
------------------

The release 1.3 plan (release 1.2's change taken into the RTL, the slice's
lane ready from a register, area recovered at the top and spares created
in placement) was read once against release 1.2's RTL and patches, the
flow's hooks and the notes of ``signoff`` on closing, which gave rows 23 to
27.
The amendment to the specification, the interface and the integration
notes for the registered lane ready was then read once by a reader who had
no part in it, with the requirements and the specification, which gave the
rows after 27.
Where a cover below has not run yet, the row says so.

.. list-table::
   :header-rows: 1
   :widths: 30 10 35 25

   * - failing case
     - severity
     - fix
     - cover
   * - 23: An area cut in a merge table is checked only by the bench.
       Narrowing ``in_position``, ``oldest`` or ``limit``, or changing the
       release walker's group map, alters the pairing, limit and release
       rules, and the bench's one 64-across frame (``+test=large``) does
       not reach them, so a double or lost completion can pass every run.
     - can ship a wrong merge
     - Counters and pointers stay sized for 64 nodes across, not for the
       4 across of full rate. A change to the state of a merge table or a
       plane sequencer is made first in the exchange and merge-pipeline
       models, which must pass before the RTL changes.
     - ``model/murphi/exchange.m`` and ``merge_pipeline.m`` with each such
       change, then the bench and ``tools/bench_checks.sh``
   * - 24: Release 1.2's patches describe the marked beat's wait as the
       lane's ready held low. With a registered ready the beat is taken and
       held inside the lane input, so the meeting counters of
       ``+test=reload`` read 0 and fail, and the specification, the
       interface and ``reload.m`` describe a wait that no longer happens.
     - no check covers the new hold
     - The specification, the interface and ``reload.m`` hold the marked
       beat in the lane input. The counters count the held entry with the
       reload not loaded, and its release by the reload or by a ring held
       in reset.
     - ``model/murphi/reload.m``, the meeting counts of ``+test=reload``,
       and the lane input's directed tests (``tools/lane_in_test.sh``)
   * - 25: Spares added after global placement miss the scan stitch, which
       runs in the global-placement hook, so the spare flops would lie on
       no chain and the top's chains would stay unbalanced. Logic spares
       inserted before the stitch without being fixed drift off the grid
       in the final placement and repair.
     - blocks the scan check
     - The spares are created in the global-placement hook ahead of the
       stitch. Logic spares are fixed on the grid with ``dont_touch``, and
       spare flops are placed on the grid and left free, because a
       ``dont_touch`` flop stops the clock tree builder.
     - ``tools/floorplan_check.py`` counting every spare flop on a chain,
       ``tools/scan_shift.sh`` at both levels, the top's chain lengths
       within one stage
   * - 26: DRT-1231 is raised by the hold ECO's incremental detailed route
       on nets that the ECO did not touch, and routing those nets again
       cures it. Without the bounded retry a new placement stops ``make
       signoff`` hours in, at a pin that cannot be known in advance.
     - can stop the release build
     - The bounded retry (``flow/eco_hold_retry.sh``) stays as the
       workaround for the router's behaviour.
     - the release build's run record lists each attempt
   * - 27: The flow derives each die from its synthesized netlist. The
       slice had 35 um2 of cell area in hand before its die steps to
       15,381 um2 against the locked 15,250 um2, which takes the top to
       101,495 um2 against 100,800 um2.
     - can fail the locked outline goals
     - The outlines follow the flow's rule. A die that steps over its
       locked goal at the first floorplan of RTL freeze 1.3 is listed in
       ``signoff/pending`` as misstated for this release, with the
       floorplan's figure.
     - both die areas at the first floorplan, in the physical plan
   * - 28: A flop ready cannot fall in the first cycle of the slice's
       reset. The ingress's last station still offers its beat in that
       cycle, so a beat crosses the slice's port while the logic behind it
       is in reset, which the requirements forbid, although both sides
       clear it at the next edge.
     - wrong behaviour at the slice's port
     - The top gates the valid into each slice with that slice's ``rst_n``
       from the reset pipeline, a flop output, so no path reaches the
       slice's ready.
     - the bound check ``tve_lane_reset_check`` in
       ``tools/bench_checks.sh`` on every run. The bench's lanes have
       drained when a slice's reset begins, so no run reaches the case,
       with the gate or without it (runs/release13.rst, Lane ready)
   * - 29: A ``ring_rst_n`` during the reload after a ``COMMIT`` sent at
       once after ``rst_n`` releases the held marked beat in every slice
       whose reload has not loaded, with the reset values, while a slice
       whose reload has loaded keeps the written values, so the marked
       frame can mix configurations.
     - wrong behaviour against the documents
     - The specification and the interface give the outcome slice by
       slice, and the integration notes forbid ``ring_rst_n`` alone in
       that window unless ``rst_n`` follows it.
     - not covered by a test: in zero-delay simulation the four stations
       resolve their requests in the same cycle
   * - 30: The documents named ``+test=reload`` for a hold during a ring
       reset, but described every segment as committing after its resets,
       so no marked beat would be held while the ring is in reset.
     - wrong document
     - The seventh segment is described as it runs: a ``COMMIT`` at once
       after ``rst_n`` and ``ring_rst_n`` 11 ns later, while every slice
       holds its marked beat.
     - ``tools/meeting_count.py``: ``reload_marked_freed_by_ring_reset``
       in ``+test=reload``
   * - 31: The deadlock section said that every wait is for a position,
       and a marked beat held for its reload is not.
     - wrong document
     - A bullet gives the hold's bound: the slice's own reload, at most
       48 ns after the release, or a ring held in reset.
     - ``model/murphi/reload.m`` (deadlock check: every held marked beat
       switches)

The covers ran in the development build of ``95e38d4``
(runs/release13.rst) and in CI at that commit.
Row 23: no state of a merge table or plane sequencer changed, since both
area changes are in the reorder and the egress, and the three models pass
unchanged.
Row 24: ``reload.m`` passes with 26 covers, ``+test=reload`` counts 83
cycles of a held marked beat, 6 releases by the reload and 1 by a ring held
in reset, and the lane input's five directed tests pass.
Row 25: every spare flop is on a chain of its domain at both levels (42 of
42 and 34 of 34), the top's own chains are 1,471, 1,472 and 1,472 stages,
and every chain shifts.
Row 26: the hold ECO's route needed one attempt at each level in the
development build of ``95e38d4``; the top's rebuilds at ``05fd7db`` and
later needed two, the first stopping on DRT-1231 at a scan enable pin of
the ingress's lane 3 and the retry routing that pin's net again
(runs/release13.rst). In the release build of ``fc96016`` the slice's
needed one attempt and the top's two, the first stopping on DRT-1231 at
the scan enable pin of ``u_merge0.quotient_position[8]`` (runs/release13.rst,
Release build), and the same in the second release build at ``3ba635f``.
In the third release build, at ``0c9678b``, the slice's needed two, the
first stopping on DRT-1231 at the SI pin of
``u_edge_table.u_pending.head_record[23]``, and the top's one.
Row 27: both dies are those of release 1.2, under their goals.
Row 28: the bound check passes in every run of ``tools/bench_checks.sh``.
Rows 29 to 31 are covered as their rows say.
