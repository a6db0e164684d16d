Physical plan
=============

Banteng-TVE is hardened at two levels.
The slice ``tve_slice`` is placed and routed once, and its abstract stands
four times in the top ``tve_top`` as ``u_slice0`` to ``u_slice3`` from west
to east.
The top holds the ingress, the three merge tables, the reorder, the egress,
the clock and reset unit and its two ring stations.

The outlines below are those that the flow built.
``flow/floorplan.py`` derives each level's die from its synthesized netlist
at the floorplan stage, and the tables repeat that derivation from the
synthesis of the frozen RTL (``ca1d04c``, place-3).
Every SRAM figure is an estimate, because the SRAM Liberty files describe
the typical corner only (0.7 V, 25 C, 218 ps from clock to read data).
Where a figure will come from a run, the table or sentence names the check
or script that gives it.

Cell count
----------

.. list-table::
   :header-rows: 1

   * - level
     - requirement's estimate
     - synthesized (release 1.1)
     - ``cells`` in the limits
     - bar of the ``size`` check
   * - ``tve_slice``
     - 24,000
     - 39,840 standard cells and 8 SRAMs
     - 48,000
     - 72,000
   * - ``tve_top``
     - 14,000
     - 29,449 standard cells, 4 slices and 5 SRAMs (27,658 at release 1.3)
     - 28,000
     - 42,000

The synthesized counts are the planned size of each level.
The ``cells`` value in the locked limits is twice the requirement's
estimate.
It is a ceiling set on purpose, because the synthesis settings alone can
move the count of one RTL by half, and the estimates were made before any
RTL existed.
That spread was not measured on this design.
The ``size`` check of ``signoff`` reads the value as the planned count and
allows 1.5 times it, counted without buffers, ties and macros, so the bar
that it applies is three times the estimate.
In release 1.1's sign-off build the slice's synthesis has 34,320 such cells
and the top's 25,603 (``size`` check).
The top's 29,449 standard cells of release 1.1 stood over its ``cells``
value of 28,000.
Release 1.3 brings them to 27,658 (Cells of the top, below, and
runs/top_cells.rst).
Release 1.0's place-3 synthesis gave 36,181 and 26,759 standard cells.

.. include:: area_top.rst.part

Slice
-----

Area
~~~~

The slice holds the edge table in six single-port banks and the pending
store in two more.
Its cells and macros fill 54% of the core at the start, the core keeps a
margin of 1.08 um inside the die, and the die is 1:2 with its edges on the
0.432 um grid (8 sites and 9 M5 tracks).

.. list-table::
   :header-rows: 1

   * - item
     - count
     - size
     - area (um2)
   * - standard cells, synthesis of the frozen 1.1 RTL
     - 39,840
     -
     - 4,913.4
   * - edge-table bank ``fakeram7_256x34``
     - 6
     - 8.93 x 42.0 um
     - 2,250.4
   * - pending-store bank ``fakeram7_128x64``
     - 2
     - 16.72 x 21.6 um
     - 722.3
   * - cells and macros
     -
     -
     - 7,886.0
   * - core at 54% utilization
     -
     -
     - 14,604
   * - die, 1:2, on the grid
     -
     - 87.264 x 174.528 um
     - 15,230

A die of width w and height 2w has a core of (w - 2.16) x (2w - 2.16) um,
which holds 14,604 um2 at w = 87.07 um.
Rounded up to the grid, the die is 87.264 x 174.528 um.
Its core of 85.10 x 172.37 um holds the cells and macros at 53.8%, and the
standard cells fill 42% of the core beside the macros, which leaves room for
taps, scan flops, the clock tree and the port buffers.
After routing the slice stands at 58.3% (the ``placement`` check of
``signoff`` on release 1.1's sign-off build).

The outline goal of the slice is 15,250 um2, so the die leaves 20 um2.
The next step of the grid gives 87.696 x 175.392 um (15,381 um2), over the
goal.
The flow takes that step once the synthesized standard-cell area passes
4,949 um2, 35 um2 (0.7%) above the frozen netlist.
Release 1.0's netlist (36,181 cells, 4,485.9 um2) gave 85.104 x 170.208 um
(14,485 um2) by the same rule.

At RTL freeze 1.3 the first floorplan of each level gives the same dies as
release 1.1 and 1.2, so no outline goal is restated.

.. list-table::
   :header-rows: 1

   * - level
     - synthesized standard cells
     - die
     - area (um2)
     - locked goal (um2)
   * - ``tve_slice``
     - 39,558, 4,783.5 um2
     - 87.264 x 174.528 um
     - 15,230
     - 15,250
   * - ``tve_top``
     - 27,682 with the routed slice's views
     - 434.16 x 231.984 um
     - 100,718
     - 100,800

The figures come from the development build of ``95e38d4``
(runs/release13.rst).
The slice's synthesis is 130 um2 below release 1.1's, so it has 165 um2
in hand before its die steps to 15,381 um2.

Placement
~~~~~~~~~

The six edge banks stand in two columns of three, flush with the west and
east edges.
Their pins lie on M4 along the left edge of the LEF, so the west column is
mirrored (MY) and the east column is placed as drawn (R0), and both face the
logic between them.
Each column spans 128.4 um of the 174.5 um height, three banks at a pitch
of 43.2 um.
The two pending-store banks sit side by side at the north end of the logic
column with their pins facing each other, the high half mirrored (MY) at
the west and the low half as drawn (R0) at the east.
A band about 20 um high along the south edge holds the port registers and
the pins.

.. list-table::
   :header-rows: 1

   * - object
     - lower left (um)
     - orientation
   * - port band
     - (1.08, 1.08), 85.10 x 20.52
     -
   * - west edge banks
     - (1.08, 21.6), (1.08, 64.8), (1.08, 108.0)
     - MY
   * - east edge banks
     - (77.254, 21.6), (77.254, 64.8), (77.254, 108.0)
     - R0
   * - pending bank, high half
     - (18.461, 151.2)
     - MY
   * - pending bank, low half
     - (52.083, 151.2)
     - R0
   * - logic column
     - (10.01, 21.6), 67.24 x 151.8
     -

The banks of a column stand 1.2 um apart, because ``rd_out[0]`` lies 48 nm
above a bank's lower edge and abutted banks break M4 spacing at that pin.
Each pending bank stands 8.45 um from its edge column, and the two leave
16.9 um between them for their pins.
The table gives release 1.1's slice (87.264 x 174.528 um); release 1.0's
narrower slice had its east column at 75.094 um and its pending banks at
146.88 um.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - group
     - ports
     - pins
     - edge
   * - west up bus
     - ``bw_up_valid``, ``bw_up_data``
     - 72
     - south
   * - west down bus
     - ``bw_dn_valid``, ``bw_dn_data``, ``bw_dn_limit``
     - 22
     - south
   * - lane
     - ``pt_valid``, ``pt_data``, ``pt_ready``
     - 66
     - south
   * - clocks and resets
     - ``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``
     - 4
     - south
   * - scan
     - ``scan_en``, ``scan_in``, ``scan_out``
     - 9
     - south
   * - records
     - ``rec_valid``, ``rec_data``, ``rec_ready``
     - 66
     - south
   * - east down bus
     - ``be_dn_valid``, ``be_dn_data``, ``be_dn_limit``
     - 22
     - south
   * - east up bus
     - ``be_up_valid``, ``be_up_data``
     - 72
     - south
   * - ring in
     - ``ring_in_valid``, ``ring_in_data``, ``ring_in_ready``
     - 18
     - west
   * - ring out
     - ``ring_out_valid``, ``ring_out_data``, ``ring_out_ready``
     - 18
     - east

The slice has 369 signal pins, 333 of them on the south edge (release 1.0
had 385 and 349, before the plane buses narrowed).
M5 runs vertically at a 0.048 um pitch, so the south edge of release 1.0's
die had 1,773 M5 tracks, about five for each pin, and release 1.1's wider
die has more.
Each group takes a span of the edge in proportion to its pin count, and its
pins stand on tracks at a fixed pitch within it, so every pin's place
follows from the die and the port list and does not move between runs.
The groups are ordered from west to east as in the table, so that each group
lies nearest the register it faces in the top.
The west buses and the lane face registers to the west of the slice, and
the records and the east buses face registers to the east.

The ring feedthrough enters on the west edge and leaves on the east edge on
M4, at the same heights, 5.4 to 15.2 um above the south edge.
Neighboring slices are therefore joined by straight wires across the
channel between them.

Top
---

Floorplan
~~~~~~~~~

The slices stand in a row with ``u_slice0`` at the west, separated by
channels of about 10 um.
A spine about 41 um high runs below them and holds the west port registers,
the ingress stations, the three merge register files and the rest of the top
logic.
Each merge register file (``fakeregfile_128x64``, 8.36 x 33.6 um) sits in
the spine below the channel of its boundary, and its 33.6 um height plus
halos sets the spine's height.
The two reorder banks (``fakeram_256x128``, 16.72 x 84.0 um) are stacked in
R0 in a column at the east end, pins facing west, with the reorder logic in
a 20 um channel between them and ``u_slice3``.

.. list-table::
   :header-rows: 1

   * - region
     - x (um)
     - y (um)
     - holds
   * - ``u_slice`` s, s = 0 to 3
     - 8.64 + 97.632 s to 95.904 + 97.632 s
     - 49.68 to 224.208
     - slice
   * - channel between slices s and s + 1
     - 95.904 + 97.632 s to 106.272 + 97.632 s
     - 49.68 to 224.208
     - ring feedthrough, supply
   * - spine
     - 8.64 to 409.104
     - 8.64 to 49.68
     - west port registers, stations, merge tables, clock and reset unit
   * - merge table k, k = 0 to 2
     - 97.2 + 97.632 k to 105.56 + 97.632 k
     - 8.64 to 42.24
     - ``fakeregfile_128x64``, R0
   * - reorder channel
     - 388.8 to 409.104
     - 49.68 to 224.208
     - reorder logic
   * - reorder banks
     - 409.104 to 425.824
     - 51.84 to 135.84 and 138.24 to 222.24
     - two ``fakeram_256x128``, R0
   * - south-east corner
     - 409.104 to 433.08
     - 8.64 to 51.84
     - egress, east ring station

``flow/floorplan.py`` derives the die from the slice's outline.
It adds the 1.08 um core margin and an edge band of 7.56 um (``TVE_EDGE``)
on each side.
The slice pitch is the slice width and the 10 um channel, rounded up to the
grid, 97.632 um, so the channels come out at 10.37 um (at most 12).
The width is 2 x (1.08 + 7.56) + 3 x 97.632 + 87.264 + 20 + 16.72 =
434.16 um, for the margins, three pitches, the last slice, the reorder
channel and a bank.
The height is 2 x (1.08 + 7.56) + 40 + 174.528 = 231.81 um, 231.984 um on
the grid.
The die of 100,718 um2 leaves 82 um2 below the outline goal of 100,800 um2.
A slice one grid step larger (87.696 x 175.392 um) would make the top
435.888 x 232.848 um (101,495 um2), so the top's goal also holds the slice
to its outline.
Release 1.0's slice of 85.104 x 170.208 um gave a top of 425.52 x 227.664 um
(96,876 um2) by the same rule.

The bank column is 170.4 um high and stands beside ``u_slice3`` within the
slice row's 174.5 um.
The egress and its output skid register take the corner below the banks,
next to the record pins.

The top's own 26,759 cells take 3,437 um2 of standard-cell area (top
route-1 synthesis, as its floorplan stage sums it), about 17% of the
roughly 19,700 um2 of spine, reorder channel and corner, so the top is set
by the slices and the register files, not by its logic.

Die pins
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - group
     - pins
     - edge
   * - ``pt_valid``, ``pt_data``, ``pt_ready``
     - 264
     - west, level with the spine
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_in_ready``
     - 18
     - west
   * - ``rec_valid``, ``rec_data``, ``rec_ready``
     - 130
     - east, at the south-east corner
   * - ``ring_out_valid``, ``ring_out_data``, ``ring_out_ready``
     - 18
     - east
   * - ``clk``, ``ring_clk``, ``scan_clk``, ``rst_n``, ``ring_rst_n``
     - 5
     - south, near the centre
   * - ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 10
     - south

The 282 west pins fit in the 40 um beside the spine on M4 and M6, which have
833 and 625 tracks there.
The 148 east pins use M4 and M6 beside the corner.
Beside the banks, which obstruct M1 to M4, only M6 is free for pins.

Routing layers
--------------

.. list-table::
   :header-rows: 1

   * - level
     - signal and clock
     - supply
   * - slice
     - M1 to M5
     - M1 and M2 rails, M5 and M6 straps, M6 straps as supply pins
   * - top
     - M2 to M7
     - M1 and M2 rails, M5 and M6 straps, M8 and M9 straps
   * - M8, M9
     - none
     - top supply only

The macros obstruct M1 to M4, so slice signals cross the edge banks on M5
and top signals cross the slices on M7 and between the slice's M6 pins.
The ``routing`` check holds each level to its top layer (M5 for the slice,
M7 for the top, M9 for the top's supply).

Power
-----

Grid
~~~~

The slice uses the kit's standard grid.
M1 and M2 rails follow the rows, M5 straps (0.12 um) and M6 straps
(0.288 um) repeat every 5.4 um, and the M6 straps are the slice's supply
pins.
A macro grid joins the M4 supply pins of the SRAMs to M5.
The grid keeps no via within the macro grid's halo, so that halo is 0.5 um,
inside the 1.08 um that the rows keep from a macro.
With a 2 um halo the last row pair below each pending bank had no via stack
over the bank's width and was fed along 10 um of M1 and M2 rail, which
set the slice's worst drop (runs/closure.rst).

The top repeats that grid for its own cells and adds M7 straps every 12.5 um
and M8 and M9 straps (1.6 um) every 6.4 um, the least pitch for a VDD and
VSS pair of that width.
The slices' M6 pins join the M7 straps.
The M8 and M9 straps run over the reorder banks, so every bank has two or
three pairs of M9 straps over it; the banks have the highest power density
on the die.
The chip feeds the top through bumps, 16 um pads on a 50 um pitch for each
rail, about 32 a rail over the die.
For the ``ir`` check each pad is modelled as feed points on every M9 strap
under it, two or three straps a pad at the 6.4 um pitch.

IR drop
~~~~~~~

The static drop limit is 3% of the supply on each rail, shared between the
levels.

.. list-table::
   :header-rows: 1

   * - level
     - share
     - at 0.7 V
   * - top, bumps to slice M6 pins
     - 2.5%
     - 17.5 mV
   * - slice, M6 pins to cells
     - 0.5%
     - 3.5 mV
   * - total
     - 3.0%
     - 21.0 mV

A slice fed along every M6 pin drops a few tenths of a percent, because no
cell is more than 2.7 um of rail and 2.7 um of M5 strap from an M6 strap.
At the top the bump feed dominates, since each pad's current spreads along
the M9 straps over half the pad pitch in each direction.
The ``ir`` check gives the drop at both levels, at the power of the
``power`` check.

The drop maps below are drawn by ``make drop-maps`` (``tools/drop_map.py``)
from the ``ir`` check's node voltages of release 1.3's third release
build (``make signoff`` at ``0c9678b``, runs/release13.rst, Third release
build).
Dark blue is no drop and yellow the level's limit; a pixel over the limit
would be red, and none is; black holds no cell pin.
The top's worst is 15.6 mV on VDD (2.23%, over ``u_slice2``) and 14.1 mV
on VSS (2.01%, at ``u_merge2``'s register file); the slice's is 2.47 mV on
VDD (0.35%, at a clock buffer) and 2.37 mV on VSS (0.34%, at a pending
bank).
Release 1.2's release build gave 2.22% and 2.01% at the top and 0.34% in
the slice (runs/release12.rst, Release build).

.. image:: images/tve_top_drop_VDD.png
   :alt: static VDD drop of tve_top, release 1.3 third release build

.. image:: images/tve_top_drop_VSS.png
   :alt: static VSS drop of tve_top, release 1.3 third release build

.. image:: images/tve_slice_drop_VDD.png
   :alt: static VDD drop of tve_slice, release 1.3 third release build

.. image:: images/tve_slice_drop_VSS.png
   :alt: static VSS drop of tve_slice, release 1.3 third release build

Power estimate
~~~~~~~~~~~~~~

The SRAM figures are estimates from the typical-only Liberty files.

.. list-table::
   :header-rows: 1

   * - macro
     - instances
     - mW each
     - mW
   * - ``fakeram7_256x34``
     - 24
     - 1.5
     - 36.0
   * - ``fakeram7_128x64``
     - 8
     - 2.0
     - 16.0
   * - ``fakeregfile_128x64``, two ports
     - 3
     - 2.5
     - 7.5
   * - ``fakeram_256x128``
     - 2
     - 5.0
     - 10.0
   * - total
     -
     -
     - 69.5

A slice's SRAMs draw 13 mW over 0.0145 mm2, about 0.9 W/mm2 on their own.
The two reorder banks draw 10 mW over 2,809 um2, about 3.6 W/mm2.
The planning density is 1.6 to 2 W/mm2, that is 23 to 29 mW a slice and
155 to 194 mW over the 0.0969 mm2 die if it held everywhere.
At 0.7 V the upper figure is 277 mA a rail, or about 9 mA for each of the
32 bumps of a rail.
The ``power`` check gives the figure on the workload at 941 ps.

Clocks and resets
-----------------

``clk`` (941 ps) enters at the south edge near the centre.
It drives one tree at the top and one inside each slice.
At the top the tree builder makes a register tree alone.
Each memory clock pin hangs on a copy of the nearest register leaf's buffer,
placed beside the pin, because a register file's clock pin loads 25 fF and
one on a shared leaf broke the 60 ps clock pin slew at TT.
Each slice's ``clk`` pin has a trunk of its own: a BUFx24 beside the clock
mux, one halfway and one below the pin.
Before balancing, every leaf wider than 40 um is split into groups of at
most 20 registers within 40 um, each on a copy of the leaf buffer
(``flow/scripts/leaf_split.tcl``), and every clock net over 60 um gets
buffers (``repair_clock_nets``): the builder's own limits left a leaf
98 um wide and a 246 um net with 350 ps of slew.
Then every leaf buffer and every slice pin that arrives early gets a chain
of BUFx4 ahead of it (its last buffer of the leaf's own type where it
drives registers), counting at each slice pin the late clock tree path of
the slice's timing view, until all arrive within one buffer of the latest
(``flow/scripts/clock_balance.tcl``).
The registers on both sides of every slice port so see about the same clock.
``ring_clk`` (10 ns) drives only the ring stations, the two in the top and
one in each slice.
At the top its leaves are split to at most 8 registers within 20 um, and a
chain at its root brings its registers to within 40 ps of the ``clk``
registers' mean (``flow/scripts/ring_tree.tcl``), since both trees run on
one ``scan_clk`` in shift mode and share the port budgets' reference.
The top's flow steps after placement read ``flow/tve_top/flow.sdc``: the
functional SDC with the ring inputs' minimum input delay at -35 ps and the
lane inputs' at -20 ps, because a flow session holds the slow and fast
corners together and so takes another reference register for the port
budgets than sign-off, which loads one corner a session.
The same SDC derates the slice views' setup checks by 15%.
A view's setup arc holds the slice's own data and clock delays without the
5% derates that flat timing applies to them, so at ``rst_n``, where the
slice's reset tree is long, the views read about 54 ps better than flat
timing.

The tree is balanced on placement parasitics, so the routed database gets
three timing stages of its own before the final report.
The first moves the cells of paths under 10 ps of setup slack to a faster
threshold flavour (``flow/scripts/eco.tcl``); the flavours share footprint
and pins, so nothing is routed again.
The hold ECO (``flow/scripts/eco_hold.tcl``) then adds hold buffers and
routes their nets incrementally.
At the top, the same stage first gives each net that reads over 90% of the
320 ps slew limit on the routed database's extraction, and whose farthest
load stands 100 um or more from its driver, a repeater half way
(``flow/tve_top/eco_route.tcl``); the stage legalizes the repeaters with
the hold buffers and routes their nets again.
A faster flavour of the driver, which ``eco.tcl`` tries first, does not
shorten the wire: in the development build of ``05fd7db`` the net from
``pt_valid[3]``'s port buffer ran 228 um on M6 to the ingress's lane 3 and
read 331.6 ps at SS in ``signoff`` after that swap, while this flow's
extraction read it under the limit.
When the incremental detailed route stops on a pin without an access point
(DRT-1231) on a net that the ECO did not touch, the ECO runs again with that
net routed again as well (``flow/eco_hold_retry.sh``).
Last, at the top, the threshold swaps run again on the hold buffers' real
wires, and a swap is kept only where every hold path through the cell
keeps 10 ps at the fast corner (``flow/tve_top/eco_late.tcl``).
The same stage then times the top flat, with the slices' final netlists and
extracted wires, in the func mode at the slow corner
(``flow/tve_top/eco_flat.tcl``, run in ``sta``), and gives the top's cells
on every path across a slice's edge that is under 10 ps their faster
flavour, under the same hold rule, for up to five rounds.
The slice's timing view holds each input pin's setup as one figure taken at
a sharp edge, so the top's own timing reads paths into the slices' pins
better than flat timing does: by a median of 25.6 ps over 322 pins at
release 1.3's first release build, and 61.9 ps where the slew is 150 ps or
more (runs/release13.rst, Flat rounds in the top's late ECO).

In shift mode ``scan_mode`` selects ``scan_clk`` at both root muxes
(``tve_clock_mux``).
Chains 0 to 2 run on the ``clk`` tree and chain 3 on the ``ring_clk`` tree,
so no chain crosses from one tree to the other.
The scan flops (SDFH) have no asynchronous reset.
All functional flops therefore reset synchronously, and only the reset
synchronizers keep an asynchronous reset.
They are left out of the chains and bypassed when ``scan_mode`` is 1.
Clock gates are ICG cells with the test enable tied to ``scan_en``, so the
gated clocks run during shift.

The ``clocks`` check gives the insertion delay and skew at each level, and
``make clock-arrival`` the arrival at the top's registers, its memories and
the slices' registers.
In the first pass the builder put the memories and the slices on one macro
tree, whose mean the memories held at the registers', and its branch
buffers were pushed off the slices into one channel, so the slices'
registers saw the clock 241 ps after the top's own (``runs/first_pass.rst``).
In release 1.1's sign-off build (``make signoff`` at commit ``4f9b760``,
the same report as the release build's at ``9e82a43``)
the slices' registers see it 554.6 to 583.6 ps after the clock port, the
top's registers 540.7 ps on average, 499.2 to 597.5 ps, and the memory
clock pins 513.4 to 560.9 ps (``make clock-arrival``,
``runs/release11_rtl.rst``); in release 1.0's final clean rebuild
(``ee74caf``) the slices' registers saw it 561.2 to 578.1 ps after the
port and the top's registers 553.3 ps on average, 512.0 to 604.6 ps
(``runs/clean_rebuild.rst``).

Scan insertion
--------------

Synthesis maps every flop to ``DFFHQNx1``, whose scan twin ``SDFHx1`` has
the same clock, data and output pins.
After the floorplan, ``flow/scripts/scan_swap.tcl`` replaces each such flop
by its twin under the same name, ties the scan enables and the test enables
of the clock gates to ``scan_en``, and leaves two kinds of flop alone: those
with an asynchronous reset (the reset synchronizers of the top) and the
first stage of every synchronizer, which must feed its second stage and
nothing else.
After the first global placement, ``flow/scripts/scan_stitch.tcl`` sorts
the scan flops by the clock port that reaches them, cuts the ``clk``
flops into three upright strips of equal count and walks each strip
upward in 2.16 um bins, west to east and back in turn.
The ``ring_clk`` flops form chain 3.
The spare flops are made at the start of the same hook (Spare cells), so
they are sorted and stitched with the rest.
``SDFHx1`` has only an inverted output, so every stage inverts.

At the top, chain i runs from port ``scan_in[i]`` into ``u_slice0``,
through the four slices in turn, then through the top's own stages after
``u_slice3``, and out of port ``scan_out[i]``.

.. list-table::
   :header-rows: 1

   * - chain
     - tree
     - stages in a slice
     - stages in the top
     - stages in all
   * - 0
     - ``clk``
     - 1,734
     - 1,510
     - 8,446
   * - 1
     - ``clk``
     - 1,734
     - 1,511
     - 8,447
   * - 2
     - ``clk``
     - 1,735
     - 1,511
     - 8,451
   * - 3
     - ``ring_clk``
     - 49
     - 84
     - 280

The slice keeps four synchronizer first stages out of its chains and the
top keeps eleven, with the four flops of its two reset synchronizers.
``tools/floorplan_check.py`` traces the chains of the placed slice from
each ``scan_in`` to its ``scan_out`` and holds each chain to one clock
tree, and ``tools/scan_shift.sh`` shifts random streams through every chain
of a routed netlist.

Timing
------

Corners and clocks
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - corner
     - supply
     - temperature
     - checks
   * - SS
     - 0.63 V
     - 100 C
     - setup and hold
   * - FF
     - 0.77 V
     - 0 C
     - hold
   * - TT
     - 0.70 V
     - 25 C
     - power and IR, and the only SRAM view

.. list-table::
   :header-rows: 1

   * - clock
     - mode
     - period
     - uncertainty, setup and hold
   * - ``clk``
     - func
     - 941 ps
     - 28 ps, 8 ps
   * - ``ring_clk``
     - func
     - 10 ns
     - 28 ps, 8 ps
   * - ``scan_clk``
     - shift
     - 10 ns
     - 28 ps, 8 ps

Cells and nets are derated by 5%, early and late.
The SRAMs, which have a typical view only, are derated by 10%, which turns
218 ps from clock to read data into 240 ps.

Top ports
~~~~~~~~~

Each budget is the share of its clock's period left outside the block,
counted from the mean clock arrival at the port registers.
Every port is driven by ``BUFx4_ASAP7_75t_R`` and loaded with at least
3 fF, and the minimum external delay is 0.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside
     - ps
   * - ``pt_*``
     - ``clk``
     - 45%
     - 423
   * - ``rec_*``
     - ``clk``
     - 40%
     - 376
   * - ``ring_*``
     - ``ring_clk``
     - 50%
     - 5,000
   * - other ports
     - their clock, func and shift
     - 50%
     -

Slice ports
~~~~~~~~~~~

Each slice port faces one register in the top, and the wire between them
depends on the slice's place along the spine.
The lengths below follow the pin order and floorplan above, with about
20 um from the south pins down into the spine.

.. list-table::
   :header-rows: 1

   * - slice ports
     - register in the top
     - ``u_slice0``
     - ``u_slice1``
     - ``u_slice2``
     - ``u_slice3``
   * - ``pt_*``
     - west port register for ``u_slice0``, else the lane's station below
       the channel to the west
     - 45 um
     - 55 um
     - 55 um
     - 55 um
   * - ``bw_*``
     - input and return registers of the west merge table
     - unused
     - 45 um
     - 45 um
     - 45 um
   * - ``be_*``
     - input and return registers of the east merge table
     - 45 um
     - 45 um
     - 45 um
     - unused
   * - ``rec_*``
     - reorder input register
     - 320 um
     - 235 um
     - 150 um
     - 60 um
   * - ``ring_*``
     - neighboring station across the channel
     - 10 um
     - 10 um
     - 10 um
     - 10 um

The worst wire is ``u_slice0``'s record bus, about 320 um.
On M6 with two repeaters of ``BUFx4`` strength it takes about 210 ps at SS by
the kit's wire RC and the SS Liberty tables, 220 ps with the 5% derate.
With a top register's clock to output (about 100 ps) in front of it for
``rec_ready``, the outside part needs about 325 ps, 35% of the period.
Every other slice port needs less, the merge and lane ports about 150 ps.

One set of budgets serves all four positions, so the slice is hardened
once.
The slice's functional constraints set them port by port, each as the share
of the period left outside the slice:

.. list-table::
   :header-rows: 1

   * - slice ports
     - clock
     - outside
     - ps
   * - ``pt_valid``, ``pt_data``, ``rst_n``
     - ``clk``
     - 25%
     - 235
   * - ``pt_ready``
     - ``clk``
     - 30%
     - 282
   * - ``bw_up_*``, ``be_up_*``
     - ``clk``
     - 20%
     - 188
   * - ``bw_dn_*``, ``be_dn_*``
     - ``clk``
     - 60%
     - 565
   * - ``rec_valid``, ``rec_data``, ``rec_ready``
     - ``clk``
     - 40%
     - 376
   * - ``scan_en``, ``scan_in[2:0]``, ``scan_out[2:0]``
     - ``clk``
     - 50%
     - 470
   * - ``ring_in_*``, ``ring_out_*``, ``scan_in[3]``, ``scan_out[3]``
     - ``ring_clk``
     - 50%
     - 5,000
   * - ``ring_rst_n``
     - ``ring_clk``
     - 25%
     - 2,500

The record ports' 40% covers the worst wire.
The down beats leave the merge table's route register (stage 7 of the round
trip), which has a cycle for their wire alone, so they get 60%.
The slice keeps 376 ps less 28 ps of uncertainty for the path from those
pins to its input register in the south band, which needs about 150 ps.
In shift mode every port gets 50% of the 10 ns period, and ``ring_rst_n``
25%.
The driver and load are those of the top ports, which holds because the top
buffers every slice port next to its pin.
The top's ``slack`` check times these paths through the slice's Liberty
view, so a slice that keeps to its budgets leaves the top the rest of each
period.

Latency
~~~~~~~

Lane k takes k + 1 cycles from the west port register to the slice's input
register, through one station at each slice boundary it crosses.
The bound is 4 cycles.

.. list-table::
   :header-rows: 1

   * - lane
     - stations
     - cycles
   * - 0
     - 0
     - 1
   * - 1
     - 1
     - 2
   * - 2
     - 2
     - 3
   * - 3
     - 3
     - 4

Each hop spans one slice pitch of 95.5 um, about 70 ps of repeated wire at
SS.

The round trip from a slice's up-bus output register through the merge table
back to its input register takes the 8 stages listed in the specification,
Merge table, against a bound of 9.
The wires to and from the merge table are about 45 um and take a small part
of their cycles.
The latency script measures both bounds on the bench.

Merge-table path
~~~~~~~~~~~~~~~~

Stage 3 of the merge table holds the register-file read, the forward mux
and the 16-bit add of the sums in one cycle.

.. list-table::
   :header-rows: 1

   * - term
     - ps
   * - ``clk`` period
     - 941
   * - setup uncertainty
     - -28
   * - available
     - 913
   * - register-file clock to read data, 218 ps and 10%
     - -240
   * - left for the forward mux, add and capture, derated
     - 673
   * - the same before the 5% derate, 673 / 1.05
     - 641

The forward select comes from registered indices and settles before the read
data.
One mux level (about 60 ps at SS), a 16-bit prefix add of about six levels
(about 300 ps), 20 ps of wire and the capture setup (about 40 ps) make about
420 ps.
Against the 641 ps above that leaves about 220 ps of margin, or 230 ps
counted after the derate.
The ``slack`` check at the top gives the figure.

Spare cells
-----------

Each level carries spare cells in its base layers, so that a change can be
made as a metal-only ECO on them, as release 1.2's was.
From release 1.3 on they are made in the placement flow.
``flow/spares/spares.tcl`` runs at the start of the scan stitch's hook
(``POST_GLOBAL_PLACE_SKIP_IO_TCL``), after the first global placement and
ahead of the stitch, so that the stitch takes every spare flop into a chain
of its own clock domain and balances the chains with them.
The set is the one that release 1.2 chose from the kinds that the
synthesized netlists use most, and each level's ``config.mk`` holds it
(``TVE_SPARE_*``), so a change to it builds the level again from
synthesis.

.. list-table::
   :header-rows: 1

   * - cluster
     - cells in each
     - where
   * - grid
     - 4 ``INVx1``, 3 ``NAND2x1``, 2 ``NOR2x1``, one each of ``AOI21x1``,
       ``OAI21x1``, ``XNOR2x2``, ``AND2x2``, ``OR2x2`` (slice) or a second
       ``AND2x2`` (top), ``AO21x1``, ``OA21x2``, ``OA211x2`` and
       ``BUFx2``, 2 ``SDFHx1`` on ``clk``, 4 ``TIELOx1``
     - slice: 3 by 6 points, 28.2 by 28.6 um apart over the core; top: 14
       points, 29 um apart, in one row along the spine at y = 29.2 um,
       from the west edge to the reorder banks
   * - slice station
     - 2 ``INVx1``, 2 ``NAND2x1``, 2 ``NOR2x1``, one each of ``AOI21x1``,
       ``OAI21x1``, ``XNOR2x2``, ``AND2x2``, ``AO21x1`` and ``BUFx2``,
       3 ``SDFHx1`` on ``ring_clk``, 3 on ``clk``, 3 ``TIELOx1``
     - at the median of the station's ``ring_clk`` flops
   * - top stations
     - 2 ``INVx1``, 2 ``NAND2x1``, ``NOR2x1``, ``AOI21x1``, ``OAI21x1``,
       ``XNOR2x2``, ``BUFx2``, 3 ``SDFHx1`` on ``ring_clk``, 2
       ``TIELOx1``
     - at the median of each station's ``ring_clk`` flops

The slice gets 378 spares and 75 tie cells (18 grid clusters of 24 cells
and the station's 21), and the top 304 spares and 60 tie cells (14
clusters of 24 and two of 14).
They are 1.05% of the slice's 35,924 placed cells and 1.06% of the top's
28,606, tap and end cells aside (runs/spares13.rst).
With them the stitch gives the slice 1,846, 1,847, 1,847 and 53 stages
and the top 1,600, 1,600, 1,601 and 106 of its own.
Every cell of a cluster is placed on the free row space nearest the
cluster's point, one site apart from the next spare.
Only macros, tap and end cells and placement blockages count as taken,
because the cells of the first global placement still overlap and will
move.
Logic spares have every input on a tie cell of their cluster (at most ten
inputs a tie) and their outputs open.
They and the tie cells are placed ``FIRM`` and set ``dont_touch``, so that
placement, repair and the clock tree leave them on their places.
Spare flops are ``SDFHx1``, the kind that the scan stage leaves, with the
data input tied and the scan enable on ``scan_en``.
The clock pin goes on the net that most ungated flops of the domain
(``clk`` or ``ring_clk``) share before the tree, which at the top is the
net behind the scan clock mux (``root_clk``, ``root_ring_clk``).
On the port's own net a spare flop would bypass the mux, so it would not
shift on ``scan_clk``, and it would miss the ring tree's delay chain
(485 ps at SS against 900 ps and more for the top's other registers, in a
trial of the top's clock tree).
Their scan input and output are left to the stitch.
They are never set ``dont_touch``, because a ``dont_touch`` flop stops
the clock tree builder, which reaches them from their own domain like any
other register.

``flow/spares/spares_post_place.tcl`` (``POST_GLOBAL_PLACE_TCL``) finishes
the spares after the second global placement.
The spare flops are held ``FIRM`` through that placement and set
``PLACED`` after it, so that legalization and the clock tree treat them as
free cells.
Left free through it, they followed their chain neighbours, one pair 141
um from its grid point.
The first global placement runs without pins, and left the slice's
station in the north-west corner, about 150 um from where it stands after
the pins are placed.
A station's cluster is therefore placed there only for the stitch, and
the hook moves it to the median of the station's ``ring_clk`` flops as the
second global placement left them.

``spares.txt`` in the results lists every spare with its master, cluster,
place and, for a flop, its domain.
``make slice-place`` and ``make top-place`` copy it beside
``placed.odb``, and the final step beside ``final.odb``.
Two checks read it:

.. list-table::
   :header-rows: 1

   * - check
     - command
     - what fails
   * - ``flow/spares/spares_check.tcl``
     - ``make spares-check-LEVEL`` (placed database),
       ``SPARES_STAGE=final`` for the final one; ``make spares-check``
       for both final databases, which ``make signoff`` runs
     - a spare flop that is not linked into a chain of its domain or
       whose clock reaches other ports than the domain's flops, a gate
       or tie cell that is not fixed or has left its place by more than
       2 nm, a spare with an input not tied, a gate or tie cell not
       ``dont_touch``, a
       ``dont_touch`` spare flop, a tie cell with more than ten loads, a
       scan flop in no chain, chains of one domain that differ by more
       than one stage, and on a routed database a spare's net without wire
   * - ``tools/floorplan_check.py``
     - ``make ci-flow`` (placed slice), ``make floorplan-check`` (final
       slice)
     - besides the floorplan: a spare flop on no chain or whose clock
       reaches other ports than its domain's flops, a gate or tie cell
       off its place, not fixed or not ``dont_touch``, and counts other
       than 42 spare flops, 336 gates and 75 tie cells

``make spares-check-cases`` runs both checks on the faults of
``tests/cases/spares_*.tcl``, each a copy of the placed slice with one
spare flop taken off its chain or one ``NAND2x1`` spare moved two rows and
left free.
It passes only if both checks fail on each fault with the expected line.
``make scan-shift-placed SLICE_VIEWS=placed`` runs ``tools/scan_shift.sh``
on netlists written from both placed databases, as CI's flow has no routed
ones.

.. image:: images/tve_slice_spares.png

The 1.2 base of the slice with its spares marked (logic green, flops
yellow, tie cells blue), from release 1.2's release build
(runs/release12.rst, Release build); the station's cluster is the one near the bottom
edge, left of the middle.

.. image:: images/tve_top_spares.png

The 1.2 base of the top, with its 14 spine clusters along y = 29 um and the
two station clusters at the west and east ends.

Reload patch
------------

``flow/patch/slice_patch.tcl`` (``make eco-slice``, ``flow/eco.mk``) makes
release 1.2's change (specification, Reload after ``rst_n``) on the 1.2
base slice.
No tool computes a functional patch, so the script names the nets of the
base that the change reads or rewires, checks each by its driver, and
builds the new logic from the nearest unused spares of a kind that serves.
It moves spare inputs from their ties to the new nets, and leaves every
tie cell in place.
The RTL of the change (``eco/rtl.patch``) gates the lane input's ready, so
the marked beat waits in front of the slice.
The same logic in the netlist gates the lane's valid at its input buffer
and the ready at its output buffer, which keeps the rest of the lane input
as it is.

.. list-table::
   :header-rows: 1

   * - function
     - spares
   * - ``reload_wanted`` and ``reload_request``
     - 2 ``SDFHx1`` of the cluster at (15, 15) on ``clk``, an ``OAI21x1``,
       two ``NOR2x1`` and a ``NAND2x1``
   * - ``u_reload_sync`` into ``ring_clk``
     - 2 ``SDFHx1`` of the station's cluster on ``ring_clk``, an
       ``INVx1``, a ``NOR2x1`` and an ``AOI21x1`` as a NOR
   * - the answer merged into the request toggle
     - an ``INVx1`` and an ``OA21x2`` in front of the toggle's ``XNOR2``
   * - ``reloaded`` and the gate on the lane's valid and ready
     - an ``INVx1``, an ``AOI21x1`` as a NOR, a ``NOR2x1``, a ``NAND2x1``,
       an ``AO21x1`` as an AND and an ``AND2x2``

The patch uses 19 spares (4 flops) and changes 36 nets.
The four flops keep their places in their chains.
The reset input of ``reload_wanted`` and ``reload_request`` comes from the
third buffer of the ``rst_n`` tree: from the first, ``reload_wanted``
missed hold by 4.6 ps at FF.
``spare_x15_y15_sdfhx1_1`` holds ``reload_request`` and
``spare_ring_station_sdfhx1_2`` the synchronizer's first stage, which the
slice's ECO configuration lists as a crossing and its shift constraints
(``flow/constraints/tve_slice_eco.shift.sdc``) exempt from hold.
The top's netlist, placement and wiring stay as in the 1.2 base, because
the slice's pins did not move; the top takes the patched slice's views.
