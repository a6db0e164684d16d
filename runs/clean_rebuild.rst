Clean rebuild
=============

The last section, Final clean rebuild, is one ``make signoff`` from an
empty build folder at ``ee74caf``; the README's figures come from it.
The sections before it record the first build folder, in which the top
went through four passes before the flow of ``bda521d`` signed it off.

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
     - the top from placement, and both levels' ``signoff``: the first
       pass below
   * - ``0b80027`` to ``f43f805``
     - fixes of the first pass's misses (second pass of the top, below)
     - the top from synthesis; its hold ECO stopped on GRT-0116, and the
       route stage was finished from the saved detailed route at
       ``f43f805``
   * - ``b9a2cb8``, ``dd44f84``
     - fixes of the second pass's misses (third pass)
     - the top from placement, then every target of ``make signoff``
   * - ``14c3877``
     - useful skew in the top's hold ECO (fourth pass, below)
     - the top from synthesis (its ``config.mk`` is an input there) up to
       its hold ECO, where it was stopped
   * - ``bda521d``
     - threshold swaps after the top's hold ECO; the top's route stamp
       split in two
     - the top's place and route stamps marked as built, then
       ``make signoff``: the route's finish (the ECO stages, final report,
       GDS) and every later target

Between ``9f8b9fe`` and ``bda521d`` no input of a slice stage changed
(the stamps compare file contents), so the slice was built once, from an
empty folder, and stands as built; ``signoff`` on it ran again in each
``make signoff`` and passed each time.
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

Top, first pass
---------------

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

Own checks, first pass
----------------------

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

Second pass of the top
----------------------

Each miss of the first pass was traced on its routed database and sign-off
reports, and the fixes went into one rebuild of the top from synthesis in
the same build folder, with the checkout at ``0b80027``.
No input of a slice stage changed, so the slice stands as built;
``signoff`` on it passed again (28 checks).

.. list-table::
   :header-rows: 1

   * - miss of the first pass
     - cause found
     - change
   * - hold at ``ring_in`` into ``u_west_station.skid_data``: -6.4 ps at FF
       in func, -23.4 ps in shift
     - port budgets count from the register nearest the mean clock
       arrival. The flow's steps load the slow and fast corners in one
       session and take the register nearest the mean at both, sign-off
       one corner a session: the flow's hold ECO read these paths at
       +10 ps. In shift the ring inputs count from ``scan_clk``'s mean over
       both trees, 17 ps later again
     - the flow's steps after placement read ``flow/tve_top/flow.sdc``, the
       functional SDC with the ring inputs' minimum input delay at -35 ps;
       those inputs have half of a 10 ns period of setup budget
   * - clock pin slew 81.5 ps at TT against 60 ps on 11 reorder FIFO
       registers
     - the tree builder's 40 um cluster diameter did not bind: eight
       ``clk`` leaves spanned more than 40 um, ``clkbuf_leaf_166`` 98 um over
       20 registers on 167 um of wire, half of it on M2
     - ``flow/scripts/leaf_split.tcl``: ahead of the clock balance, each leaf
       wider than 40 um is split into groups of at most 20 registers within
       40 um, each on a copy of the leaf buffer (34 copies); the ring tree's
       split uses the same procedure. A balance chain that ends on
       registers ends with the leaf's own buffer type, where a BUFx4 drove
       18 registers over 34 um
   * - slew up to 862 ps at SS on four reset gates
     - ``flow/tve_top/reset_place.tcl`` moved the last reset stages and
       their gates after placement repair
     - placement repair again after the move (16 buffers in 6 nets)
   * - four unlisted crossings from ``g_pipeline[0..4].ring_stage[3]``
     - synthesis now keeps the reset pipelines apart
     - the ``[[crossing]]`` entries name pipeline 4 (the stations') as the
       synchronizer's source and pipelines 0 to 3 as the slices' ring
       resets; ``signoff --only crossings`` passed on the first pass's
       database
   * - ``record``: power 266.7 mW against 57.8 mW
     - the top's own cells read the same (40.9 against 40.4 mW); the
       macros read 249.4 mW against 41.0 mW, the five memories 23.5 mW of
       it, so the four slices now count about 226 mW (their own sign-off
       gives 52.1 mW each on the slice workload). Why the slices count in
       this run and did not at route-3 was not traced
     - the figures are recorded again from the final run

The ``[[retimed]]`` list of the top was narrowed to the eight names that
``tools/retimed_check.py`` finds merged in this synthesis (8 needed, 0
wide, 0 stale), and ``signoff --only equiv`` passes with it.

The hold ECO stopped on GRT-0116 after 7 hold buffers and 221 moved cells:
its incremental global route of 199 nets left one M2 edge over capacity
(overflow 2), the same at a 25, 10 and 0% reserve.
``make signoff`` then went on to rebuild the top from its tree, and was
stopped.
``flow/tve_top/eco_route.tcl``, given to the top's hold ECO alone, lets
that route end with its overflow, and the detailed router routed the nets
with no violation in 18.5 minutes.
The route stage was finished with ``make route-finish-tve_top`` at
``f43f805`` from the saved detailed route, and the top's place and route
stamps were marked as built (``TVE_STAMP_MARK``), since the stages before
the ECO read neither the new file nor the Makefile.

.. list-table::
   :header-rows: 1

   * - figure
     - first pass
     - second pass (``f43f805``)
   * - setup
     - +0.5 ps
     - -7.5 ps at SS, ``u_egress.skid_valid`` to ``rec_data[89]``
       (5 endpoints)
   * - hold
     - -6.4 ps func FF, -23.4 ps shift FF at ``ring_in``
     - ``ring_in`` passes; -4.3 ps shift SS from ``u_egress.frames`` into
       the east station's status synchronizers (3 endpoints)
   * - clock pin slew
     - 81.5 ps at TT on 11 pins
     - passes
   * - port register skew
     - 54.6 ps at SS
     - 75.3 ps at SS, 77.6 TT, 79.7 FF at ``u_egress.skid_data``
   * - slew
     - 862 ps on 20 pins
     - 758 ps on 34 pins: ``scan_mode`` still drove 15 gates over
       395 um, and a NAND2x1 that it feeds 5 gates over 323 um
   * - crossings, equivalence
     - four unlisted crossings
     - pass
   * - flat timing
     - func SS setup +2.8 ps; shift FF hold -21.6 ps
     - func SS setup -9.3 ps (``rst_n`` through the same unbuffered
       gates), func FF hold +8.0 ps, shift FF +8.0 ps, shift SS -4.3 ps

Two causes remained.
The functional SDC holds ``scan_mode`` at 0, so the repair after the reset
move saw no slew on ``scan_mode`` or on the gates that it holds; sign-off
judges slew with it free too.
And the clock net ``clknet_5_27__leaf_root_clk`` ran 246 um from its
BUFx24 at x = 292 um to ten balance chains at x = 392 to 422 um, with
350 ps of slew at their inputs; the egress registers hang below it, 75 ps
after the port registers' mean.
The top shift SDC also lacked the hold exceptions into the synchronizer
first stages that the slice's shift SDC has: they sit in no chain
(``flow/scripts/scan_swap.tcl`` keeps every ``*_sync.meta*`` flop plain),
and their second stages take SI while shifting.
With those three exceptions, ``signoff --only slack`` on the second pass's
database reads shift hold at +9.3 ps.

Third pass of the top
---------------------

The three fixes went into a rebuild of the top from placement at
``b9a2cb8``, with the shift SDC of ``dd44f84`` (not an input of any flow
stage):

.. list-table::
   :header-rows: 1

   * - miss of the second pass
     - change
   * - slew at the moved reset gates
     - ``flow/tve_top/reset_place.tcl`` repairs with ``scan_mode`` free (9
       nets, 44 buffers; ``scan_mode`` itself now drives 3 loads)
   * - port register skew at the egress, setup at the egress
     - ``flow/scripts/clock_balance.tcl`` buffers every clock net over
       60 um (``TVE_CLOCK_WIRE``) after the leaf split and ahead of the
       balance: 45 buffers in 27 nets
   * - shift hold into the status synchronizers
     - the three synchronizer exceptions in ``flow/constraints/tve_top.shift.sdc``

A ``make clock-arrival`` left running from the second pass started the
top's placement beside ``make signoff``'s in the same build folder once
the checkout had moved; both were stopped, the top's place and route
stamps removed, and ``make signoff`` started again: the top was placed from
its floorplan and routed once, alone.
After ``make signoff`` had built the top and signed off the slice
(``SIGNOFF PASS tve_slice``, 28 passed), it was stopped at the top's
sign-off, and its remaining targets were run side by side:
``signoff run signoff/tve_top.toml -j 8 --record``, and ``make scan-shift
flat-timing latency-netlist clock-arrival reset-x latency slvt`` in turn,
then ``make handoff``.

The flow's own figures: the tree's balance groups ended at 584.3 to
609.7 ps with 1,391 buffers; the setup ECO went from -57.1 to -34.4 ps (689
threshold swaps); the hold ECO
added 44 buffers and its detailed route ended with no violation.

.. code-block:: text

   SIGNOFF PASS tve_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL tve_top (not signed off): 25 passed; failed: clocks, electrical, record; open: slack; not applicable: lock, frozen, antenna, rebuilt, faults

``clocks``, ``electrical`` and ``record`` failed only on their pending rows,
which nothing failed under any more (``record`` because the run wrote its
figures to ``runs/signoff.csv`` with ``--record``); the three rows were
removed after the run.

.. list-table::
   :header-rows: 1

   * - figure
     - first pass
     - third pass (``dd44f84``)
   * - setup, worst over modes and corners
     - +0.5 ps
     - -31.4 ps at SS in func, 6 endpoints: ``pt_valid[0]`` into
       ``u_ingress.target[7]``, ``leader[7]`` and their neighbours
   * - hold
     - -6.4 ps func FF, -23.4 ps shift FF
     - +7.7 ps (shift FF, ``pt_data[77]`` into an ingress stage)
   * - port register skew at SS
     - 54.6 ps against 47.05 ps
     - 43.4 ps: passes
   * - clock pin slew at TT
     - 81.5 ps against 60 ps
     - 45.2 ps: passes
   * - slew
     - 862 ps on 20 pins
     - 299 ps at worst: passes
   * - static drop
     - 2.18% VDD, 1.92% VSS
     - 2.18% VDD, 1.92% VSS
   * - crossings, equivalence, DRC, LVS
     - crossings fail
     - pass
   * - power on the workload
     - 266.7 mW
     - 267.4 mW, 249.4 mW of it in the macros
   * - cells placed, utilization
     - 31,890, 69.5%
     - 31,554, 69.5%

The setup miss has one cause.
The port budget of ``pt_valid`` (423 ps outside the block) counts from the
register nearest the ``clk`` registers' mean arrival, and the ingress
``target`` and ``leader`` registers are clocked 77 ps before it (the
flow's slow corner after its setup ECO: reference 556.8 ps, capture
479.7 ps), behind 414 ps of OR logic from the port.
The clock-net repair lengthened the tree (balance groups at 584 to 610 ps
against 542 to 568 ps in the second pass), and the west end's registers
stayed early after routing.
Not tried: a later clock for those registers (a buffer on their leaf
ahead of the hold ECO, which their input hold at ``pt_valid`` would have
to allow), or fewer logic levels on the path.

Own checks, third pass
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``tools/scan_shift.sh`` both levels
     - pass, every chain: top 8,452, 8,452, 8,456 and 296 stages, slice
       1,734, 1,734, 1,735 and 49
   * - ``tools/flat_timing.sh``
     - FAIL: func SS setup -28.2 ps (TNS -113.2 ps), all on the ingress
       paths from ``pt_valid[0]``; func FF hold +10.0 ps, shift hold +6.1 ps
       at FF and +19.5 ps at SS; all 69 segments timed, none negative
   * - ``tools/latency_netlist.sh``, ``tools/latency.sh``
     - pass: ingress 1 to 4 cycles by lane, round trip 8
   * - ``make clock-arrival``
     - top registers 553.2 ps mean (512.0 to 604.6 ps), memories 550.8 ps,
       slices' registers 561.2 to 578.1 ps at SS
   * - ``tools/reset_x_check.sh``
     - pass
   * - ``tools/slvt_share.py``
     - slice 15.26%, top 11.99%: pass
   * - ``make handoff``
     - ran end to end; the files are listed in doc/integration.rst

``doc/bus_plan.rst``'s tables were generated again from this run's flat
timing and databases.

Not run
~~~~~~~

``signoff run --release`` on the top, which fails while anything is open;
a fourth pass on the ingress setup miss; and a full ``signoff`` of the top
after the stale rows were removed (``signoff --only clocks,electrical,slack,record``
was run instead, below).

With those rows removed, ``signoff run signoff/tve_top.toml --only
clocks,electrical,slack,record`` on the same build:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   OPEN  slack        38 of 39 items passed
   PASS  clocks       13 of 13 items passed
   PASS  record       4 of 4 items passed
   SIGNOFF PARTIAL tve_top (not signed off): 3 passed; open: slack

Fourth pass of the top
----------------------

The third pass's one miss was setup at SS on the ingress paths from
``pt_valid[0]``.
Its cause, read again from sign-off's report on the third pass: the input
delay of ``pt_valid`` counts from the late clock arrival of the reference
register that ``at_mean_arrival`` picks (``u_merge0.u_z_vertex.divide_triple[7]``,
552.7 ps), and the capturing register ``u_ingress.target[7]`` is timed
with its early arrival (479.8 ps).
With 5% derates on about 520 ps of tree, and no common-path credit across
the reference pin (``clock reconvergence pessimism 0.0000`` in the
report), a register at the mean sees its clock about 70 ps before the
reference; ``target[7]`` sat 2.5 ps before the registers' mean by
sign-off's own measure (the midpoint of early and late arrival).
The 77 ps given in the third pass's notes is this same difference, not a
leaf clocked early.

Change, ``14c3877``: useful skew for registers behind input ports, on the
routed database (``flow/tve_top/eco_skew.tcl``).
Inside the hold ECO, once its incremental global route has started, each
register whose path from an input port has under 10 ps of setup slack
moves onto a chain of SLVT BUFx4 below its leaf, as long as the paths that
it launches keep that margin and its arrival stays within 40 ps after the
mean (sign-off's port register skew allows 47.05 ps).
The hold repair that follows sees the later clock, and the chains are
legalized and routed with the hold buffers.

Trial on the third pass's routed database (``5_route_eco.odb``), in a copy
of the build folder, at 4 threads:

.. code-block:: text

   eco skew: leaf clknet_leaf_216_root_clk, 5 registers: 39.7 ps needed, 41.9 ps of room, 2 buffers
   eco skew: leaf clknet_leaf_215_root_clk, 2 registers: 32.3 ps needed, 43.6 ps of room, 2 buffers
   eco skew: now u_ingress.target[7]$_SDFFE_PN0P_/D setup 8.1 ps, clocked +39.3 ps from the mean
   eco hold: 52 buffers

``signoff --only slack,clocks,electrical`` on the trial's final database
then read one new miss: setup -2.1 ps at SS from ``pt_data[74]`` into
``u_ingress.g_lane[1].g_stage[0].main_data[10]``.
The hold ECO had put a delay cell (``hold9445``, HB4xp67) on that port's
net; legalized away from the port, it drove 12.3 fF of new wire at 216 ps
of slew, 220 ps of delay.
The hold repair had timed it before its wire existed.

Change, ``bda521d``: after the hold ECO, the threshold swaps run again on
the extracted wires (``flow/tve_top/eco_late.tcl``), keeping a swap only
where every hold path through the cell keeps 10 ps at the fast corner, and
leaving delay cells and clock buffers alone.
On the trial it made 5 swaps (none kept back for hold), and the flow's
setup went from -2.2 ps to +11.0 ps with hold at +10.0 ps;
``signoff --only slack,clocks,electrical`` then passed every item (port
register skew 43.9 ps at ``u_ingress.target[6]``).
The same commit splits the top's route stamp: ``top-routed`` (tree, global
and detailed route) and the route's finish, whose stamp alone reads the
ECO scripts, so that a change to an ECO stage redoes only the finish.

How it ran: ``make signoff`` was started at ``14c3877``; it signed off the
slice again (``SIGNOFF PASS``, 28 passed) and rebuilt the top from
synthesis (the top's ``config.mk`` is a synthesis input; the netlist came
out the same, 27,234 cells) to its hold ECO, whose skew lines matched the
trial's.
It was stopped there, the checkout moved to ``bda521d``, and the top's
place and route stamps were marked as built (``TVE_STAMP_MARK=1 make
top-routed``): those stages had just run with the same inputs, and the
split only took the ECO scripts out of their lists.
``make signoff`` was then started again: the slice's sign-off passed once
more, and the top ran its route's finish (setup ECO, hold ECO with the
skew, the late swaps, final report, GDS).
It was stopped at the top's sign-off, which was run with ``--record``,
beside ``make scan-shift flat-timing latency-netlist clock-arrival reset-x
latency slvt`` in turn, then ``make handoff``.

The flow's own figures: setup ECO -57.1 to -34.4 ps (689 threshold swaps);
hold ECO: 7 registers on 2 chains, 52 buffers in all, detailed route ended
with no violation; late swaps: 5, setup -2.2 to +11.0 ps.

.. code-block:: text

   SIGNOFF PASS tve_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL tve_top (not signed off): 27 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, faults, record
           fail pending/*: nothing fails under the pending row tve_top:slack: remove the row

``slack`` failed only on its pending row, which nothing failed under; the
row was removed, with ``flat_timing``, at ``ee74caf``.

.. list-table::
   :header-rows: 1

   * - figure
     - third pass (``dd44f84``)
     - fourth pass (``bda521d``)
   * - setup, worst over modes and corners
     - -31.4 ps at SS in func, 6 endpoints
     - +11.0 ps at SS in func, ``pt_valid[0]`` into ``u_ingress.target[3]``
   * - hold
     - +7.7 ps
     - +7.7 ps
   * - port register skew at SS
     - 43.4 ps against 47.05 ps (``u_egress.skid_data[75]``)
     - 43.9 ps (``u_ingress.target[6]``, one of the moved registers)
   * - clock pin slew at TT
     - 45.2 ps against 60 ps
     - 45.2 ps
   * - slew, worst
     - 315.6 ps at FF against 320 ps
     - 315.7 ps at FF
   * - static drop
     - 2.18% VDD, 1.92% VSS
     - 2.18% VDD, 1.92% VSS
   * - DRC (258 rules), LVS, crossings, equivalence
     - pass
     - pass
   * - power on the workload
     - 267.4 mW
     - 267.5 mW
   * - cell area, wire length
     - 4,407.5 um2, 296,552 um
     - 4,408.3 um2, 296,564 um

Own checks, fourth pass
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``tools/scan_shift.sh`` both levels
     - pass, every chain: top 8,452, 8,452, 8,456 and 296 stages, slice
       1,734, 1,734, 1,735 and 49
   * - ``tools/flat_timing.sh``
     - pass: func setup +6.6 ps at SS (inside ``u_slice0``), func hold
       +10.0 ps at FF, shift hold +6.1 ps at FF and +18.0 ps at SS; all 69
       segments timed, none negative
   * - ``tools/latency_netlist.sh``, ``tools/latency.sh``
     - pass: ingress 1 to 4 cycles by lane, round trip 8
   * - ``make clock-arrival``
     - top registers 553.3 ps mean (512.0 to 604.6 ps), memories 550.8 ps,
       slices' registers 561.2 to 578.1 ps at SS
   * - ``tools/reset_x_check.sh``
     - pass
   * - ``tools/slvt_share.py``
     - slice 15.26%, top 11.99%: pass
   * - ``make handoff``
     - ran end to end; the files are listed in doc/integration.rst

``doc/bus_plan.rst``'s tables and the layout pictures were made again from
this run.


Release runs on the first build folder
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run --release`` on each level, with its own ``--out``: the
slice at ``bda521d`` and the top at ``ee74caf`` (the pending list without
the top's rows), both on this build:

.. code-block:: text

   SIGNOFF PASS tve_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tve_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

``make signoff`` was started once more at ``ee74caf``, where every stamp
of both levels was unchanged, so that it would run only the sign-off of
both levels and the own checks.
It signed off the slice again (``SIGNOFF PASS tve_slice: 28 passed``) and
was still in the top's sign-off when the machine that held this build
folder was shut down; the folder was lost with it.
The whole build was therefore made again from nothing, in the next
section.

Weaknesses of the fourth pass's scripts, as the ``duplicates`` tool lists
them: ``flow/tve_top/eco_late.tcl`` repeats the first 26 lines of
``flow/scripts/eco.tcl`` (loading, extraction, the flavour map), and
``flow/tve_top/eco_skew.tcl`` builds its chains as
``flow/scripts/clock_balance.tcl`` does.
Moving the shared lines into one file would change ``eco.tcl``, an input
of every slice stage, and so rebuild the signed-off slice; they are left
repeated.
The useful skew leaves the moved registers 3.1 ps inside sign-off's port
register skew (43.9 ps against 47.05 ps): the flow's two-corner session
read their offset from the mean as 39.3 ps, 4.6 ps less than sign-off
does, so its 40 ps bound is that much looser than it reads.

Final clean rebuild
-------------------

The README's figures come from this run.
``make signoff`` was run once, on a new machine of the same kind, in a
fresh clone of ``ee74caf`` with ``build/`` linked to an empty folder
outside the checkout and the Makefile's default of 8 flow threads (the
slice's ``signoff`` on 7 threads beside the top's flow, the top's on 8).
It built every stage of both levels from synthesis and ran both levels'
``signoff`` and every own check in the one invocation; nothing was marked
as built, stopped or started again.
It started at 00:25 and ended at 03:45 (UTC), 3 hours 20 minutes, by the
stamps' times: the slice to GDS in 1 hour 14 minutes and its views in 1,
the top to GDS in 1 hour 26 minutes beside the slice's ``signoff`` (13
minutes), the top's ``signoff`` in 25 minutes and the own checks in 14.
The flow's inputs are those of ``bda521d``: the commits after it change
records, documents and the pending list only.
The verdict lines of its log, in order (``tools/scan_shift.sh`` prints two
for each level; the first ``LATENCY PASS`` is the netlist latencies', the
second the RTL's), and no ``signoff: ... failed`` line:

.. code-block:: text

   SIGNOFF PASS tve_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tve_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SCAN SHIFT PASS
   SCAN SHIFT PASS
   SCAN SHIFT PASS
   SCAN SHIFT PASS
   FLAT TIMING PASS
   LATENCY PASS
   X CHECK PASS
   LATENCY PASS
   SLVT SHARE PASS

The flow's own lines repeat those of the fourth pass: the top's setup ECO
-57.1 to -34.4 ps, the useful skew moving the same 7 registers on 2 chains
(``u_ingress.target[7]`` setup 8.1 ps, clocked +39.3 ps from the mean),
52 hold buffers, and the late swaps:

.. code-block:: text

   eco late: before, setup -2.2 ps, hold 10.0 ps
   eco late: 5 swaps to a faster flavour, 0 kept back for hold; after, setup 11.0 ps, hold 10.0 ps

Figures of the run, as ``signoff`` and the own checks report them:

.. list-table::
   :header-rows: 1

   * - figure
     - ``tve_slice``
     - ``tve_top``
   * - synthesized cells
     - 36,181
     - 27,234 (31,562 placed with the tree and repair)
   * - setup, worst over modes and corners
     - +19.8 ps (func, SS)
     - +11.0 ps (func, SS)
   * - hold, worst over modes and corners
     - +10.7 ps (FF)
     - +7.7 ps (shift, FF); +10.0 ps in func at FF
   * - port register skew on ``clk`` at SS
     - passes
     - 43.9 ps against 47.05 ps (``u_ingress.target[6]``)
   * - clock pin slew at TT
     - 22.1 ps
     - 45.2 ps against 60 ps
   * - slew, worst
     - under 320 ps
     - 315.7 ps at FF against 320 ps (``_31857_/A1``)
   * - static drop
     - 0.48%
     - 2.18% VDD at ``u_slice1``, 1.92% VSS at ``u_merge1``
   * - power on the workload
     - 52.1 mW
     - 267.5 mW, 249.4 mW of it in the macros
   * - cell area, wire length
     - 5,038.3 um2, 200,411 um
     - 4,408.3 um2, 296,564 um
   * - router violations, DRC
     - 0, pass
     - 0, pass
   * - flat timing (``tools/flat_timing.sh``)
     - \-
     - func setup +6.6 ps at SS, func hold +10.0 ps at FF, shift hold
       +6.1 ps at FF and +18.0 ps at SS
   * - clock arrival at SS (``make clock-arrival``)
     - \-
     - top registers 553.3 ps mean (512.0 to 604.6), memories 550.8 ps,
       slices' registers 561.2 to 578.1 ps
   * - scan shift (``tools/scan_shift.sh``)
     - 1,734, 1,734, 1,735 and 49 stages, no mismatch
     - 8,452, 8,452, 8,456 and 296 stages, no mismatch
   * - latencies (``tools/latency_netlist.sh``)
     - \-
     - ingress 1, 2, 3, 4 cycles by lane; round trip 8 at every boundary
   * - SLVT share (``tools/slvt_share.py``)
     - 15.26%
     - 11.99%

Every figure is that of the first build folder's fourth pass to the digit;
the flow repeats exactly at a fixed thread count.

After it, on the same build:

- ``signoff run --release`` on each level, each with its own ``--out``
  (the slice's beside the top's flow, the top's beside its ``make
  signoff`` run):

  .. code-block:: text

     SIGNOFF PASS tve_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
     SIGNOFF PASS tve_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

- ``make handoff`` ran end to end; its files and sizes are in
  doc/integration.rst.
- ``tools/bus_plan.py`` wrote doc/bus_plan.rst's tables again: 69
  segments, none with negative slack; only the name of the run changed in
  them.
- ``make images`` drew the layout pictures again.

Not run on this build: ``make drop-maps`` (the drop map pictures in
doc/images name the earlier runs that made them), ``make model`` and the
CI test command (run apart at ``ee74caf`` in a fresh clone, below).

CI's test command, ``.ci/run``, ran in another fresh clone of ``ee74caf``
with an empty HOME and ``NUM_CORES=4`` beside the slice's flow, and passed
in 14.3 minutes.
