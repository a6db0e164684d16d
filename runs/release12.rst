Release 1.2
===========

Release 1.2 keeps the configuration through ``rst_n`` (specification,
Reload after ``rst_n``) and makes the change as a metal-only ECO of the
slice on spare cells.
Release 1.1's RTL, tests and flow scripts stay as they are.
The spares go into release 1.1's routed databases (the 1.2 base), the RTL
and test changes are patches in ``eco/`` that ``make`` applies to a copy,
and the patch is wired onto the base's spares
(physical plan, Spare cells and Reload patch).
The runs up to Release build were made in one development build of
commit ``c32bd79`` and its working changes, which started from the release
1.1 sign-off build of ``4f9b760``.
Release 1.2's figures in the README come from its release build, one
``make signoff`` at ``af50a17`` from an empty build folder (Release build,
below).

Amendment, review and model
---------------------------

The amendment was written into the specification, the interface and the
integration notes, and read once by a reader who had no part in it
(``doc/design_review.rst``, Release 1.2 review, rows 18 to 22).
Its five faults were fixed before the RTL patch was written.
Row 19 added the flop ``reload_request``, so that the ring side takes no
request while ``rst_n`` is asserted.
``model/murphi/reload.m`` then showed that a request sampled before the
reset can still be answered at one of the first three ``ring_clk`` edges of
``rst_n``, which no synchronous change can prevent, and the specification
now states that bound (``doc/model_checking.rst``).

.. code-block:: text

   MURPHI PASS: exchange: 1790506 states, 8178735 rules fired in 75s.
   MURPHI PASS: merge_pipeline: 504882 states, 1107529 rules fired in 15s.
   MURPHI PASS: reload: 285919 states, 1882718 rules fired in 97s.

The RTL patch changed once after review, before any layout: the marked
beat first waited in the lane input's skid register, which touches every
register behind the lane input's ``advance``.
A netlist holds that signal in many forms, so the patch now gates the lane
input's ready instead and the beat waits in front of the slice.
The same function is then two gates at the lane's input and output buffers.

Function in the copy
--------------------

``make eco-function`` builds the copy (``make eco-src``, ``make
eco-cases``) and runs the checks there.
``signoff`` allows twelve bench runs, so in the copy ``+test=reload`` takes
the place of ``+test=edges``, which ``tools/bench_checks.sh`` still runs
there.
No existing case's expected records changed: all fifteen case files
regenerate byte for byte from the 1.2 model, and every one passes on the
1.2 RTL.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - model tests
     - 34 passed
   * - top bench, twelve runs
     - all pass, 7 s of simulation
   * - top coverage
     - lines 99.69%, branches 99.56% (release build; see below)
   * - top mutants
     - 28 of 30, control 17 of 20 (one equivalent)
   * - slice bench and coverage
     - all pass, lines 99.61%, branches 99.41% (release build; see below)
   * - ``tools/reset_x_check.sh``, ``tools/latency.sh``
     - pass
   * - ``tools/bench_checks.sh``
     - pass, 16 runs
   * - ``tools/meeting_count.py``
     - pass; ``rst_n``, ``ring_rst_n`` and both together in each of the
       42 cycles of the reload, the commit handshake in cycles 2 to 20,
       ring writes at -2, -1, 0, +3 and +4 ring cycles from the answer

The reload case fails on release 1.1's RTL: after ``rst_n`` the commit
switches to the reset values, the frame's beats are dropped as other
strips' beats and the run ends on the watchdog at expected record 12.
Its segments that hold a loaded write and that write one register after
the reset fail there on output mismatches, which are release 1.1's two
listed outcomes the other way round.
Copies of the 1.2 RTL without the marked beat's wait, without ``follow``
or without the answer fail the reload run, and the locked bench passes
them.
Two points are not reached: a second answer never occurs in zero-delay
simulation, because both synchronizers resolve alike, and writes one and
two ring cycles after the answer cannot occur, because the station's ready
is low then.

1.2 base
--------

``make base-slice`` and ``make base-top`` put the spare cells into release
1.1's routed databases (physical plan, Spare cells).
No cell of release 1.1 moved or changed size, and the detailed router
left no violation at either level.
Each level's detailed route stopped once on the pin that release 1.1's hold
ECO also met (DRT-1231 at ``u_node_acc.ev_count[2]``'s scan enable), and
``flow/eco_hold_retry.sh`` routed that net again in a second attempt.

The first top base failed ``signoff``'s clock slew at TT: 61.1 ps against
60 ps at ``spare_x278_y29_sdfhx1_1/CLK``.
To keep the top's chains balanced, three spares had been stitched ahead of
reorder flops 40 to 65 um east of them and clocked from those flops' leaf.
The top's chains continue through the slices, so their lengths need not be
equal there, and each top spare now takes its cheapest link.
An earlier build had a hold miss of 12.7 ps at FF for the same reason,
before each spare took the clock leaf of the flop it feeds.

.. list-table::
   :header-rows: 1

   * - figure
     - slice 1.1
     - slice base
     - top 1.1
     - top base
   * - spares and tie cells
     -
     - 378 and 75
     -
     - 304 and 60
   * - placed cells
     - 40,067
     - 40,520
     - 33,349
     - 33,713
   * - nets routed again, new nets
     -
     - 81, 117
     -
     - 56, 94
   * - setup, worst (ps)
     - +24.5
     - +23.5
     - +18.6
     - +18.6
   * - hold, worst (ps)
     - +10.3
     - +10.4
     - +10.0
     - +9.3
   * - static drop
     - 0.34%
     - 0.34%
     - 2.22% and 2.01%
     - 2.22% and 2.01%
   * - clk chains, ring chain (own stages)
     - 1,833 each, 49
     - 1,846 each, 52
     - 1,591 each, 100
     - 1,607, 1,599, 1,595, 106

``signoff`` on the base, with release 1.1's RTL, printed at both levels:

.. code-block:: text

   SIGNOFF PASS tve_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tve_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

``tools/floorplan_check.py`` passes on the base slice (58.7% utilization,
fill left out; release 1.1's final database reads 58.3%), and
``tools/scan_shift.sh`` passes at both levels.
Flat timing, the netlist latencies and the clock arrival report were not
run on the base.

Patch
-----

``make eco-slice`` runs ``flow/patch/slice_patch.tcl`` on the base slice.
The first attempts showed three faults, each fixed before the next:

- ``reload_wanted`` missed hold by 4.6 ps at FF, with ``rst_n`` taken from
  the first buffer of its tree straight into its ``OAI21``.
  The patch now takes ``rst_n`` from the third buffer (the one that feeds
  the lane input's registers).
- ``signoff``'s ``equiv`` found 120 of the lane input's registers
  different from the resynthesized patched RTL.
  The patch had gated ``pt_valid`` behind its hold buffer, but the input
  buffer in front of that buffer feeds two gates of the lane input too.
  The gate now sits right behind the input buffer, ahead of every load.
- In shift mode the new path from ``pt_data[37]`` to ``pt_ready`` had no
  time left between the half-period port budgets (-110.9 ps at FF).
  ``flow/constraints/tve_slice_eco.shift.sdc`` excepts it, with its reason:
  the ingress registers that it reaches take SI while shifting, and the
  flat reading times it from register to register.

Each detailed route of the patch stopped once on DRT-1231 at the same pin
as the base and went through on the second attempt.
The final patch uses 19 spares, 4 of them flops, changes 36 nets and
leaves no routing violation.

.. code-block:: text

   patch: 19 spares used
   patch: 36 nets changed, 21 of them had wires
   patch: 0 routing violations after the detailed route

ECO sign-off
------------

``signoff`` on ``signoff/tve_slice_eco.toml`` printed, with ``--record``:

.. code-block:: text

   SIGNOFF PASS tve_slice: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``[frozen]`` found no change of the base layers, pins or outline against
the 1.2 base (cells added 0, removed 0, moved 0, resized 0; 86 nets routed
again, against the goal of at most 150, which is about four times the 36
nets that the patch changes, for the neighbours that the router moves).
``equiv`` and ``rtl`` pass against the resynthesized patched RTL
(38,996 cells), and ``crossings`` passes with the new synchronizer listed
(``spare_x15_y15_sdfhx1_1`` into ``spare_ring_station_sdfhx1_2``).
Slack is +22.2 ps setup at SS and +10.2 ps hold at FF, the drop 0.34%,
bench mutants 27 of 30 and 19 of 20 in control, coverage 99.61% of lines
and 99.41% of branches.
Two earlier runs failed on the reload run's case files.
The bench reads ``tests/cases/NAME.hex`` from the root, where only release
1.1's cases stand, so the copy's design file now names a case that only
the copy has by its path from there (``flow/patch/design_json.py``).
The second time the copy had been made again without its cases, and the
copy now writes them when it is made.

The top of the 1.2 base takes the patched slice's views and GDS
(``make eco-top``); its database and netlist stay byte for byte the base's.
``signoff`` on ``signoff/tve_top_eco.toml`` printed
``SIGNOFF OPEN tve_top (not signed off): 29 passed; open: frozen, goals``.
Every check passed but three:
``[frozen]`` stops with "frozen.start is the final layout itself" when
the final database equals the start, and the goals ``cells_added`` and
``nets_rerouted`` then have no figure.
These were listed as ``tool:`` rows in ``signoff/pending``, and ``make
eco-top-unchanged`` compares the top's database and netlist with the
base's in their place (it fails on release 1.1's top, whose database
differs).
``[frozen]`` names ``.def`` as a form of its start, so at ``af50a17`` the
top's ECO configuration starts from the base written as DEF (``make
eco-top-start``, ``flow/patch/write_def.tcl``).
On the development build ``signoff --only frozen`` then ran and found
base layers, pins, outline and netlist unchanged, and the three rows left
``signoff/pending``; the release build below ran the whole configuration.
``levels`` passed on the slice's ECO run, ``equiv`` and ``rtl`` against
the top resynthesized from the patched sources (29,779 cells, against
29,449 for release 1.1's netlist, which the top keeps), ``crossings``,
``record`` and every layout and timing check passed: setup +18.6 ps at SS,
hold +9.3 ps at FF, drop 2.22% VDD and 2.01% VSS.

Own checks on the patched levels
--------------------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``tools/floorplan_check.py``, patched slice
     - matches the plan, 58.7% utilization
   * - ``tools/scan_shift.sh``
     - pass; the slice's chains 1,846, 1,846, 1,846 and 52 stages, the
       top's 8,991, 8,983, 8,979 and 314
   * - ``tools/flat_timing.sh``
     - pass; func SS setup +23.2 ps, func FF hold +9.3 ps, shift FF hold
       +9.3 ps, shift SS hold +22.8 ps (release 1.1: +23.3, +10.0, +9.7,
       +22.8)
   * - ``tools/latency_netlist.sh``
     - pass; ingress 1, 2, 3 and 4 cycles by lane, plane beats equal to
       release 1.1's RTL cycle for cycle (75,612 lines)
   * - ``flow/scripts/clock_arrival.tcl``
     - top registers 540.3 ps mean (498.4 to 598.1), memories 540.5 ps,
       slices' registers 555.0 to 584.0 ps (release 1.1: 540.7, 541.0,
       554.6 to 583.6)
   * - ``tools/bus_plan.py``
     - 69 segments, none with negative slack (doc/bus_plan.rst)
   * - ``make handoff``
     - ran end to end on the patched databases (doc/integration.rst)

Release build
-------------

``make signoff NUM_CORES=8`` ran once in a fresh clone of ``af50a17``
with ``build/`` linked to an empty folder under ``/var/cache``, from 12:31
to 16:06 UTC on 2026-12-26 (3 hours 35 minutes; 13.1 GiB at most, sampled
every two minutes).
It built release 1.1's two levels from synthesis, the 1.2 base and the
ECO, ran ``signoff`` on both ECO configurations and every own check, and
exited with status 0.
No other command wrote to that build folder while it ran; the slice's
``--release`` run below read it from 14:55 on, into a folder of its own.
Every stamp of the build ran from its inputs, none was marked by hand.
It printed:

.. code-block:: text

   SIGNOFF PASS tve_slice: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS tve_top: 31 passed; not applicable: antenna, rebuilt, faults

``lock`` passed at both levels, since the clone stood beside the locked
files, and ``record`` passed against ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - top
   * - spares and tie cells in the base
     - 378 (42 flops) and 75 in 19 clusters
     - 304 (34 flops) and 60 in 16 clusters
   * - patch
     - 19 spares, 36 nets changed, 0 routing violations
     - none; database and netlist byte for byte the base's (``make eco-top-unchanged``)
   * - ``[frozen]``
     - base layers, pins and outline: 0 changes; cells added, removed, moved and resized 0; 86 nets routed again (goal at most 150)
     - base layers, pins, outline and netlist against the base as DEF: 0 changes; cells added 0, nets routed again 0
   * - ``equiv``
     - 5,584 registers' next states equal to the resynthesized patched RTL (38,996 cells)
     - 4,908 registers' next states equal to the top resynthesized from the patched sources (29,779 cells)
   * - ``crossings``
     - 15, the new synchronizer ``spare_x15_y15_sdfhx1_1`` into ``spare_ring_station_sdfhx1_2`` among them
     - 107
   * - setup, hold
     - +22.2 ps at SS, +10.2 ps at FF
     - +18.6 ps at SS, +9.3 ps at FF
   * - clocks at the top
     -
     - port register skew on ``clk`` 38.3 ps at SS (limit 47.05 ps), clock pin slew 45.8 ps at TT (limit 60 ps)
   * - drop
     - 0.34% VSS, 0.34% VDD
     - 2.22% VDD at ``u_slice2``, 2.01% VSS at ``u_merge2``'s register file
   * - power on the workload at TT
     - 53.0 mW
     - 271.8 mW, 253.1 mW of it in the macros
   * - coverage, lines and branches
     - 99.61%, 99.41%
     - 99.69%, 99.56%
   * - mutants, all and control
     - 27 of 30, 19 of 20
     - 28 of 30, 17 of 20
   * - DRC, LVS
     - pass
     - pass, 0 of 34,943 nets open

Every figure of the slice's report equals the development build's.
The top's equals it too but ``[frozen]``, which the development build
could not run.
The coverage of the patched copy is 99.69% and 99.56% at the top and
99.61% and 99.41% in the slice, in the copy's own run and in both ECO
runs alike; the table of the copy's function above first gave 99.85% and
99.85%, and 99.81% and 99.80%, which are release 1.1's figures, and no run
of the copy gave them.
The six lines and three branches left uncovered at the top are in
``tve_edge_table``, ``tve_edge_test`` and ``tve_node_acc``.

The own checks passed in the same run:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make eco-top-unchanged``
     - the top's database and netlist equal the base's
   * - ``tools/floorplan_check.py``, patched slice
     - matches the plan, 58.7% utilization
   * - ``tools/scan_shift.sh``
     - pass; the slice's chains 1,846, 1,846, 1,846 and 52 stages, the
       top's 8,991, 8,983, 8,979 and 314
   * - ``tools/flat_timing.sh``
     - pass; func SS setup +23.2 ps, func FF hold +9.3 ps, shift FF hold
       +9.3 ps, shift SS hold +22.8 ps
   * - ``tools/latency_netlist.sh``
     - pass; ingress 1, 2, 3 and 4 cycles by lane on RTL and netlists,
       plane beats equal cycle for cycle (75,612 lines)
   * - ``flow/scripts/clock_arrival.tcl``
     - top registers 540.3 ps mean (498.4 to 598.1), memories 540.5 ps
       (512.6 to 560.8), slices' registers 555.0 to 584.0 ps
   * - ``make eco-function`` in the copy
     - pass: model tests (34), top bench, coverage and mutants, slice
       bench and coverage, ``tools/reset_x_check.sh``, ``tools/latency.sh``
       (round trip at most 8 cycles), ``tools/bench_checks.sh``,
       ``tools/meeting_count.py`` (``rst_n``, ``ring_rst_n`` and both in
       each of the 42 cycles of the reload; no second answer)
   * - ``tools/slvt_share.py``
     - 16.50% and 11.36%, on release 1.1's synthesized netlists, which the
       base keeps

``+test=reload``, which checks each of release 1.1's two ring-write
outcomes around ``rst_n`` the other way round, passed in the copy's top
and slice bench runs and in both ECO configurations' ``bench``.

Release runs
~~~~~~~~~~~~

``signoff run --release`` on the same build, each into a folder of its
own:

.. code-block:: text

   signoff run signoff/tve_slice_eco.toml --release -j 7 --out build/signoff/rel_eco_slice
   SIGNOFF PASS tve_slice: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff run signoff/tve_top_eco.toml --release -j 8 --out build/signoff/rel_eco_top
   SIGNOFF PASS tve_top: 31 passed; not applicable: antenna, rebuilt, faults

The slice's ran from 14:55 to 15:09 beside the top's flow, the top's
from 16:08 to 16:32, after ``make signoff`` had ended.
Every figure of their reports equals that of the ``make signoff`` runs
but the RTL simulation's time (slice 8.6 s against 5.1 s, top 5.3 s
against 7.9 s).

On the same build
~~~~~~~~~~~~~~~~~

After the top's ``--release`` run had ended, from the same checkout, one
after the other:

- ``make handoff``: 19 files and ``SHA256SUMS`` (doc/integration.rst), each
  of the same size as the development build's; the netlists, LEFs,
  Liberty views and SDCs are byte for byte the same, the SPEF files
  differ only in their date line, and the top's and the slice's GDS in
  1,494 and 1,284 bytes (``cmp -l``), which were not traced further.
- ``make images`` and ``make drop-maps``: the README's and the physical
  plan's pictures and the drop maps (no pixel over its limit; worst 2.37
  mV in the slice, 15.6 mV at the top); each equals the development
  build's pixel for pixel (``compare -metric AE`` gives 0), and the
  committed files are this build's.
- ``tools/bus_plan.py`` on the ECO levels' flat timing, databases and
  latency logs: 69 segments, none with negative slack; the tables equal
  the development build's but for the run's name (doc/bus_plan.rst).

Not run
~~~~~~~

No gate-level simulation with delays and no chip-level integration run
were made, and the views were not read back into an integrator's flow.

