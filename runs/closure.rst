Closure runs
============

These runs took both levels from the first pass towards sign-off, one class
of violation at a time.
The RTL is that of ``ca1d04c`` in every run.
Flow runs use 8 threads on 15 cores; the clock-tree trials at the top used 2
or 4.

One slice for the top
---------------------

The pin placer spread each pin group of ``tve_slice`` from the placement, so
pins moved 96 nm between route-1 and route-2 and the top could not be checked
against the slice that signed off.
``flow/tve_slice/pins.tcl`` now places every pin itself
(``place_groups_bottom`` in ``flow/scripts/place_util.tcl``): the groups
keep the order of the bus plan along the south edge, each takes a span in
proportion to its pin count, and its pins sit on M5 tracks at an even
pitch in dictionary order.
The points follow from the die and the port lists alone, so a rerun of the
slice leaves the top's view where it was.
Route-3 and route-4 of the slice give the same LEF pins.

Static drop in the slice
------------------------

Route-2 dropped 3.09% on VDD against the 0.5% share, all of it within 3 um
of a clock leaf buffer and a delay buffer under the east pending bank.
The grid keeps no via within a macro grid's halo, and that halo was 2 um
while the rows stop 1.08 um from a macro.
The last row pair below each pending bank therefore had no M2 to M5 via
stack over the bank's width and was fed along 10 um of rail:

.. code-block:: text

   VDD VIA23_1_3_36_36 50.122 144.436 50.222 144.464     last via below the bank
   row pair 144.88 to 145.80, cells at (59.6, 145.5)      no via from x 48.5 to 69.2

Route-3 set the halo to 0.5 um in both levels' macro grids.

.. list-table::
   :header-rows: 1

   * - slice run
     - VDD drop
     - VSS drop
     - worst point
   * - route-2, halo 2 um
     - 3.09%
     - 1.68%
     - ``clkbuf_leaf_0_clk`` (59.6, 145.5)
   * - route-3, halo 0.5 um
     - 0.65%
     - 0.56%
     - VDD ``clkbuf_leaf_0_clk`` (59.6, 145.5), VSS pins of
       ``u_pending.u_high`` (26.3, 157.3)

The remaining drop is local: a clock leaf buffer in the row below a pending
bank, and the pending bank's own pins, each 2.7 um of rail or of M4 pin from
the nearest M5 strap.
Route-4 halves the M5 strap pitch to 2.7 um.

Clock across the hierarchy
--------------------------

Flat timing of the first pass missed setup by 110 ps because the slices'
registers saw the clock 155 ps after the top's.
The tree builder had put the slices and the top's five memories on one
macro tree and balanced its mean against the register tree:

.. code-block:: text

   [INFO CTS-0011]  Clock net "root_clk" for macros has 12 sinks.
   [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 340.4 um.
   [INFO CTS-0033] Balancing latency for clock clk
   [INFO CTS-0036]  inserted 0 delay buffers

The memories, with no insertion delay, pulled the macro tree's mean down to
the registers', so nothing was balanced.
Its branch buffers could not stand where the H-tree wanted them, over the
slices, and were pushed into the channel at x = 191 um, so each slice's
``clk`` pin hung at the end of up to 160 um of unbuffered wire (484 ps
slew, 161 ps of wire delay at ``u_slice0/clk``).

Three mechanisms were tried on the placed top of the first pass, each
judged by the clock arrival at SS with placement parasitics
(``flow/scripts/clock_arrival.tcl``; slice registers are the ``clk`` pin
plus the view's late clock tree path, 249 ps):

.. list-table::
   :header-rows: 1

   * - tree
     - top registers (ps)
     - memory pins (ps)
     - slice registers (ps)
     - port path ``pt_valid[1]`` (ps)
   * - builder, as in the first pass
     - 550 mean, up to 671
     - 454 mean
     - 704 mean
     - not recorded
   * - memories set aside, builder balances the slices
     - 651 to 774
     - 660 to 792
     - 673 to 731
     - -113.6
   * - as above, then delay chains on early leaves
     - 750 to 787
     - 766 to 781
     - 763 to 786
     - -75.1
   * - memories on register leaves, slices on trunks, chains
     - 533 to 573
     - 551 to 572
     - 564 to 569
     - -59.6

The builder's own balancing met the slices with six delay buffers at the
register tree's root, but left the registers spread over 123 ps, the east
end late, and the latency at 770 ps, where the 5% derate alone takes about
40 ps from every port path.
The flow now (``flow/scripts/cts_memories.tcl``, ``cts_memories_back.tcl``
and ``clock_balance.tcl``):

- takes the memories' and the slices' clock pins off their nets before the
  tree is built, so the builder makes a register tree alone;
- hangs each memory on the register leaf nearest its pin, or on a copy of
  that leaf's buffer beside the pin when the leaf is over 15 um away
  (``u_reorder.g_bank[1]``, 74 um);
- feeds each slice through a trunk of three BUFx24: one beside the clock
  mux, one halfway and one below the pin, and sizes the mux (``AO21x1`` to
  ``AO21x2``) since it now drives the tree's root and the trunk;
- puts a chain of BUFx4 ahead of every leaf buffer, and of every slice pin,
  that arrives early, over four rounds timed again after each, until every
  group lies within one buffer of the latest.

The last row of the table is that flow on the first pass's placement.

Shift mode
----------

The slice's shift SDC dropped every hold check between its two trees.
It now names each crossing: the three synchronizer first stages, which are
in no chain and whose second stages take SI while shifting, and the
configuration registers, which are scan flops and take SI while
``scan_en`` is 1.
``tools/flat_timing.tcl`` applies the same lines inside each slice.
The top's own chain stages now follow ``u_slice3`` (``scan_stitch.tcl``),
so the slices keep their synthesized scan inputs and ``scan_in`` reaches
``u_slice0`` directly.

Top grid
--------

The top's M8 and M9 straps were 12.5 um apart, so each 16 um VSS bump lay
over one strap of its rail and each VDD bump over two; 96 VSS and 192 VDD
feed points.
At 6.4 um, the least pitch for a pair of 1.6 um straps, every bump lies
over two or three straps of its rail (264 points a rail).
The reorder banks no longer cut the core's M9 straps with an own strap pair.

Top route-3 and slice route-4
-----------------------------

Slice route-4 (M5 straps every 2.7 um) and top route-3 (the clock flow
above, the 6.4 um M8/M9 pitch, the 0.5 um macro halos, the top's chain after
``u_slice3``) ran side by side on 8 threads each.
The top was placed and routed with the route-3 slice views, whose pins are
those of route-4, and was merged and signed off with route-4.

.. list-table::
   :header-rows: 1

   * - stage
     - ``tve_top`` route-3
     - ``tve_slice`` route-4
   * - clock tree
     - 1,142 balancing buffers, groups from 395.8 to 546.2 ps made 550.2 to
       574.9 ps; setup -49.0 to -22.2 ps; 2,854 hold buffers
     - as route-3
   * - global route
     - no overflow (7.5% of the resources), setup -36.1 ps, 439 hold buffers
     - no overflow (27.9%, M5 13.4%)
   * - detailed route
     - 0 violations, 36 minutes
     - 0 violations, 37 minutes
   * - ECO
     - setup -52.9 to +32.0 ps, 216 cells to a faster flavour; hold -13.3 to
       -6.2 ps
     - setup +15.5 ps, no swap; one slew driver to SLVT

The clock at the routed top, at SS with its SPEF
(``make clock-arrival``):

.. code-block:: text

   sinks                         count      min     mean      max
   top registers                  4631    342.4    497.3    539.2
   memory clock pins                 8    459.7    502.6    519.3
   slice registers                   4    514.0    531.3    541.0

The 342 ps minimum is the ``ring_clk`` registers.
The groups were evened out with placement parasitics; after routing the
slices' registers lie 34 ps after the mean of the top's, still inside the
top's own spread.
Port register skew, which failed by 3.5 ps in the first pass, passes.

A first pass of ``signoff`` on top route-3 found the netlist written from
the database naming the net from ``u_slice3/scan_out[i]`` after the port
``scan_out[i]``: ``scan_stitch.tcl`` had moved the port off that net but
left the net its name, so the text joined the two (``structure``: 4 nets
with drivers that can fight), and the scan shift simulation of the top saw
only the slices' 6,936 stages.
The database and the GDS were right.
``scan_stitch.tcl`` now renames the net, and the ECO stage renames any net
that bears a port's name without reaching the port, so top route-3 was
finished again from its routed database (same swaps, same GDS geometry).

Flat timing
-----------

``tools/flat_timing.sh`` on top route-3 with slice route-4:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ps)
     - hold WNS (ps)
     - first pass
   * - func, SS
     - -30.3 (TNS -674)
     - +8.6
     - -109.7 setup (TNS -13,290)
   * - func, FF
     - +193.3
     - -2.2
     - -16.9 hold
   * - shift, SS
     - +4,323.7
     - -4.1
     - -166.0 hold
   * - shift, FF
     - +4,602.0
     - -37.0
     - -140.6 hold

The 110 ps setup miss of the first pass, the slices' late clock, is gone.
What remains at SS is one path family: the reset pipeline's last stage,
``u_clock_reset.g_pipeline[3].main_stage[3]``, through ``u_slice3/rst_n``
into the slice's reset fanout.
The top drives that pin through 192 ps of wire, which the slice view's
``rst_n`` arc, and so the top's own ``signoff``, does not see:

.. code-block:: text

   24   52.4   98.5   35.1  651.1 ^ place4751/Y (BUFx6f_ASAP7_75t_SL)
   11   36.7   54.6  192.2  843.3 ^ u_slice3/input217/Y (BUFx12_ASAP7_75t_R)
   ...
                             -29.5   slack (VIOLATED)

The shift misses at FF are the ``ring_out`` ports: in shift one
``scan_clk`` drives both trees, the ``ring_clk`` tree reaches its registers
at 342 ps, 150 ps before the ``clk`` tree's mean, and the port budgets
follow that mean.
The named slice crossings removed the first pass's 166 ps shift misses.
The bus segments ran at SS in both modes; at FF a hold search on the
``rec_ready`` segment of ``u_slice3`` had not ended after 30 minutes in two
runs, so the script fails on missing segments, and the bus plan's tables
were not regenerated from this run.
1,068 slice registers behind clock gates are untimed in flat shift, because
OpenSTA passes no edge through an ICG whose SE is held at 1.

Attempts on each remaining miss
-------------------------------

.. list-table::
   :header-rows: 1

   * - miss
     - attempts, in order
     - best figure
   * - slice static drop
     - macro-grid halo 2 to 0.5 um (route-3); M5 straps every 2.7 um
       (route-4)
     - passes: 0.44% VDD, 0.33% VSS
   * - top static drop
     - halo 0.5 um at the merge tables; M8 and M9 at 6.4 um so every bump
       feeds two or three straps
     - VDD passes, VSS 2.75% at ``u_merge1``'s pins
   * - slices' clock at the top
     - builder balancing with the memories set aside; chains on early
       leaves; slice trunks, mux sized up and chains
     - slices' registers 514 to 541 ps against the top's 497 ps mean
   * - slice slew at FF
     - ECO to SLVT on the driver (route-4); slew margin of 20% in the flow
       (not yet built)
     - 330 ps against 320 ps on one net
   * - ``ring_clk`` pin slew at the top
     - cluster limits of 20 sinks and 40 um (no effect on the 95-sink ring
       tree)
     - 114.4 ps at TT against 60 ps

Sign-off
--------

``signoff run`` in full with ``--record``, after the pending list was brought
up to date (two earlier full runs of the top had ended only on rows whose
checks now passed):

.. code-block:: text

   SIGNOFF OPEN tve_slice (not signed off): 27 passed; open: electrical
   SIGNOFF OPEN tve_top (not signed off): 25 passed; open: ir, slack, clocks, levels

.. list-table::
   :header-rows: 1

   * - figure
     - ``tve_slice`` route-4
     - ``tve_top`` route-3
   * - setup, worst over modes and corners
     - +15.5 ps
     - +28.3 ps
   * - hold
     - +2.1 ps
     - -32.4 ps (shift output hold at ``ring_out``), -2.9 ps in func
   * - static drop
     - 0.44% VDD, 0.33% VSS
     - 2.31% VDD, 2.75% VSS
   * - port register skew at SS
     - passes
     - 29.2 ps against 47.05 ps
   * - DRC, LVS
     - pass
     - pass (258 rules)
   * - power on the workload
     - 52.0 mW
     - 57.8 mW
   * - cells placed, utilization
     - 36,112, 57.9%
     - 30,212, 69.3%

``tools/scan_shift.sh`` passes at both levels (slice 1,734, 1,734, 1,735
and 49 stages; top 8,446, 8,447, 8,451 and 280 with the top's stages after
the slices), and ``tools/latency_netlist.sh`` gives 1 to 4 cycles of
ingress and 8 of round trip on both final netlists.

Not run
-------

No ``make signoff`` from a clean checkout: these runs were made stage by
stage in one build folder, and the top was placed and routed with the
route-3 slice views, then merged and signed off with route-4.
The stamps of slice route-3, and of the top's synthesis and placement
before route-3, were marked as built (``TVE_STAMP_MARK``) after changes to
scripts and settings that those stages do not run.
Slice route-4's ECO was run again (``make route-finish-tve_slice``) for the
slew swap, and its views written by ``make slice-views-slow
slice-views-typical slice-views-fast`` without the stamp, since its config
had meanwhile taken the slew margin for the next build.
``signoff run --release`` was not run.
``tools/flat_timing.sh`` on the final databases ended in FAIL: its summaries
at both corners were written, and its two FF sessions were stopped after 45
minutes in the bus-segment search.
