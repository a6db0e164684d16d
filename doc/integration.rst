Integration notes
=================

Banteng-TVE takes points on four 64-bit lanes at its west edge and sends one
Morton-ordered stream of 128-bit record beats from its east edge, at
941 ps.
It is configured over a ring clocked by ``ring_clk`` that enters on the west
edge and leaves on the east edge.
Clocks, resets and scan enter at the south edge.
The port list and every format are in the interface document, and the
floorplan, grid and budgets are in the physical plan.

Clocks
------

.. list-table::
   :header-rows: 1

   * - port
     - period
     - use
   * - ``clk``
     - 941 ps
     - data path, top and slices
   * - ``ring_clk``
     - 10 ns, asynchronous to ``clk``
     - ring stations only
   * - ``scan_clk``
     - 10 ns
     - shift clock, selected at both roots when ``scan_mode`` is 1

Both functional clocks must run whenever the block is in use and during
every reset, because all functional flops reset synchronously.
``scan_mode`` is static and 0 in functional use.

Resets
------

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain, then reaches the slices through four
pipeline stages.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
     - keeps
   * - ``rst_n``
     - 8 ``clk`` cycles
     - data path, merge tables, reorder, cycle counters, every main-domain
       shadow and active copy, ``ORDER_ERROR``, ``FRAMES``
     - ring registers
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles
     - ring registers and stations
     - main-domain copies, ``FRAMES`` and ``ORDER_ERROR``

While ``rst_n`` is asserted or its release is being synchronized,
``pt_ready`` is low, and ``rec_valid`` falls with the asserted reset.
A lane beat in flight and an output beat not yet taken are lost with the
frame.
While ``ring_rst_n`` is asserted, ``ring_in_ready`` is low.
The first lane beat after the release is taken in the first cycle in which
``pt_ready`` is high.

In release 1.1, after ``rst_n`` the reset values of the configuration
registers are active, even though the ring registers still hold what was
written before.
A write that was in flight is loaded again, but nothing else is.
Software therefore writes every register again and commits after an
``rst_n``.

From release 1.2 each slice station reloads its shadow copy from its ring
registers after ``rst_n`` (specification, Reload after ``rst_n``).
The reset values stay active until the next commit, and that commit
switches to the values written before the reset.
Software commits after ``rst_n`` and need not write again.
It may commit at once, unless it wrote ``COMMIT`` shortly before the reset:
the west station may then load that commit after the release, and a second
commit must wait until every lane has started the marked frame (interface,
Requests that meet).
Reading the east station back after the release shows that the ring has
passed every earlier packet.
``ring_rst_n`` still clears the ring registers, so after it software writes
every register again, as in release 1.1.
Both resets may be released in either order.
No commit follows them, and the reset values stay active until software
commits.
Software must not assert ``ring_rst_n`` alone between a ``COMMIT`` sent
after ``rst_n`` and the start of the marked frame on every lane, unless
``rst_n`` follows it: slices whose reload had loaded would run that frame
with the written values and the others with the reset values
(specification, Reload after ``rst_n``).

Supply
------

The block has one supply (``VDD``) and one ground (``VSS``), with no power
domains.
Its supply pins are the M9 straps of the top, and M8 and M9 carry supply
only.

The static drop allowed on each rail is 3% of the supply, and it is shared
between the levels because their drops add.

.. list-table::
   :header-rows: 1

   * - level
     - path
     - share
     - at 0.7 V
   * - ``tve_top``
     - bumps to the slices' M6 supply pins and to the top's own cells
     - 2.5%
     - 17.5 mV
   * - ``tve_slice``
     - its M6 supply pins to its cells
     - 0.5%
     - 3.5 mV

The top's share rests on an assumed bump array: pads of 16 um on a 50 um
pitch for each rail over the whole die, the ``VSS`` array offset from the
``VDD`` array by half a pitch in both directions.
Each pad feeds every M9 strap of its rail that lies under it, at three
points along the strap.
``flow/tve_top/bumps.py`` (``make bumps``) writes those feed points from the
placed top into ``signoff/tve_top.bumps.toml``, which the top's ``ir`` check
reads, so the file is written again whenever the top's grid changes.
The slice's share assumes a feed at every M6 supply pin, which the top's M7
straps provide.
A chip that feeds the block in another way, or with fewer bumps, reruns the
top's ``ir`` check with its own feed points in place of that file.

In the first pass both levels missed their shares: slice route-2 dropped
3.09% on ``VDD`` and 1.68% on ``VSS``, and top route-1 2.83% and 3.65%
(``runs/first_pass.rst``).
For the figures of later runs see ``runs/``.

SRAM power
~~~~~~~~~~

The four memory types are the platform's fake SRAMs, whose Liberty files
have a single typical view (0.7 V, 25 C).
The ``power`` check adds the requirement's estimate to each instance, on top
of what those views give, so every SRAM power figure is an estimate, and so
are the block's power and the IR drop built on it.

.. list-table::
   :header-rows: 1

   * - macro
     - use
     - instances
     - estimate, mW each
   * - ``fakeram7_256x34``
     - slice edge-table banks
     - 24
     - 1.5
   * - ``fakeram7_128x64``
     - slice pending store
     - 8
     - 2.0
   * - ``fakeregfile_128x64``
     - merge tables, two ports
     - 3
     - 2.5
   * - ``fakeram_256x128``
     - reorder banks
     - 2
     - 5.0

The estimates add up to 69.5 mW.
The ``power`` check gives the block's figure on the sustained workload at
941 ps (see ``runs/``).

Hand-off files
--------------

``make handoff`` collects the views of both levels under
``build/handoff/`` and writes ``SHA256SUMS`` there.
At release 1.2 (``af50a17``), ``make handoff`` took the patched databases
and the slice's shift constraints came with the patch's own file,
``tve_slice_eco.shift.sdc``, which a tool reading the slice in shift mode
takes after ``tve_slice.shift.sdc``.
Since the patches are folded into the tree, ``make handoff`` takes the
levels built from the tree.
From release 1.3 the slice's ``pt_ready`` is a flop output, so the slice's
views have no arc from an input port to ``pt_ready`` and its shift
constraints have no exception between ports.
The list below is that of ``make handoff`` on release 1.3's third release
build (``make signoff`` at ``0c9678b``, runs/release13.rst, Third release
build), run after ``make signoff`` had ended.
Release 1.2's hand-off came from its release build at ``af50a17``
(runs/release12.rst, Release build), with the patch's own shift
constraints of the slice, ``tve_slice_eco.shift.sdc``.
Release 1.1's hand-off came from its sign-off build at ``4f9b760``
(runs/release11_rtl.rst, Sign-off build).
Release 1.0's hand-off came from its final clean rebuild at ``ee74caf``
(runs/clean_rebuild.rst).
One set of extraction rules serves every corner in this kit, so each level
has one SPEF for all three corners.

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - content
   * - ``tve_top/tve_top.gds``
     - 112,387,508
     - layout of the top with the four slices merged, in which the fake
       SRAMs are empty cells
   * - ``tve_top/tve_top.lef``
     - 6,552,071
     - abstract of the routed top
   * - ``tve_top/tve_top_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - 257,604, 257,275, 257,098
     - timing views at SS 0.63 V 100 C, TT 0.70 V 25 C and FF 0.77 V 0 C,
       each written in a session of its own
   * - ``tve_top/tve_top.v``, ``tve_top/tve_top.spef``
     - 3,789,675, 51,397,563
     - netlist and parasitics of the top
   * - ``tve_top/tve_top.func.sdc``, ``tve_top.shift.sdc``
     - 4,479, 2,335
     - constraints by mode
   * - ``tve_slice/tve_slice.gds``, ``tve_slice.v``, ``tve_slice.spef``
     - 56,741,904, 4,675,911, 65,630,521
     - layout, netlist and parasitics of the slice
   * - ``tve_slice/tve_slice.lef``
     - 59,295
     - the slice's abstract, pins at the fixed points of the bus plan
   * - ``tve_slice/tve_slice_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - 311,804, 311,289, 310,873
     - the slice's timing views, as the top's sign-off used them
   * - ``tve_slice/tve_slice.func.sdc``, ``tve_slice.shift.sdc``
     - 5,919, 3,970
     - the slice's constraints by mode
   * - ``SHA256SUMS``
     - 1,640
     - digest of every file above

In this run's top netlist ``u_slice3/scan_out`` drives nets of its own
(``lower_scan_out_*``), and each port ``scan_out[i]`` a buffer's output, so
the netlist read as text keeps them apart, as the database does.

The SRAM timing in every Liberty view derives from typical-only models with
a 10% derate, so all SRAM figures are estimates.

Port timing
-----------

Each budget is the share of its clock's period that the chip may use outside
the block, counted from the mean clock arrival at the block's port
registers.
The block is timed with every input driven by ``BUFx4_ASAP7_75t_R``, every
output loaded with 3 fF and a minimum external delay of 0.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - clock
     - outside the block
   * - ``pt_valid``, ``pt_data``, ``pt_ready``
     - west
     - ``clk``
     - 45%, 423 ps
   * - ``rec_valid``, ``rec_data``, ``rec_ready``
     - east
     - ``clk``
     - 40%, 376 ps
   * - ``ring_in_*``, ``ring_out_*``
     - west, east
     - ``ring_clk``
     - 50%, 5 ns
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - ``scan_clk``
     - 50%, 5 ns

``rst_n`` and ``ring_rst_n`` are asynchronous inputs.
Every transfer is a valid/ready handshake, and no ready depends
combinationally on its valid.
The lanes depend on each other, because records leave in key order across
the strips: a lane's ``pt_ready`` can stay low until the other lanes have
delivered beats of the same frame.
The host must offer each lane's beats without waiting for another lane to
take its beats.

Configuration
-------------

Configuration travels in 16-bit ring packets (hop count, register address,
write bit, data).
A station takes a packet whose hop count is 0 and passes any other with the
count less one.
The top's west station is hop 0, the slices are hops 1 to 4 and the top's
east station is hop 5.
A read returns as a response with hop count 7 on ``ring_out_data``, and the
receiver takes it with ``ring_out_ready``.
A station holds its ready low until the main domain has loaded its write,
and the ready runs back through the stations to ``ring_in_ready``, so no
write is lost and the next packet waits.

.. list-table::
   :header-rows: 1

   * - step
     - packet
     - example
   * - 1
     - write ``FRAME_LOG2``, ``EDGE_LOG2``, ``THRESHOLD`` and ``VERTEX_BITS``
       in each slice, hops 1 to 4, addresses 0 to 3
     - ``0x6104`` writes 4 to ``FRAME_LOG2`` of ``u_slice2``
   * - 2
     - write ``COMMIT``, hop 0, address 0
     - ``0x0100``
   * - 3
     - send frames on the lanes
     -

The four slices are given the same values.
A write only changes a shadow copy.
The commit makes the ingress mark, on all four lanes, the first beat of the
first frame that no lane has started, and every slice and merge table
switches there, so each frame is processed under one configuration.
Writes during traffic are therefore safe.
``STATUS`` (address 8 of each slice) and ``FRAMES`` (address 8 of the east
station, frames sent modulo 256) are read the same way, for example
``0xB000`` reads ``FRAMES``.

Order errors
------------

Each lane carries one x-strip, lane k strip k, with its nodes in increasing
key order and the points of a node in consecutive beats.
A beat that breaks this order is dropped and sets the sticky
``ORDER_ERROR`` bit of its slice's ``STATUS`` register, which ``rst_n``
clears.
A dropped beat has no other effect, and the block goes on with the frame.
The order check is described in the specification, Order check.

Scan
----

The block has four scan chains, ``scan_in[3:0]`` to ``scan_out[3:0]``.
In test, ``scan_mode`` is held at 1, which selects ``scan_clk`` at the roots
of both clock trees and hands the resets straight from the pins to the
design.
``scan_en`` selects shift and opens every clock gate.
Chains 0 to 2 run on the ``clk`` tree and chain 3 on the ``ring_clk`` tree.
The reset synchronizers are not on any chain.
The chain lengths come from the stitched netlist.

Slices in the top
-----------------

The top holds four copies of the routed slice (``u_slice0`` to
``u_slice3``), built once and read through its views, which ``make
slice-views`` writes from the routed slice.

- Abstract.
  The LEF closes M1 to M5 over the whole slice and shows the M6 supply
  straps as pins, so the top routes over a slice on M6 between those pins
  and on M7.
- Pins.
  The slice's pins stand at fixed points that follow from its die and port
  list alone, so a slice rerun with the same outline and ports keeps every
  pin.
  The top must still merge the GDS of the slice run whose views it was
  built against, because its ``macros`` and ``lvs`` checks compare the two.
- Clock insertion delay.
  The slice's Liberty views give the delay of its own ``clk`` and
  ``ring_clk`` trees as clock tree path arcs.
  The top's tree must reach each slice's clock pins earlier by that delay,
  so that the registers on both sides of a slice port see the same mean
  clock arrival.
  In the slice of the final clean rebuild the late clock tree path at ``clk`` is
  252.9 ps at SS.
  The top feeds each slice pin through a trunk of its own and evens out
  the arrival at its leaves and slice pins with that delay counted
  (``flow/scripts/clock_balance.tcl``); in the final clean rebuild's top
  the slices' registers see the clock 561.2 to 578.1 ps after the port and
  the top's own 553.3 ps on average (``runs/clean_rebuild.rst``).
  A chip that places the slice elsewhere must do the same.
- Port budgets.
  The slice's ports have the budgets of the physical plan's table (Slice
  ports), each with a ``BUFx4_ASAP7_75t_R`` driver and a 3 fF load.
  One set of budgets serves all four positions.
  The top's ``slack`` check times the slice through its Liberty view, and
  ``tools/flat_timing.sh`` times both levels' netlists and parasitics
  together.
- Ring feedthrough.
  The ring enters each slice on its west edge and leaves on its east edge
  on M4, at the same heights (5.4 to 15.2 um above the south edge), through
  the slice's own ring station.
  Neighboring slices are joined by straight wires across the channel
  between them, and the stations are addressed by hop count, so the four
  copies need no strap.

Known limits
------------

The block sustains 4 points a cycle with no rule of the inclusion window
firing when every edge's sharers lie within 63 keys and every boundary is
exchanged.
For a full frame that holds up to N = 4, that is 8 to 128 points across
for node edges of 2 to 32.
A sparse frame can be larger where no occupied node straddles a gap of more
than 63 keys, and the reference model reports for any input whether the
rule fired.
Larger frames give exactly the model's output, with the window's vertices,
at a lower rate.

A slice retires at most one node every eight cycles, set by the eight
accesses that a node makes in each edge-table bank.
A strip whose nodes average fewer than eight points therefore runs below one
point a cycle.
A node on an exchanged plane whose plane neighbors are empty takes longer,
because each of its two or three plane beats costs two bank cycles and the
later nodes wait in the reuse window while those beats make their round trip
through the merge table (specification, Edge table).

What the chip provides
----------------------

- The SRAMs.
  The four memory types are the platform's fake SRAMs, which have no
  layout, a typical-only timing view and estimated power.
  The chip replaces them by real memories of the same size and ports, with
  their layout, simulation models and views at every corner, and the block
  is then signed off again.
- Clocks.
  ``clk`` at 941 ps, ``ring_clk`` at 10 ns and ``scan_clk`` at 10 ns, with
  ``clk`` and ``ring_clk`` running through every reset.
  The chip's tree reaches the block's clock pins earlier by the insertion
  delay that the block's Liberty views give.
- Port timing.
  Drivers, loads and external delays within the budgets of Port timing.
- Supply.
  Bumps at least as dense as the array assumed in Supply, or a rerun of the
  top's ``ir`` check with the chip's own feed points.
- Resets and configuration.
  Each reset held for its minimum length, and the configuration written and
  committed over the ring after every ``rst_n``.
- Test.
  ``scan_mode`` tied to 0 in functional use, and the chip's own test
  patterns through the four chains.

Not checked
-----------

Release 1.0's levels sign off (``SIGNOFF PASS``, also with ``--release``,
on its final clean rebuild: ``make signoff`` at commit ``ee74caf`` from an
empty build folder).
So do release 1.1's, on its sign-off build (``make signoff`` at
``4f9b760`` from an empty build folder; README).
So do release 1.2's, on its release build (``make signoff`` at
``af50a17`` from an empty build folder, and ``signoff run --release``;
README and runs/release12.rst, Release build).
So do release 1.3's, on its third release build (``make signoff`` at
``0c9678b`` from an empty build folder, and ``signoff run --release`` at
``5be9221``; README and runs/release13.rst, Third release build).
``signoff/pending`` lists the surface rate, with its figures; ``runs/``
holds the runs behind it.
The hand-off above comes from release 1.3's third release build; ``make
handoff`` ran end to end on it after ``make signoff`` had ended
(runs/release13.rst, Third release build).
The views were not read back into a chip-level run: no integrator's flow
was run on them.

``signoff`` does not judge current density, a block's Liberty view against
its layout, power domains or UPF, and the project has no check of its own
for them.
Every SRAM timing, power and IR figure rests on the fake memories' views and
is an estimate.
