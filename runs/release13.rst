Release 1.3
===========

Release 1.3 takes release 1.2's change into the RTL and lays both levels
out again from it.
The slice's lane ready comes from a register, the top's own logic is
reduced in area, and the spare cells are created in placement.
The runs below were made in the development build of ``main`` (commits
named in each section), with ``build/`` linked to a folder under
``/var/cache``.

Fold
----

Release 1.2's patches (RTL, model, case generator, design files, bench
files and tools) were applied to the tree at ``b1e3b4a``.
``tools/make_cases.py`` then wrote the cases again: the 30 locked case
files came out byte for byte, and the new reload case equals the locked
one, so ``signoff lock`` passes (35 of 35 files).
The copy, the ECO and base targets, and release 1.1's rebuild target were
removed, since the tree no longer holds the sources that they rebuilt.

``.ci/run`` at ``b1e3b4a``, in a fresh clone with an empty HOME and
``NUM_CORES=4``, passed in 873 s (14.6 minutes), against 1,402 s at
``af50a17``, where the function checks ran twice.

Amendment and review
--------------------

The amendment (``b238ffb``) makes the slice's ``pt_ready`` a flop output
and holds a marked beat at the lane input's head until the reload has
loaded (specification, Reload after ``rst_n`` and Lane input).
``model/murphi/reload.m`` holds the beat in the lane input and takes the
first beat at the second edge after the release, since the ready is a
register that ``rst_n`` clears.
It passes with 266,560 states and hits all 26 covers, among them
``rst_n`` and ``ring_rst_n`` asserted while a marked beat is held.

The amendment was read once by a reader who had no part in it, with the
requirements and the specification, and who worked the five cases of the
plan.
The four faults are rows 28 to 31 of the design review (Release 1.3
review), and each was fixed in the documents or the RTL before the RTL
change landed.
The reader found no fault in the second beat held while the first
advances.

Lane ready
----------

``tools/ready_paths.tcl`` (``make ready-paths``, also in CI) asks
OpenSTA, on the placed slice with the functional constraints, for a path
from each input port to ``pt_ready``, and fails if one exists.
On the placed slice of ``b1e3b4a`` (release 1.2's RTL, CI's build) it
fails, as it must:

.. code-block:: text

   ready paths: 135 input ports read, 2 reach pt_ready
   ready paths: pt_data[37]
   ready paths: rst_n

   Startpoint: pt_data[37] (input port clocked by clk)
   Endpoint: pt_ready (output port clocked by clk)
     235.0  235.0 v input external delay
      24.8  260.9 v input172/Y (BUFx2_ASAP7_75t_L)
      53.9  314.7 v _40489_/Y (OA211x2_ASAP7_75t_R)
      14.5  329.2 ^ _40490_/Y (INVx1_ASAP7_75t_R)
      48.3  377.5 ^ _40491_/Y (AND3x1_ASAP7_75t_R)
      33.5  411.0 ^ output351/Y (BUFx2_ASAP7_75t_L)

On the placed slice with the new lane input it passes:

.. code-block:: text

   ready paths: 135 input ports read, 0 reach pt_ready

The shift mode's exception between ``pt_data[37]`` and ``pt_ready``
(``flow/constraints/tve_slice_ready.shift.sdc``) is removed, and no
exception replaces it.

Review row 28 added a gate in the top on the valid into each slice.
``tve_lane_reset_check``, bound into every slice by
``tools/bench_checks.sh``, asserts that no beat crosses the slice's port
while the slice's ``rst_n`` is low.
A short probe that drives such a crossing makes it fail
(``Assertion failed ... a lane beat crosses into the slice while it is in
reset``).
No bench run reaches the case, with the gate or without it: the port
register stops taking beats when ``rst_n`` is synchronized, four cycles
before the pipelines reach the slices, and the lanes have drained by then.
``+test=resets`` and ``+test=reload`` pass without the gate with no
assertion, and ``+test=resets`` also with the lane's ready held high in
reset, so the gate is covered only by the check and by reasoning.

The first form of the new lane input set its ready whenever fewer than two
beats would be held.
The latency bench (``tools/latency.sh``) then counted 990 of each lane's
1,024 beats as stalled, against 3 to 9 on release 1.2's RTL: after the
first stall one beat stayed in the lane input under steady traffic, so
every later beat carried an extra cycle, and only 34 beats a lane were
left to measure the ingress latency.
The ready now also falls for one cycle when a beat taken at an edge leaves
one beat held, as release 1.2's skid register did, and the lane input
empties after a stall.
The amendment's Lane input section was changed with it, after the review.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 RTL (CI at ``b1e3b4a``)
     - first form
     - lane input as built
   * - stalled beats, lanes 0 to 3
     - 3, 5, 7, 9
     - 990 each
     - 5, 7, 9, 11
   * - ingress latency, lanes 0 to 3
     - 1, 2, 3, 4
     - 1, 2, 3, 4 (34 samples a lane)
     - 1, 2, 3, 4
   * - balanced workload, points a cycle
     - 4.000
     - 4.000
     - 4.000
   * - two-layer surface, points a cycle
     - 1.444
     - 1.444
     - 1.444

Directed tests
~~~~~~~~~~~~~~

``tools/lane_in_test.sh`` runs ``tb/tve_lane_in_tb.sv`` on the lane input
alone, with a model of the lane input written from the specification that
is checked after every edge, and a monitor that fails if ``pt_ready``
changes away from a clock edge while every input is toggled within the
cycle.
Each test must reach its own events (two beats held, the ready falling and
rising, a marked beat held with beats behind it, its release and switch, a
beat taken at the edge that enters reset).

.. list-table::
   :header-rows: 1

   * - test
     - case
     - result
   * - ``fill``
     - a beat offered in each cycle around a drop of ready
     - pass, 428 cycles
   * - ``reset``
     - ``rst_n`` in each cycle of a held marked beat (offsets 0 to 6), and
       under unmarked beats that pass straight to the output
     - pass, 297 cycles
   * - ``second``
     - the second beat held while the first advances
     - pass, 59 cycles
   * - ``marked``
     - a marked beat held for 1 to 12 cycles while the lane behind it
       keeps offering
     - pass, 158 cycles
   * - ``ring_reset``
     - ``reloaded`` rising while a marked beat is held, as a ring held in
       reset raises it
     - pass, 166 cycles

``make lane-in-broken`` (in CI) writes seven broken copies of the lane
input (``tests/cases/lane_in_broken.sh``) and fails unless each fails a
test: the ready gated by ``rst_n`` or by the offered beat's switch bit, a
marked beat passed with ``reloaded`` low, a beat lost when both entries
fill, every beat held as if marked, an edge that ignores ``rst_n`` when it
takes a beat, and a ready that rises one edge late after the release.
The copy that ignores ``rst_n`` first survived every test, because the
reset test took its beat into a lane that already held a marked beat; the
``reset`` test then gained the sweep under unmarked traffic, which catches
it.

An eighth copy sets the output register's start bit while the register
holds, which is the top bench's surviving control mutant in
``tve_lane_in`` (below); the ``fill`` test catches it.

Function checks
~~~~~~~~~~~~~~~

On the working tree of the RTL commit (lane input, top gate and checks),
in the development build:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``signoff --only lock,design,bench,coverage,mutants``, slice
     - pass: lines 99.617%, branches 99.421%, mutants 27 of 30 and 19 of
       20 (4 survivors, none in the lane input)
   * - the same at the top
     - pass: lines 99.691%, branches 99.563%, mutants 28 of 30 and 17 of
       20
   * - ``tools/bench_checks.sh`` (16 runs)
     - pass, round trip 8 in every run
   * - ``tools/latency.sh``
     - pass, ingress 1, 2, 3, 4 cycles by lane
   * - ``tools/reset_x_check.sh``
     - pass
   * - ``tools/meeting_count.py``
     - pass; in ``+test=reload`` a marked beat is held in ``u_slice1``'s
       lane input for 83 cycles with the reload not loaded, released by
       the reload 6 times and by a ring held in reset once
   * - ``model/murphi/run_models.sh``
     - pass (exchange 1,790,506 states, merge pipeline 504,882, reload
       266,560)

The top's five surviving mutants are listed in the ``signoff`` report; one
is in the lane input (``tve_lane_in.sv:219``, the start bit's hold path in
``u_slice2``), and ``make lane-in-broken`` shows that the lane input's
``fill`` test catches the same fault.
The others are in the edge table, the centroid and the plane sequencer,
as in release 1.2, and stay listed.

Area at the top
---------------

The breakdown of the synthesized top and the two changes that bring its
own logic from 29,779 to 27,658 standard cells are in runs/top_cells.rst,
and the breakdown tables in the physical plan (Cells of the top).
Both changes are in the reorder and the egress, which stored record bits
that every slice sends as 0 or that repeat another field.
No merge table or plane sequencer state changed, so the exchange and
merge-pipeline models were not changed, and they pass as before.

Spares
------

The spare set is made in the scan stitch's hook, ahead of the stitch
(runs/spares13.rst, doc/physical.rst, Spare cells).
On the placed levels every spare flop is on a chain of its own domain
(slice 42 of 42, top 34 of 34), and the top's own chains are 1,600, 1,600,
1,601 and 106 stages, within one stage of each other in the three clk
chains.

RTL freeze and CI
-----------------

RTL freeze 1.3 is at ``60cdad8``, the lane input of ``598946d`` with the
top's area changes.
``.ci/run`` at ``95e38d4`` (that RTL and the spares in the flow), in a fresh
clone with an empty HOME and ``NUM_CORES=4``, passed in 1,280 s (21.3
minutes) while the development build ran on the same machine.
It ran the lane input's tests and broken copies, ``make ready-paths`` (0
input ports reach ``pt_ready``), the spares check on the placed slice
(42 of 42 spare flops on a chain, chains 1,860, 1,860, 1,860 and 53), the
top's function checks with mutants (28 of 30, 17 of 20) and every own
function check.
``.ci/run`` at ``fcd4fc8``, in a fresh clone with an empty HOME and
nothing else running, passed in 1,436 s (23.9 minutes), over the aim of
20 minutes; how the time divides among its steps was not measured.

Development build
-----------------

``make signoff NUM_CORES=8`` ran once in the development build of
``95e38d4`` (RTL freeze 1.3 with the spares in the flow), from 19:29 UTC
on 2026-12-26, after a rehearsal of the slice without spares was stopped
at its detailed route.
Synthesis, placement and routing of both levels ran from the start, since
the spares change each level's configuration.

Floorplans
~~~~~~~~~~

The first floorplans give the dies of release 1.2, under both locked goals
(physical plan, Slice, Area): the slice 87.264 x 174.528 um (15,230 um2,
goal 15,250 um2) from 39,558 synthesized cells, and the top 434.16 x
231.984 um (100,718 um2, goal 100,800 um2).
No goal is restated.

Placement
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - setup WNS at SS, placement parasitics
     - hold WNS
   * - slice, with spares
     - +18.6 ps
     - +28.5 ps
   * - top, with spares and the routed slice's views
     - +41.2 ps
     - +28.1 ps

The top's placement with spares and the placed slice's views had missed by
12.1 ps on two reorder-bank write paths (runs/spares13.rst); with the
routed slice's views it meets with 41.2 ps.

Hold ECO route
~~~~~~~~~~~~~~

The hold ECO's incremental detailed route needed one attempt at each
level: ``flow/eco_hold_retry.sh`` found no DRT-1231 in either log, and
wrote no pin list.

Sign-off
~~~~~~~~

.. code-block:: text

   SIGNOFF FAIL tve_slice (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL tve_top (not signed off): 26 passed; failed: structure, crossings, clocks, record; not applicable: frozen, antenna, rebuilt, faults

``record`` failed at both levels because ``runs/signoff.csv`` held release
1.2's figures: the slice's exceptions fall from 14 to 13 and its excepted
endpoints from 46 to 45 (the shift exception on ``pt_ready`` is gone), and
the top's synthesized cells (29,449 to 27,682), cell area (4,631.5 to
4,404.6 um2), timed endpoints and wire length move by more than 2%.
``signoff --record`` on the same build wrote the new figures
(``runs/signoff.csv``); the slice's run printed ``SIGNOFF PASS tve_slice:
28 passed``.

``structure`` and ``crossings`` at the top failed on the configuration,
which still described release 1.2's reorder:

.. code-block:: text

   fail constant_output: 25 constant outputs not listed under [[allow]] what = "constant_output": rec_data[112], rec_data[113], rec_data[115], rec_data[116], rec_data[117] and 20 more
   fail other/u_slice*.rec_data: u_slice*.rec_data: matches no crossing that an earlier entry has not taken

The egress now drives the reserved record bits and the segment record's
bit 62 from tie cells, and no register of the top captures a slice's
reserved bits.
The configuration lists the 25 constant outputs with their reason and no
longer names the crossing; ``signoff --only structure,crossings`` on the
same build then passes both.

``clocks`` failed on clock pin slew at TT, which release 1.2 met with
45.8 ps:

.. code-block:: text

   fail slew/func/TT: 73.352 ps (at most 60), u_west_station.g_handshake.request$_SDFFE_PN0P_/CLK; 7 of 4536 pins over

The seven pins are ``ring_clk`` registers of the west station and one of
its spare flops.
Six of them and the spare sit at the die's west edge (x 1.5 to 5.1 um,
y 72 to 78 um) and are driven by a repair buffer (``wire5127``,
``BUFx6f``) at x 36.2 um, y 48.3 um, which a chain of repair buffers feeds
from a clock-tree buffer at x 93.4 um; the handshake's ``request`` register
at x 42.8 um hangs on another repair buffer 68 um from it.
The ring tree's builder placed these leaves far from their registers, and
the repair after it bridged the distance with long wires.
This is not fixed in this build: the fix belongs in the ring tree's
construction, which the next build of the top must take.
Every other clock item passes, among them the port register skew of
``clk`` (32.4 ps at SS against 47.05 ps).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 release build
     - development build of ``95e38d4``
   * - slice setup, hold (ps)
     - +22.2, +10.2
     - +14.5, +10.3
   * - slice static drop
     - 0.34%
     - 0.34%
   * - top setup, hold (ps)
     - +18.6, +9.3
     - +14.4, +9.7
   * - top static drop
     - 2.22% VDD
     - 2.23%
   * - top's own synthesized cells
     - 29,779 (patched sources)
     - 27,682
   * - routed standard cells, spares, fill and tap cells left out
       (``tools/cell_count.tcl``), slice
     - 40,067, 5,516.9 um2
     - 39,886, 5,504.5 um2
   * - the same, top
     - 33,349, 4,631.5 um2
     - 31,979, 4,366.2 um2
   * - power on the workload at TT
     - 271.8 mW
     - 271.4 mW
   * - coverage, top (lines, branches)
     - 99.69%, 99.56%
     - 99.69%, 99.56%
   * - mutants, top
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20

The routed counts of release 1.2 come from its release build's ECO
databases with the spares of its ``spares.txt`` left out, which also
leaves out the 19 spares that the slice's patch had put to use.

Own checks
~~~~~~~~~~

On the same build, by ``make signoff``:

- ``tools/floorplan_check.py``: the slice matches the plan (utilization
  58.6%), chains 1,860, 1,860, 1,860 and 53, 42 of 42 spare flops on a
  chain.
- ``make spares-check``: slice 336 gates and 75 tie cells fixed on their
  places, 42 of 42 spare flops on a chain of their domain; top 270 gates
  and 60 tie cells, 34 of 34 spare flops, own chains 1,471, 1,472, 1,472
  and 106 stages.
- ``tools/scan_shift.sh``: every chain of both levels shifts, the top's
  through 8,911, 8,912, 8,912 and 318 stages.
- ``tools/flat_timing.sh``: func SS setup +10.4 ps, func FF hold +9.7 ps,
  shift hold +9.7 ps at FF and +15.8 ps at SS; ``FLAT TIMING PASS``.
- ``tools/latency_netlist.sh``: ingress 1, 2, 3 and 4 cycles by lane and a
  merge round trip of at most 8 on the RTL and on both final netlists;
  ``LATENCY PASS``.
- ``flow/scripts/clock_arrival.tcl`` at SS: top registers 545.4 ps mean
  (493.4 to 612.9), memory clock pins 546.2 ps (525.1 to 558.5), the
  slices' registers 539.6 to 567.4 ps, against 540.3, 540.5 and 555.0 to
  584.0 ps in release 1.2's release build. The slices' registers stay
  within the spread of the top's with the spares in the tree.
- ``tools/reset_x_check.sh``, ``tools/latency.sh``: pass.
- ``tools/slvt_share.py``: slice 14.03%, top 12.76% (at most 32%).

``make signoff`` exited with status 2, because ``signoff-slice`` and
``signoff-top`` failed as above.

Not run on this build: ``signoff --release``, ``make handoff``, the bus
plan tables, pictures and drop maps, and the top's ``signoff`` after the
configuration fix (only ``--only structure,crossings``).
The release build, one ``make signoff`` in a fresh clone, is still to be
made, after the ring tree's fix.

Ring tree fix, judged at the clock tree
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/scripts/ring_tree.tcl`` now gives registers that stand farther than
the leaf span (20 um) from their leaf buffer a copy of that buffer at their
centre, on the same input.
The top's clock tree stage was run again with it on a copy of the
development build's placed top, and the west station's clock pins were
read at SS with placement parasitics and propagated clocks:

.. list-table::
   :header-rows: 1

   * - figure
     - development build
     - with the fix
   * - worst clock pin slew of the west and east stations' registers, SS,
       estimated
     - 77.6 ps (``g_handshake.request``), 59.0 ps at the edge group
     - 20.3 ps
   * - leaf buffers copied next to their registers
     - 0
     - 11
   * - ``ring_clk`` registers' mean arrival after the root chain
     - 548.4 ps
     - 551.9 ps
   * - setup and hold WNS after the clock tree's repair
     - +8.1 ps, +15.0 ps
     - +8.1 ps, +15.0 ps

The fix has not been routed or signed off: the top's ``clocks`` check is
still open until the next build of the top.

Top rebuilt with the ring tree's fix
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make top-route NUM_CORES=8`` ran in the development build at
``05fd7db`` from 23:03 UTC on 2026-12-26 to 00:31 UTC.
It redid the top from its placement, not from its clock tree as the
section above expected: the Makefile counts every script of
``flow/scripts/`` as an input of the top's placement.
Before it, one start with ``NUM_CORES=6`` was stopped after two minutes:
the thread count is part of each stage's digest, so it had begun the
slice again from synthesis and deleted the slice's synthesis and placement
stamps. The slice's routed database and views were untouched; the two
stamps were written again with ``TVE_STAMP_MARK=1`` at ``NUM_CORES=8``, and
the slice's synthesis and floorplan files in that build folder are those
of the stopped start.
The release build does not share this folder.

The clock tree stage copied 11 leaf buffers next to their registers and
balanced the ring tree in three rounds (``ring_clk`` registers at 551.9 ps
against the ``clk`` registers' 591.3 ps after the root chain).
The hold ECO's first incremental detailed route stopped on DRT-1231 at
``u_ingress.g_lane[3].g_stage[3].main_data[4]$_SDFFE_PN0P_/SE``;
``flow/eco_hold_retry.sh`` routed that pin's net again in a second
attempt, which ended clean.

``signoff run signoff/tve_top.toml --only clocks,timing`` on that build:

.. code-block:: text

   PASS  slack        39 of 39 items passed
   FAIL  electrical   7 of 13 items passed
           fail slew/func/SS: 2 pins over; worst _49142_/A 0.3316 ns (at most 0.32), _45151_/A1 0.3315 ns (at most 0.32)
   PASS  clocks       13 of 13 items passed
   figures: period_ns=0.941 setup_slack_ns=0.013777 hold_slack_ns=0.010079 ...

The clock pin slew is met at every corner.
The two pins over the slew limit, at every corner and in both modes, are
the loads of one net: ``pt_valid[3]``'s port buffer ``wire2272``
(``BUFx16f``) at the die's west edge drives 227.6 um of M6 to the
ingress's lane 3 at x 229.5 um.
In the build of ``95e38d4`` the same net had the same route and an RVT
driver, and no pin of the top was over 299.1 ps.
This time ``eco.tcl``'s slew round found the net over the limit on the
flow's own extraction and moved the driver to SLVT, which the flow's
extraction read under the limit and ``signoff``'s at 331.6 ps.
A faster driver does not shorten the wire, so ``127e86a`` gives such nets a
repeater (physical plan, Clocks and resets), below.


Release builds started and stopped
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A release build of ``05fd7db`` (``make signoff NUM_CORES=8`` in a fresh
clone, ``build/`` linked to an empty folder) ran from 23:03 UTC on
2026-12-26, beside the top's rebuild above.
Its slice was routed and signed off; its top reached the same counts as
the development build at every step read (``eco.tcl``: 253 swaps, setup
+13.9 ps and hold -0.7 ps after; the same DRT-1231 pin in the first hold
ECO route).
It was stopped at 01:09 UTC, once the development build had shown the
slew miss, which this build would have repeated.
A second release build, of ``127e86a``, ran from 01:16 UTC and was stopped
at 01:49 UTC in its slice's clock tree stage, when that commit's repeaters
were found to break setup (below).
Neither is a release record.

Slew repeaters in the hold ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``127e86a`` made the repeaters at the start of the hold ECO's incremental
route, ahead of its hold repair.
``make top-route NUM_CORES=8`` in the development build redid only the
top's finish (the script is one of its inputs alone).
Four nets got a repeater: ``pt_valid[3]``'s net (2 loads, farthest
228.1 um) and three other nets of 128.1 to 182.5 um; two nets over 90% of
the limit with loads 16.4 and 32.3 um away were left as they were.
The first hold ECO route stopped on the same DRT-1231 pin, and the retry
ended clean.
``signoff run --only clocks,timing`` on that build passed ``electrical``
but failed ``slack``:

.. code-block:: text

   fail setup/func/SS: -0.002561 ns (at least 0), pt_valid[3] to u_ingress.g_lane[3].g_stage[0].skid_data[32]$_SDFFE_PN0P_/D; 2 of 9869 endpoints miss, by 0.004701 ns in all

Editing a net drops its extracted wires from the session, so the hold
repair that followed timed the split nets with their pins' load alone,
read lane 3's paths as fast and put a 126 ps delay cell
(``hold8958``, ``HB4xp67``) between ``pt_valid[3]``'s port and its port
buffer.
The late swaps brought setup from -64.6 ps back to -2.0 ps on the flow's
extraction.
``0a87f10`` makes the repeaters after the hold repair, at the end of the
incremental global route, and legalizes them with every other cell locked,
so the hold repair times only extracted nets.

``make top-route NUM_CORES=8`` with ``0a87f10`` ran in the development
build from 01:53 to 02:27 UTC on 2026-12-27, again from the top's routed
database (5_3_fillcell.odb of the ``05fd7db`` rebuild).
The hold repair added 17 hold buffers (24 at ``127e86a``), and then the
same four nets got their repeaters:

.. code-block:: text

   eco hold: before, setup 13.9 ps, hold -0.7 ps
   eco hold: 17 buffers
   eco slew: net net2267 from wire2272/Y, 2 loads, farthest 228.1 um: slew_repeater_1 at (116.0, 41.3) um
   eco slew: net net4304 from place4309/Y, 1 loads, farthest 128.1 um: slew_repeater_2 at (231.2, 49.9) um
   eco slew: net net4306 from place4311/Y, 1 loads, farthest 146.1 um: slew_repeater_3 at (123.8, 50.6) um
   eco slew: net net608 from input609/Y, 1 loads, farthest 182.5 um: slew_repeater_4 at (119.7, 25.5) um
   eco slew: 4 repeaters
   eco late: 0 swaps to a faster flavour, 0 kept back for hold; after, setup 14.1 ps, hold 10.1 ps

The first hold ECO route stopped on DRT-1231 at the same pin as before,
and the retry (attempt 2) ended clean.

``make signoff-top NUM_CORES=8`` on that build (``signoff run
signoff/tve_top.toml -j 8``, 02:31 to 02:58 UTC) printed:

.. code-block:: text

   SIGNOFF PASS tve_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   figures: ... synth_cells=27682 die_area_um2=1.0072e+05 core_area_um2=99261 cell_area_um2=4408.8 wire_length_um=2.6977e+05 power_mw=271.39 period_ns=0.941 setup_slack_ns=0.012728 hold_slack_ns=0.010064 timed_endpoints=19978 ...

Among its items: clock pin slew 28.0 ps at TT (at most 60 ps), ``clk``
port register skew 20.7 ps at SS (at most 47.05 ps), static drop 2.23% on
VDD at ``u_slice2`` and 2.01% on VSS at ``u_merge2``'s register file,
mutants 28 of 30 and 17 of 20 with the five survivors of the build of
``95e38d4``, DRC and LVS pass, and ``record`` passes against the figures
that ``--record`` wrote on the build of ``95e38d4``.

Own checks on the same build, by their make targets, 02:31 to 02:45 UTC:

- ``make scan-shift``: every chain of both levels shifts; the top's
  through 8,911, 8,912, 8,912 and 318 stages (own 1,471, 1,472, 1,472 and
  106), the slice's through 1,860, 1,860, 1,860 and 53.
- ``make flat-timing`` (``tools/flat_timing.sh``): func SS setup
  +3.1 ps, func FF hold +10.1 ps, shift hold +10.1 ps at FF and +24.7 ps
  at SS; ``FLAT TIMING PASS``. The worst setup path runs from
  ``pt_valid[1]`` to ``u_ingress.g_lane[1].g_stage[0].skid_data[4]``,
  whose register's clock arrives at 481.1 ps against the port budget's
  561.5 ps.
- ``make clock-arrival`` at SS: top registers 551.4 ps mean (507.1 to
  607.2), memory clock pins 555.2 ps (522.3 to 571.5), the slices'
  registers 552.4 to 588.0 ps.
- ``make spares-check``: PASS at both levels.
- ``make latency-netlist``: ``LATENCY PASS`` on the RTL and on both final
  netlists.
- ``make cell-count``: slice 39,886 standard cells and 5,504.5 um2, top
  32,002 and 4,370.3 um2 (spares, fill and tap cells left out; release
  1.2: 40,067 and 5,516.9 um2, 33,349 and 4,631.5 um2).
- ``make slvt``: slice 14.03%, top 12.76%; ``SLVT SHARE PASS``.

After them, from the same build: ``make images`` and ``make drop-maps``
(the committed pictures; no drop map pixel over its limit, worst 15.59 mV
on VDD at the top and 2.37 mV in the slice), ``tools/bus_plan.py``
(doc/bus_plan.rst: 69 segments, none with negative slack), and ``make
handoff`` (``build/handoff``, 19 files, not committed).
``tools/bus_plan.py`` had first stopped on the RTL latency log, which
since ``598946d`` prints the lane input's reset figures after its verdict;
it now takes the log's last line other than a figure as the verdict, and
still fails on a copy of the log without ``ROUND TRIP PASS``.

Not run on this build: ``signoff`` at the slice since ``95e38d4`` (its
inputs have not changed), ``make reset-x`` and ``make latency`` (RTL only,
unchanged since ``95e38d4``), and ``signoff --release``.
The release build is still to be made: a fresh clone of the release
commit, ``make signoff NUM_CORES=8`` from an empty build folder, then
``signoff run --release`` at both levels.

Function faults mended after the development build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Four faults of the RTL of the development build gave wrong or lost data,
or a hang, from legal input.
Each is mended at its cause (``a7aff05`` to ``fc96016``), and each has a
bench case of its own in ``tests/cases/`` that ``make bench-checks`` runs.
Every case was run on the RTL without its mend and failed, then passed
with it.

.. list-table::
   :header-rows: 1

   * - fault and cause
     - mend
     - case, without the mend
   * - A record of strip 0 left after records of higher keys of other
       strips. ``tve_reorder_fifo`` kept its last bound across frame ends,
       and the frame parity names only two frames, so strip 0's bound of
       frame 1 passed other heads in frame 3.
     - The FIFO drops its bound when it takes a frame-end marker, and
       ``tve_rec_out`` forgets its last marker sent when it sends a frame
       end, so the first marker of a frame is sent even when it equals one
       of the frame before last (``6423973``, ``77ffecd``).
     - ``order``: ``output beat 50 (expected record 51)``, record (3,0,0)
       ahead of (0,0,0). With the FIFO's mend alone the run hangs in frame
       6 (``watchdog: cycle 20897``), which is why ``tve_rec_out`` changed
       too.
   * - At N = 16 a plane data beat was sent where the slice had no entry,
       and a boundary vertex was lost. ``tve_plane_sequencer`` reads the
       live plane-edge map at the walk's cell modulo 64, and nothing kept
       the walk within 64 cells of the obligation pointer.
     - The walk stops 64 cells past the obligation pointer (``838846a``).
     - ``walk_window``: ``output beat 16 (expected record 17)``, edge 6 of
       (4,15,12) absent. Nodes mirrored at boundary 2 catch the east
       sequencer in the same case.
   * - The output stopped for good after three frames at N = 16. The edge
       table shows a frame end on its marker only until the next frame's
       first event, and ``tve_rec_out`` missed an end shown while its
       output was held.
     - ``tve_rec_out`` keeps a frame end it has seen until it is sent
       (``6d9f968``).
     - ``held_frame_end``: ``watchdog: cycle 22490 ... expected record 7
       of 210, 6 beats out``.
   * - After both resets with ``ring_rst_n`` released first, the west
       station committed on its own, and uncommitted writes became active,
       differently in each slice. The acknowledge could not follow the
       cleared request while ``rst_n`` was asserted.
     - The ring reset's synchronizer into ``clk`` is no longer cleared by
       ``rst_n``, the acknowledge follows the request whenever the ring is
       in reset, and a load waits for the request synchronizer to settle
       after ``rst_n`` (``8d49870``); ``model/murphi/reload.m`` follows
       the change and checks that no load follows a ring reset without a
       write or answer.
     - ``release_order``: ``BENCH FAIL watchdog`` at two ring phases and
       ``output beat mismatch`` at two others; the single write to
       ``u_slice0`` gave frames at N = 8 there and N = 4 elsewhere.

``make bench-checks`` at ``fc96016`` passes all 20 runs, the twelve of
``signoff``'s bench, the four of release 1.1 and the four cases above,
with at most 8 bank accesses a node and a round trip of 8 in every run.
``make rate-account`` at ``fc96016`` gives the surface's rates as before
the walk's stop (1.444 points a cycle on the surface, 4.000 on the
isolated nodes, 4,229 cycles).
``tools/rec_out_formal.sh``, ``tools/reset_x_check.sh``,
``tools/latency.sh``, ``tools/meeting_count.py`` and the model's tests
pass at ``fc96016``.
The case generator's limit on the size of ``tests/cases/`` is raised from
2 MB to 3 MB, because the four cases take the folder to 2,109,112 bytes.

What these checks leave open:

- The edge table can also hide a frame end without showing it at all,
  when the frame's nodes are still stored as its frame-end event completes
  and the next frame starts before they drain.
  A monitor bound into the bench counted this 60 times in ``workload``,
  150 in ``reload`` and 3 in ``exchange``; ``tve_rec_out`` then infers the
  end from the next frame's marker or node, and no hang was found in 24
  variants of ``held_frame_end`` with strip 1 nodes added to frame B.
  ``tools/rec_out_formal.sh`` passes before and after the mend of
  ``tve_rec_out``, because its drain phase lets the upstream end its
  newest frame; a stronger form, which requires only that every ended
  frame be closed, fails on that second path, so it was not added.
- The two flops of the ring reset's synchronizer into ``clk`` have no
  reset and are unknown for two ``clk`` edges after power-up, while
  ``ring_rst_n`` is asserted.
  ``tools/reset_x_check.sh`` passes; a four-state run with the ring
  released first, made outside the tree, passed after the mend.
- ``model/murphi/reload.m`` now takes about 199 s on two threads, against
  the 300 s limit of ``model/murphi/run_models.sh``.
- The reorder's comparison of a drained slice's bound parity with the
  current frame can no longer fail, since a FIFO holds no bound across a
  frame end; it stays in the RTL.

Release build
~~~~~~~~~~~~~

One ``make signoff NUM_CORES=8`` ran at ``fc96016`` in a fresh clone with
``build/`` linked to an empty folder under ``/var/cache``, from 11:10 UTC
on 2026-12-27 to 15:15 UTC (4 hours 4 minutes).
It built both levels from synthesis, ran ``signoff`` at both levels and
ran the project's own checks.
``lock`` was not applicable in that clone, which had no locked copy of the
limits beside it; the ``--release`` runs below were made from a checkout
that has one.

.. code-block:: text

   SIGNOFF PASS tve_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL tve_top (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, faults
           fail excepted_endpoints: 56, recorded as 54 (within 0.02)

``record`` compares the run's main figures with ``runs/signoff.csv``,
which held the development build's 54 excepted endpoints at the top.
The two added endpoints were not traced to their cells, because the
development build's database is gone with the machine it ran on; the
exceptions behind them are the same 16 lines, and ``exceptions`` passes.
``signoff run signoff/tve_top.toml --record --only exceptions`` on the
build wrote 56 (``4ba0916``).
``signoff run --release`` at ``fc96016`` had printed ``SIGNOFF PASS
tve_slice: 29 passed`` and, for the top, the same ``record`` failure; at
``4ba0916``, whose flow inputs equal those of ``fc96016``, it
printed:

.. code-block:: text

   SIGNOFF PASS tve_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tve_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The flow's own steps in that build:

.. list-table::
   :header-rows: 1

   * - step
     - slice
     - top
   * - ``eco.tcl``, before and after its swaps
     - setup +1.7 ps, hold +10.9 ps; 56 swaps to a faster flavour, then
       setup +14.6 ps, hold -1.3 ps
     - setup -8.6 ps, hold -21.4 ps; 312 swaps, then setup +24.4 ps, hold
       -21.4 ps
   * - hold ECO route
     - one attempt
     - attempt 1 stopped on DRT-1231 at
       ``u_merge0.quotient_position[8]$_SDFF_PN0_/SE``; the bounded retry
       ended clean; 2 hold buffers
   * - slew repeaters
     - none (the slice's flow has none)
     - one, on ``net4428`` (``place4433/Y``, one load 149.7 um away);
       ``slice_scan_out[6]`` (96.7 um) left as it is

``signoff`` figures of the release build (``--release`` at
``4ba0916``):

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - top
   * - setup (func SS), hold (FF)
     - +15.5 ps, +10.4 ps
     - +13.8 ps, +3.6 ps
   * - static drop
     - 0.34% VSS, 0.34% VDD
     - 2.23% VDD at ``u_slice2``, 2.02% VSS at ``u_merge2``'s register file
   * - clock pin slew at TT, ``clk`` port register skew at SS
     - 25.9 ps, 27.0 ps
     - 27.1 ps, 35.5 ps
   * - power on the workload at TT
     - 53.2 mW
     - 272.3 mW, 254.0 mW of it in the macros
   * - synthesized cells
     - 39,884
     - 27,531 own cells
   * - coverage, lines and branches
     - 99.62%, 99.43%
     - 99.69%, 99.57%
   * - mutants, all and control
     - 27 of 30, 19 of 20
     - 28 of 30, 17 of 20

The top's survivors are named in its ``mutants`` report: two of all
(``tve_centroid.sv:208``, ``tve_edge_final.sv:71``) and three in control
(``tve_plane_sequencer.sv:509``, ``tve_lane_in.sv:219``,
``tve_edge_table.sv:661``), and the slice's in its own: three of all
(``tve_pending_nodes.sv:210``, ``tve_edge_final.sv:97``,
``tve_plane_sequencer.sv:498``) and one in control
(``tve_edge_retire.sv:259``).

The project's own checks in the same ``make signoff``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``tools/floorplan_check.py``, ``make spares-check``
     - pass; slice chains 1,860, 1,860, 1,861 and 53 stages, 42 of 42
       spare flops on a chain; top 34 of 34; 336 spare gates and 75 tie
       cells in the slice, 270 and 60 at the top
   * - ``tools/scan_shift.sh``
     - pass; the top's chains 8,911, 8,912, 8,916 and 318 stages (own
       1,471, 1,472, 1,472 and 106), no mismatch and no unknown bit
   * - ``tools/flat_timing.sh``
     - ``FLAT TIMING FAIL``: func setup at SS -8.6 ps on one endpoint,
       func hold at FF +3.6 ps, shift setup at SS +4,201.9 ps, shift hold
       +3.6 ps at FF and +15.9 ps at SS
   * - ``tools/latency_netlist.sh``
     - pass; ingress latency 1, 2, 3 and 4 by lane on the RTL and the
       final netlists, whose traces match (75,612 lines)
   * - ``make clock-arrival``
     - top registers 549.9 ps mean (511.2 to 590.3), memories 545.1 ps
       (514.5 to 557.4), slices' registers 536.9 to 587.4 ps
   * - ``tools/reset_x_check.sh``, ``tools/latency.sh``
     - pass
   * - ``make slvt`` (final netlists)
     - slice 7.48% of 40,460 cells, top 9.04% of 32,441; pass
   * - ``make ready-paths`` (run after the build)
     - 135 input ports read, 0 reach ``pt_ready``
   * - ``make cell-count`` (run after the build)
     - slice 40,007 standard cells and 5,517.4 um2, top 32,077 and
       4,370.4 um2, spares, fill and tap cells left out

The flat timing's one failing path runs from port ``scan_in[0]`` to the
scan input of a register of ``u_slice0``'s vertex unit 1:

.. code-block:: text

   471.0 1023.2 ^ input external delay
    19.7 1042.9 ^ scan_in[0] (in)
    75.2 1118.1 ^ input606/Y (BUFx2_ASAP7_75t_L)          slew 187.9, 28.0 fF
   113.2 1231.3 ^ u_slice0/hold7299/Y (BUFx2_ASAP7_75t_R)
   ...
         1357.7   data arrival time
   459.1 1400.1   clock network delay (propagated)
         1349.1   data required time
          -8.6   slack (VIOLATED)

The top's port buffer drives 28 fF to the slice's pin with a slew of
188 ps, which makes the slice's first hold buffer take 113 ps, and the
capturing register's clock arrives 93 ps before the mean.
The next path has +12.9 ps (``pt_valid[1]`` into the ingress's lane 1).
The path carries data only while ``scan_en`` is high, in shift mode,
which meets it with 4.2 ns to spare; it stays a miss of the own check.
A trial after the build ran ``tools/flat_timing.sh`` on a copy of the
top's final netlist in which ``input606`` is the SLVT cell of the same
footprint (``BUFx2_ASAP7_75t_SL``), with the same parasitics: func setup at
SS became +11.3 ps, with every other figure of the run unchanged, and
``FLAT TIMING PASS``.
The swap needs no placement or routing change, so it is the mend to make as
a scripted ECO on the routed top; it was not made on the release build,
whose database stays as the build left it.

``make drop-maps``, ``make images``, ``tools/bus_plan.py`` (69 segments,
one with negative slack, the path above) and ``make handoff`` (18 views
and their ``SHA256SUMS``) were made from this build after it ended.

Flat rounds in the top's late ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Cause.
The slice's timing view (``flow/scripts/views.tcl``, one session a corner,
written with no input driver) holds each input pin's setup and hold as one
scalar, taken at a sharp edge, while the top drives the slices' pins at up
to 269 ps of slew at SS.
On the release build above, an ``sta`` session with the top's final netlist
and wires and the slow view read the worst setup slack at each slice input
pin, and a flat session (as ``tools/flat_timing.sh`` loads it, func mode,
SS) read the worst slack through the top's cell that drives the pin.
Of the 322 pins with a finite slack in both, the view read a median 25.6 ps
better than flat timing (from 21.4 ps worse to 269.1 ps better); by the
slew at the driver: under 50 ps, 172 pins, median 23.5 ps; 50 to 100 ps,
88 pins, 29.4 ps; 100 to 150 ps, 33 pins, 53.0 ps; 150 ps and over, 29
pins, 61.9 ps.
``scan_in[0]`` into ``u_slice0`` read +60.2 ps in the view and -8.6 ps flat;
the next pins read +20.0 ps flat (``u_slice0/pt_data[37]``, +81.8 in the
view) and +30.1 ps (``u_slice0/scan_in[1]``).
The constant part of the difference, about 23 ps at sharp edges, was not
traced to its cause.

Mend (``3ba635f``).
``flow/tve_top/eco_late.tcl`` now ends with flat rounds: it writes the
top's netlist from its session, runs ``flow/tve_top/eco_flat.tcl`` in
``sta`` with the slices' final netlists and wires under their instances
and the top's wires as the stage extracted them, func mode (``scan_en`` held
low, as the own check reads it) at SS, and gives the top's cells on every
path across a slice's edge under the 10 ps margin their faster flavour,
with the hold rule of the stage's other swaps, for at most five rounds.
A path wholly in the top is left to the view-timed swaps before it, and one
wholly in a slice to the slice.
The stage stops with an error when the flat session's output is
incomplete or names a cell that the top does not have, and when it finds
other than 15 slow cell libraries (it stopped so once, on a first draft
that expected 21).
``eco_flat.tcl`` is one of the top's ECO files, so a change to it redoes
only the top's finish.

Judged on a copy of the release build (``build/`` of the release build's
clone copied to another folder under ``/var/cache``, the clone moved to
``3ba635f``): ``make top-route NUM_CORES=8`` found every stage up to the
routed top unchanged and redid the finish in 28 minutes, 16:30 to 16:58
UTC on 2026-12-27.

.. code-block:: text

   eco late: before, setup 15.0 ps, hold 3.6 ps
   eco late: 0 swaps to a faster flavour, 0 kept back for hold; after, setup 15.0 ps, hold 3.6 ps
   eco late: flat round 0, worst setup -8.6 ps, 1 paths under the margin, 1 of them across a slice's edge
   eco late: flat round 1, worst setup 11.3 ps, 0 paths under the margin, 0 of them across a slice's edge
   eco late: flat rounds gave 1 swaps, 0 kept back for hold; top's own view after, setup 15.0 ps, hold 3.6 ps

The one swap is ``input606`` to ``BUFx2_ASAP7_75t_SL``.
``tools/flat_timing.sh`` on that finish: func setup +11.3 ps at SS and
+177.2 ps at FF, func hold +15.9 ps at SS and +3.6 ps at FF, shift hold
+15.9 ps at SS and +3.6 ps at FF; ``FLAT TIMING PASS``.

Second release build
~~~~~~~~~~~~~~~~~~~~

One ``make signoff NUM_CORES=8`` ran at ``3ba635f`` in a fresh clone with
``build/`` linked to an empty folder under ``/var/cache``, from 16:29 UTC
on 2026-12-27 to 19:04 UTC (2 hours 35 minutes), while the copy above was
finished on the same machine for its first 35 minutes.
It built both levels from synthesis, ran ``signoff`` at both levels and ran
the project's own checks, and exited with status 0:

.. code-block:: text

   SIGNOFF PASS tve_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tve_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``lock`` was not applicable in that clone, which has no locked copy of the
limits beside it; the ``--release`` runs below were made from a checkout
that has one.

``signoff run --release`` at both levels, in a checkout of ``1a361aa``
(whose RTL, flow and test cases equal those of ``3ba635f``) with ``build/``
linked to this build's folder, each with ``-j 7`` and an output folder of
its own, 19:05 to 19:30 UTC:

.. code-block:: text

   SIGNOFF PASS tve_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tve_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``record`` passed in ``make signoff`` and with ``--release``: the top's
excepted endpoints are 56, as recorded at ``4ba0916``.

Every stage up to the top's late ECO gave the same log lines as the first
release build: ``eco.tcl`` with 56 swaps in the slice and 312 at the top,
the slice's hold ECO route in one attempt, the top's stopped on DRT-1231 at
``u_merge0.quotient_position[8]$_SDFF_PN0_/SE`` and clean on the retry
with 2 hold buffers, and one slew repeater on ``net4428``.
The late ECO's flat rounds gave the lines of the copy above: flat setup
-8.6 ps, one swap (``input606`` to ``BUFx2_ASAP7_75t_SL``), then +11.3 ps
with no path under the margin.
The ``signoff`` figures equal those of the first release build to the
digits of its table: slice setup +15.5 ps, hold +10.4 ps, top setup
+13.8 ps, hold +3.6 ps at FF; drop 0.34% and 2.23%; clock pin slew 27.1 ps,
``clk`` port skew 35.5 ps; power 53.2 mW and 272.3 mW; mutants 27 of 30 and
19 of 20 (slice), 28 of 30 and 17 of 20 (top); the top's timed endpoints
are 19,979 against 19,978.

The project's own checks in the same ``make signoff``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``tools/floorplan_check.py``, ``make spares-check``
     - pass at both levels
   * - ``tools/scan_shift.sh``
     - pass; the slice's chains 1,860, 1,860, 1,861 and 53 stages, the
       top's 8,911, 8,912, 8,916 and 318, no mismatch and no unknown bit
   * - ``tools/flat_timing.sh``
     - ``FLAT TIMING PASS``: func setup +11.3 ps at SS and +177.2 ps at
       FF, func hold +15.9 ps at SS and +3.6 ps at FF, shift setup
       +4,201.9 ps at SS, shift hold +15.9 ps at SS and +3.6 ps at FF
   * - ``tools/latency_netlist.sh``
     - pass on the RTL and both final netlists
   * - ``make clock-arrival``
     - top registers 549.9 ps mean (511.2 to 590.3), memories 545.1 ps
       (514.5 to 557.4), slices' registers 536.9 to 587.4 ps
   * - ``tools/reset_x_check.sh``, ``tools/latency.sh``
     - pass
   * - ``make slvt`` (final netlists)
     - slice 7.48%, top 9.05% (one more SLVT cell than the first build);
       pass
   * - ``make ready-paths`` (run after the build)
     - 135 input ports read, 0 reach ``pt_ready``
   * - ``make cell-count`` (run after the build)
     - slice 40,007 standard cells and 5,517.4 um2, top 32,077 and
       4,370.4 um2, spares, fill and tap cells left out

``make drop-maps`` (worst 15.62 mV on VDD and 14.12 mV on VSS at the top,
2.37 mV in the slice, no pixel over its limit), ``make images``,
``tools/bus_plan.py`` (69 segments, none with negative slack) and ``make
handoff`` were made from this build after it ended.

Frame end never shown on the marker
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The output stopped for good at N = 16 when a slice's edge table ended a
frame without ever showing the end on its marker.
In the shape found, slice 1 holds frame B's one node in its pending store
as B's frame-end event completes; the edge table then accepts frame C's
frame-end beat, which starts C, because the record output has closed the
frame before B.
While the node is stored the marker shows the node; once it leaves, the
marker shows C with no bound and no frame end.
``tve_rec_out`` had inferred the end of B only from B's own frame-end
marker, a node of C, or a marker of C with a bound or a frame end, and none
came: C's frame-end event in slice 1 waits for slice 1's west plane
sequence of B, whose frame-end progress beat waits at the merge table's
limit for slice 0, and slice 0 had stopped its lane with its FIFO full of
B's records, which waited in the reorder for slice 1's end of B.

Mend (``0c9678b``): the edge table's marker carries ``marker_current``,
registered with the same two-cycle delay as the other marker fields, set
while the marker shows the edge table's current frame with no node of an
earlier frame pending (no node stored, or a loaded head or retire output
of the current frame).
A marker of the next frame with ``marker_current`` set ends the open frame
in ``tve_rec_out``, as a bound or a frame end did.
So the end of a frame reaches the reorder on the marker, either as its own
frame end or, once the next frame's first event has hidden it and the
frame's last node has left, as the next frame's marker; no further event
of the next frame is needed.
The same marker also ends the frame when the next frame's first node is
pending at key 0, whose marker has no bound.

Checks of the mend, at ``0c9678b``:

.. list-table::
   :header-rows: 1

   * - check
     - before the mend (``aef0426``'s RTL)
     - with the mend
   * - ``+test=unshown_frame_end``: five shapes at N = 16, each after
       ``rst_n`` (strip 1's node at (5,0,0), (4,1,2) or (7,0,2) with an
       empty frame C, and (5,0,0) with C holding (0,0,0) or (9,3,3))
     - ``BENCH FAIL watchdog``: ``cycle 22245 ... expected record 2 of
       1023, 1 beats out``
     - ``BENCH PASS``, 1,017 output beats
   * - ``tools/unshown_end_sweep.py``, 48 random trials of the shape
       (seed 41)
     - 41 of 48 pass; seven stop (``BENCH FAIL watchdog``)
     - 48 of 48 pass
   * - ``tools/rec_out_formal.sh`` with the stronger drain (the upstream
       neither starts nor ends a frame in the drain)
     - the drain assertion fails at step 45
     - proof passes in 30 s, seven covers reached
   * - ``make ci-function`` (``signoff`` lock, design, bench, coverage and
       the top's mutants; reset, latency, the 21 bench-check runs, the
       proof, the ingress equivalence, the meeting counts)
     - not run
     - every step passes; coverage of lines and branches 99.69% and
       99.57% at the top, 99.62% and 99.43% in the slice; the top's
       mutants 28 of 30 and 17 of 20, the same five survivors
