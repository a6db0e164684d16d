Physical plan
=============

Banteng-TVE is hardened at two levels.
The slice ``tve_slice`` is placed and routed once, and its abstract stands
four times in the top ``tve_top`` as ``u_slice0`` to ``u_slice3`` from west
to east.
The top holds the ingress, the three merge tables, the reorder, the egress,
the clock and reset unit and its two ring stations.

The sizes below are planning figures derived from the data flow of the
specification.
The first synthesis replaces the cell-area figures.
Every SRAM figure is an estimate, because the SRAM Liberty files describe
the typical corner only (0.7 V, 25 C, 218 ps from clock to read data).
Where a figure will come from a run, the table or sentence names the check
or script that gives it.

Slice
-----

Area
~~~~

The slice holds the edge table in six single-port banks and the pending
store in two more.
At a starting utilization of 54%, macros included, and a width to height
ratio of 1:2, the slice is 75 x 150 um.

.. list-table::
   :header-rows: 1

   * - item
     - count
     - size
     - area (um2)
   * - standard cells, about 0.13 um2 each
     - 24,000
     -
     - 3,120
   * - edge-table bank ``fakeram7_256x34``
     - 6
     - 8.93 x 42.0 um
     - 2,250
   * - pending-store bank ``fakeram7_128x64``
     - 2
     - 16.72 x 21.6 um
     - 722
   * - cells and macros
     -
     -
     - 6,093
   * - area at 54% utilization
     -
     -
     - 11,283
   * - die
     -
     - 75 x 150 um
     - 11,250

The die gives 54.2% utilization.
The standard cells then fill 38% of the area beside the macros, which
leaves room for taps, buffers and the port registers.
The ``placement`` check of ``signoff`` gives the real cell area and
utilization, and its ``size`` check holds the synthesized cell count to 1.5
times the ``cells`` figure of the slice limits.

Placement
~~~~~~~~~

The six edge banks stand in two columns of three, flush with the west and
east edges.
Their pins lie on M4 along the left edge of the LEF, so the west column is
mirrored (MY) and the east column is placed as drawn (R0), and both face the
logic between them.
Each column uses 126 um of the 150 um height.
The two pending-store banks sit side by side at the north end of the logic
column.
They stand back to back, each with its pins toward the nearer edge column,
so that each 64-bit half of the store has a pin channel of its own.
A band about 20 um high along the south edge holds the port registers and
the pins.

.. list-table::
   :header-rows: 1

   * - object
     - lower left (um)
     - orientation
   * - port band
     - (0, 0), 75 x 20
     -
   * - west edge banks
     - (0, 22), (0, 64), (0, 106)
     - MY
   * - east edge banks
     - (66.07, 22), (66.07, 64), (66.07, 106)
     - R0
   * - pending bank, low half
     - (19.78, 126.4)
     - R0
   * - pending bank, high half
     - (38.5, 126.4)
     - MY
   * - logic column
     - (8.93, 20), 57.14 x 130
     -

The 2 um gaps above the band and between the pending banks are the macro
halos of the kit's grid.
The pending banks leave 10.85 um between each of them and its edge column
for their pins.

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
     - 76
     - south
   * - west down bus
     - ``bw_dn_valid``, ``bw_dn_data``, ``bw_dn_credit``
     - 26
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
     - ``be_dn_valid``, ``be_dn_data``, ``be_dn_credit``
     - 26
     - south
   * - east up bus
     - ``be_up_valid``, ``be_up_data``
     - 76
     - south
   * - ring in
     - ``ring_in_valid``, ``ring_in_data``, ``ring_in_ready``
     - 18
     - west
   * - ring out
     - ``ring_out_valid``, ``ring_out_data``, ``ring_out_ready``
     - 18
     - east

The slice has 385 signal pins, 349 of them on the south edge.
M5 runs vertically at a 0.048 um pitch, so the south edge has 1,562 M5
tracks, and about 1,450 remain beside the M5 supply straps.
At one pin every third track the south pins span 50 um of the 75 um edge.
They are ordered from west to east as in the table, so that each group lies
nearest the register it faces in the top.
The west buses and the lane face registers to the west of the slice, and
the records and the east buses face registers to the east.

The ring feedthrough enters on the west edge and leaves on the east edge on
M4, at the same height about 10 um above the south edge.
Neighboring slices are therefore joined by straight wires across the
channel between them.

Top
---

Floorplan
~~~~~~~~~

The slices stand in a row with ``u_slice0`` at the west, separated by
channels of 10 um.
A spine about 40 um high runs below them and holds the west port registers,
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
     - 6 + 85 s to 81 + 85 s
     - 45 to 195
     - slice
   * - channel between slices s and s + 1
     - 81 + 85 s to 91 + 85 s
     - 45 to 195
     - ring feedthrough, supply
   * - spine
     - 6 to 356
     - 5 to 45
     - west port registers, stations, merge tables, clock and reset unit
   * - reorder channel
     - 336 to 356
     - 45 to 195
     - reorder logic
   * - reorder banks
     - 356 to 372.72
     - 27 to 111 and 111 to 195
     - two ``fakeram_256x128``, R0
   * - south-east corner
     - 356 to 379
     - 5 to 27
     - egress, east ring station

The row is 4 x 75 + 3 x 10 + 20 + 16.72 = 366.7 um wide, and 372.7 um with
channels of 12 um, the widest allowed.
The die of about 385 x 200 um leaves at least 6 um at each side.
The bank column is 168 um high, 18 um more than a slice, so it reaches into
the spine's height and the spine ends at the east side of the reorder
channel.
The egress and its output skid register take the corner below the banks,
next to the record pins.

The top's own 14,000 planned cells take about 1,820 um2 of the roughly
16,000 um2 of spine and reorder channel, so the top is set by the slices and
the register files, not by its logic.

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

The top repeats that grid for its own cells and adds M8 and M9 straps.
The M8 straps join the slices' M6 pins and the top's own grid.
Each reorder bank has an M9 strap over it, because the banks have the
highest power density on the die.
The chip feeds the top through bumps, 16 um pads on a 50 um pitch for each
rail, about 32 a rail over the die.
For the ``ir`` check each pad is modelled as feed points on every M9 strap
under it.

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

A slice's SRAMs draw 13 mW over 0.01125 mm2, about 1.2 W/mm2 on their own.
The two reorder banks draw 10 mW over 2,809 um2, about 3.6 W/mm2, which is
why each has its own M9 strap.
The planning density is 1.6 to 2 W/mm2, that is 18 to 22.5 mW a slice and
123 to 154 mW over the 0.077 mm2 die if it held everywhere.
At 0.7 V the upper figure is 220 mA a rail, or about 7 mA a pad.
The ``power`` check gives the figure on the workload at 941 ps.

Clocks and resets
-----------------

``clk`` (941 ps) enters at the south edge near the centre.
It drives one tree at the top and one inside each slice.
The top tree balances the slices' ``clk`` pins against the spine registers,
counting at each slice pin the insertion delay that the slice's timing view
gives, so that the registers on both sides of every slice port see the same
mean clock arrival.
``ring_clk`` (10 ns) drives only the ring stations, the two in the top and
one in each slice.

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

The ``clocks`` check gives the insertion delay and skew at each level.
In the first pass the tree builder did not apply that insertion delay: it
delivered the clock to the slice pins at about the arrival of the top's
own registers, so the slices' registers saw it 241 ps later (top route-1,
``runs/first_pass.rst``), and flat timing missed by 110 ps.
The SRAMs' clock pins and the slices then share the builder's macro tree,
which the next pass separates.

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
``SDFHx1`` has only an inverted output, so every stage inverts.

At the top, chain i runs from port ``scan_in[i]`` through the top's own
stages into ``u_slice0``, through the four slices in turn, and out of port
``scan_out[i]``.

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

One budget serves all four positions, so the slice is hardened once.
Every ``clk`` port of the slice gets 60% of the period (565 ps) outside,
which covers the worst wire with 240 ps to spare.
The slice keeps 376 ps less 28 ps of uncertainty for the path between the
pin and its port register in the south band, which needs about 150 ps.
Ring ports get 50% of ``ring_clk`` and scan ports 50% of ``scan_clk``.
The driver and load are those of the top ports, which holds because the top
buffers every slice port next to its pin.
The top's ``slack`` check times these paths through the slice's Liberty
view, so a slice that keeps to its 40% leaves the top its 60%.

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

Each hop spans one slice pitch of 85 um, about 60 ps of repeated wire at SS.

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
