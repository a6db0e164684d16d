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
       shadow and active copy, ``ORDER_ERROR``
     - ring registers
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles
     - ring registers and stations
     - main-domain copies

While ``rst_n`` is asserted or its release is being synchronized,
``pt_ready`` is low, and ``rec_valid`` falls with the asserted reset.
A lane beat in flight and an output beat not yet taken are lost with the
frame.
While ``ring_rst_n`` is asserted, ``ring_in_ready`` is low.
The first lane beat after the release is taken in the first cycle in which
``pt_ready`` is high.

After ``rst_n`` the reset values of the configuration registers are active,
even though the ring registers still hold what was written before.
A write that was in flight is loaded again, but nothing else is.
Software therefore writes every register again and commits after an
``rst_n``.

Supply
------

The block has one supply and one ground.
Its supply pins are the M9 straps of the top, and M8 and M9 carry supply
only.
The IR figure of the block assumes bumps of 16 um on a 50 um pitch for each
rail over the whole die, each feeding the M9 straps beneath it.
The feed points stand in ``signoff/tve_top.bumps.toml``, which ``make bumps``
writes from the placed top.
Of the 3% static drop allowed on each rail, 2.5% is spent in the top and
0.5% in the slices.
A chip that feeds the block in another way reruns the ``ir`` check with its
own feed points.
The SRAM power in the estimate is 69.5 mW at the typical corner, and the
``power`` check gives the block's figure.

Views
-----

The Makefile builds these views for hand-off.

.. list-table::
   :header-rows: 1

   * - view
     - variants
     - notes
   * - GDS
     - one
     - the top with the four slices and all SRAMs merged
   * - LEF
     - one
     - abstract with signal pins on the die edges and supply pins on M9
   * - Liberty
     - SS 0.63 V 100 C, FF 0.77 V 0 C, TT 0.70 V 25 C
     - one file a corner
   * - netlist
     - one
     - gate-level Verilog of the top and the slice
   * - SPEF
     - one
     - the kit has one set of wire parasitics
   * - SDC
     - func, shift
     - one file a mode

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
A node on a shared plane whose plane neighbors are empty costs up to ten
accesses in a bank, and so up to ten cycles.
