Banteng-TVE specification
=========================

Banteng-TVE estimates trisoup vertices for a point cloud geometry encoder.
Points arrive on four 64-bit lanes, one for each x-strip of the frame.
Four identical slices (``tve_slice``, instances ``u_slice0`` to ``u_slice3``
from west to east) accumulate, for every occupied node, the along-edge
position of the points that lie near each of the node's twelve edges, place
one quantized vertex per edge and compute the node's centroid residual.
The top (``tve_top``) merges the edges on the three strip boundaries,
returns their vertices to both neighbors and merges the four record
streams into one Morton-ordered stream of 128-bit beats for the entropy
coder.
The design is built in ASAP7 and runs at 1.0625 GHz (941 ps).

This document is the specification.
Port and register formats are in :doc:`interface`, the review record is in
:doc:`design_review`, and the bus plan with its slack figures is in
:doc:`bus_plan`.
The Python reference model in ``model/tve_model.py`` implements every rule
below bit for bit and is the golden reference of the testbench.

Geometry
--------

A frame is a cube of N x N x N nodes, N = 2^n with n from 2 to 6 (register
``FRAME_LOG2``).
A node is a cube of E x E x E point positions, E = 2^e with e from 1 to 5
(register ``EDGE_LOG2``).
A point has the node position (x, y, z), each 0 to N-1, and the offset
(ox, oy, oz) inside the node, each 0 to E-1.

The Morton key of a node interleaves its coordinates with x as the least
significant bit of every triple:

.. code-block:: text

   key(x, y, z) = sum over bit b of  x[b] << 3b  |  y[b] << 3b+1  |  z[b] << 3b+2

The key is monotonic in each coordinate.
Nodes are numbered in key order and every comparison of positions in this
document is a comparison of keys.

The frame is split into four x-strips of width W = N/4.
Slice s holds the nodes with x from sW to sW+W-1, so the strip index is the
top two bits of x.
A slice learns s from the x of its first node and needs no strap.
Within a strip, nodes arrive in increasing key order.
The output, like the input, is in key order, and because x is the least
significant bit of every triple the output alternates between strips in
blocks of (N/4)^3 keys, the finest that a Morton order allows.

Edges and sharers
-----------------

An edge is named by its axis a (x, y or z) and its lower vertex
(vx, vy, vz), with the coordinate along a from 0 to N-1 and the two cross
coordinates from 0 to N.
For the cross axes (b, c) of a, taken in the order (y, z) for x, (x, z) for y
and (x, y) for z, the sharers of the edge are the nodes at
(vb - db, vc - dc) for db, dc in {0, 1}, along-axis coordinate unchanged.
Sharers outside the frame do not exist.

Node (x, y, z) has the twelve edges numbered 4a + k, with corner k = cb + 2cc
and cb, cc in {0, 1}:

.. list-table::
   :header-rows: 1

   * - axis a
     - edge numbers
     - lower vertex of edge k
   * - x (0)
     - 0 to 3
     - (x, y + cb, z + cc)
   * - y (1)
     - 4 to 7
     - (x + cb, y, z + cc)
   * - z (2)
     - 8 to 11
     - (x + cb, y + cc, z)

An edge is *local* to a slice when all its sharers lie in the slice's strip.
The y- and z-edges with vx = sW (west plane) or vx = sW + W (east plane) of
slices that have a neighbor on that side are *plane edges*.
Edges on the outer faces of the frame (vx = 0 in slice 0, vx = N in slice 3)
are local.

Points near an edge
-------------------

For a point with offset o in node n and an edge of n with corner (cb, cc),
the cross distances are

.. code-block:: text

   db = ob        if cb = 0,   E - 1 - ob   if cb = 1
   dc = oc        if cc = 0,   E - 1 - oc   if cc = 1

The point is near the edge when max(db, dc) <= T, where T is register
``THRESHOLD`` (0 to 3).
Its along-edge position is o_a.
For each of its twelve edges, a node accumulates the count and the sum of
the along-edge positions of its near points.
The count of one node and edge saturates at 511: a point that would take it
past 511 adds to neither the count nor the sum, so the node's sum is at
most 511 x 31 = 15,841 (14 bits).
The node also accumulates its point count and, per axis, the sum of the
offsets; the point count saturates at 65,535 in the same way (a point past
it adds to none of the four), so each offset sum fits 21 bits.

Inclusion window
----------------

An edge collects the contributions of its *included* sharers.
The sharers of an edge in one strip are included when their key is at most
63 above the smallest key among that strip's sharers of the edge.
Sharers are positions, occupied or not, and keys are full Morton keys; only
occupied sharers contribute.
A plane edge, whose sharers lie in two strips, is *exchanged* when the
smallest keys of the two strips' sharers differ by at most 63.
Otherwise each strip closes its own part as a separate local edge, which
gives that edge two vertices.
Because the two strips' smallest sharers face each other across the plane,
the difference is a constant G of the boundary and the frame size:

.. list-table::
   :header-rows: 1

   * - N
     - G west boundary
     - G middle boundary
     - G east boundary
     - exchanged boundaries
   * - 4
     - 1
     - 7
     - 1
     - all three
   * - 8
     - 7
     - 55
     - 7
     - all three
   * - 16
     - 55
     - 439
     - 55
     - west and east
   * - 32
     - 439
     - 3,511
     - 439
     - none
   * - 64
     - 3,511
     - 28,087
     - 3,511
     - none

The window is defined on positions alone, so both slices and the merge table
apply it in the same way and the output never depends on lane timing or
``rec_ready``.
It bounds every wait in the design: a node waits for no position more than
63 keys above its own, which sizes the pending store, the edge-table index
and the reorder FIFOs below.

The final position f of an edge in a strip is the largest key of its
included sharers in that strip.
The edge is final in that strip once the slice has passed f.
A sharer that is not included neither contributes to the edge nor reads
its vertex, and its segment record shows the edge without a vertex.

Progress
--------

A slice has passed key k when every node of its strip with key up to k has
been taken in.
Its progress p rises to key(K) - 1 at the first beat of node K, to key(K) at
its last beat and to the end of the frame at the frame-end beat.

Vertices
--------

An edge with count c > 0 and sum s (totals over its included sharers, and
over both strips for an exchanged edge) has the vertex

.. code-block:: text

   v = floor( ((2s + c) << Q) / (c << (e + 1)) )

where Q is register ``VERTEX_BITS`` (1 to 3).
The vertex lies in 0 to 2^Q - 1 and marks the centre of step v of 2^Q along
the edge.
An edge with count 0 has no vertex.
Totals fit 11 bits for the count (4 x 511) and 16 bits for the sum.

Centroid residual
-----------------

The residual of a node compares the mean of its points with the centroid of
its vertices, in units of 1/2^(Q+1) of the node edge.
With np points and offset sums S_a:

.. code-block:: text

   m_a = floor( ((2 S_a + np) << Q) / (np << e) )          0 to 2^(Q+1) - 1

A vertex v on an edge of axis a with corner (cb, cc) has coordinate 2v + 1
along a, and cb << (Q+1) and cc << (Q+1) on the cross axes b and c.
With nv vertices present and V_a the sum of their coordinates on axis a:

.. code-block:: text

   c_a = floor( V_a / nv )
   r_a = m_a - c_a                                          -16 to 15

A node with no vertex has residual 0 on every axis and ``has_vertices`` 0.

Records
-------

Every occupied node gives two records, a node record (position, residual,
point count) and a segment record (the twelve edges, each with a present
bit and its vertex).
Records leave in key order, across all four strips, as one 128-bit beat a
node.
After the last node of a frame a frame-end beat follows.
The formats are in :doc:`interface`.

Slice pipeline
--------------

.. list-table::
   :header-rows: 1

   * - unit
     - job
     - stages
   * - ``tve_lane_in``
     - skid register, beat decode, order check
     - 1
   * - ``tve_edge_test``
     - cross distances, near flags and along-edge positions of the twelve
       edges
     - 2
   * - ``tve_node_acc``
     - twelve (count, sum) pairs and the point sums, double-buffered; node
       handed on at its last point
     - 1
   * - ``tve_edge_table``
     - updates, plane beats, returned vertices and retire reads on the six
       banks
     - read, add, write
   * - ``tve_vertex_unit`` x U
     - the vertex division, one edge a cycle each
     - 2
   * - ``tve_pending_nodes``
     - node records in order, head register, retire condition
     - 1
   * - ``tve_centroid``
     - point mean and vertex centroid, residual
     - 6 cycles a node, iterative
   * - ``tve_rec_out``
     - node and segment records, position markers
     - 1
   * - ``tve_ring_station``
     - configuration registers, ring-to-main handshake
     - 1 a hop

Order check
~~~~~~~~~~~

A beat with ``point_valid`` 1 breaks the order when it has ``first`` 1 and a
key not above the previous node's key of the frame, or a strip other than
that of the frame's first node, or when it has ``first`` 0 and its position
differs from the open node's (or no node is open).
Such a beat is dropped and sets the sticky flag ``ORDER_ERROR`` of the
slice's ``STATUS`` register.
A frame-end beat closes an open node as its last beat would, even when its
own point is dropped.
An accepted ``first`` beat while a node is open closes that node.
A dropped beat has no other effect, and its ``last`` bit closes nothing.
Lane k carries strip k, because the slices sit in strip order.
The reference model applies the same rules.

Edge table
~~~~~~~~~~

The six banks are 256 x 34 single-port SRAMs, one for each axis and parity
class.
An edge of axis a lies in bank 2a + ((vb + vc) mod 2), so each node touches
every bank exactly twice.

The index of an edge is taken from its first sharer in the slice's strip,
the sharer with the smallest key after clipping each cross coordinate to
the frame and the x coordinate to the strip:

.. code-block:: text

   m      = (max(vb - 1, low_b), max(vc - 1, low_c)), along-axis unchanged
   w      = 1 if vb != m_b else 0
   index  = { local_key(m)[6:0], w }

where low is 0, or sW for the x coordinate, and local_key is the key with
the two strip bits of x removed.
Two edges of one bank with one first sharer differ in w.
Two edges with one index have first sharers at least 128 local positions
apart, while an entry is needed for at most 126 positions (63 for the
window and 63 for the last retire), so no two live edges share an entry.

An entry holds:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 33
     - valid
   * - 32
     - placed: the entry holds a vertex
   * - 31
     - vertex present (placed entries)
   * - 30:28
     - vertex (placed entries)
   * - 26:16
     - count
   * - 15:0
     - sum

Accesses follow one order in every bank: the updates of a node, then every
send read, returned vertex and retire that its progress allows, then the
next node.
A bank issues both update writes of a node before its next read, so no
update read meets a write in flight and the bank needs no forward path.
The only write that can still be in flight at a read is a placing write,
and a second reader of that entry computes the identical vertex.

- Update.
  Each occupied node reads the entries of its twelve edges, except those for
  which it is not included, two reads in each bank.
  A valid entry that is not placed accumulates the node's count and sum;
  an invalid or placed entry is started from the node's values.
  The write follows two cycles after the read.
- Send read.
  A plane edge's entry is read when its beat is sent (below).
- Returned vertex.
  The vertex of an exchanged edge is written into its entry as a placed
  entry when the merge table returns it.
- Retire.
  The retiring node reads each of its included edges.
  An unplaced entry of a local edge gives the vertex from its count and sum
  through a vertex unit, and is written back placed, so the first sharer to
  retire places the vertex and the others read it.
  A placed entry gives its vertex and is left as it is.

A placed entry is free for reuse, because every sharer that reads it retires
before a new edge can take its index.
The slice makes sure of it in hardware: the updates of node K, and the send
reads of a plane cell, wait while any obligation lies more than 64 local
positions behind them.
The obligations are the oldest node whose placing writes are not done and,
for each exchanged side, the last cell whose vertices have returned.
Such a wait is rare (a head waiting for a returned vertex) and changes no
result.

Local positions run on across frames: each frame's positions start where
the previous frame's strip ended, 2^(3n-2) higher, and the index adds that
base modulo 128.
Short frames (N = 4) therefore reuse entries without draining the pipeline
at every frame boundary.
The frame-end event of a frame waits until the frame before it is done,
every node retired and both sides' beats sent and returned, so at most two
frames are in flight and one frame parity bit names them.
The first event of a new frame also waits until the record output has sent
the frame-end marker of the frame before the current one, so the parity in
the records never names two frames however long ``rec_ready`` is held.
After ``rst_n`` the slice clears all six banks over 256 cycles before it
takes its first event; beats taken meanwhile wait in the front end.

Accesses per bank and node are therefore two reads and two writes for the
updates, two retire reads and at most two placing writes, eight in all.
The slice retires a node every max(8, 12/U) cycles, the second term being the
vertex units.
A node on a shared plane adds, for each plane edge in the bank, one send
read and one returned-vertex write shared with the edge's other sharer on
its side, so such a node takes up to ten accesses in a bank when its
neighbors on the plane are empty.

Pending store
~~~~~~~~~~~~~

The two 128 x 64 banks act as one 128-entry by 128-bit store of node records
(position, point count, offset sums, frame bit).
A node is written once at its last point and read once into the head
register.
The head retires when the slice has passed its retire key R, the largest
final position over its included local edges, and when the merge table has
returned every beat that carries one of its exchanged edges.
R is at most 63 above the node's key, so at most 64 nodes wait for their
own strip and the other 64 entries absorb the wait for a neighbor.

Plane beats
~~~~~~~~~~~

For each exchanged boundary, a slice sends one beat per plane position in
the two-dimensional key order of the plane cells (y at the even bits, z at
the odd bits).
Cell (y, z) of the plane has up to two beats, each with a y-edge slot and a
z-edge slot:

.. list-table::
   :header-rows: 1

   * - beat
     - y-edge slot
     - z-edge slot
   * - 0
     - y-edge (y, z), when sharer (y, z) is its last included sharer
     - z-edge (y, z), when sharer (y, z) is its last included sharer
   * - 1
     - y-edge (y, z+1), when its second sharer is not included or z = N-1
     - z-edge (y+1, z), when its second sharer is not included or y = N-1

Here a plane y-edge (y, z) is the y-edge with lower vertex (vx, y, z) on the
plane, and its sharers on one side are the cells (y, z-1) and (y, z).
Every edge sits in exactly one slot, both sides derive the same list, and a
beat with both slots empty is not sent.
A slice sends the beats of cell c once it has passed its own node at c, in
list order, each slot carrying the slice's count and sum for that edge.
Each side sends at most one beat every three cycles, because a send read
shares the banks with the updates and retires.

Top
---

.. list-table::
   :header-rows: 1

   * - unit
     - job
   * - ``tve_ingress``
     - west port registers and a two-entry station for every lane at each
       slice boundary it crosses
   * - ``tve_merge`` x 3
     - boundary merge table on a two-port 128 x 64 register file, vertex
       units, return to both slices
   * - ``tve_reorder``
     - four-way merge of the record streams by key, one 128-entry FIFO for
       each slice in the two 256 x 128 banks
   * - ``tve_egress``
     - 128-bit output beats, output skid register
   * - ``tve_ring_station``
     - top configuration (``COMMIT``) and status
   * - ``tve_clock_reset``
     - scan clock muxes, reset synchronizers, reset pipelines to the slices

Merge table
~~~~~~~~~~~

The west slice of a boundary sends its east-side beats (``be_up``) on even
cycles and the east slice its west-side beats (``bw_up``) on odd cycles,
counted by a cycle counter that ``rst_n`` clears.
``rst_n`` reaches every slice through pipelines of equal depth, so all
counters agree and each merge table takes at most one beat a cycle.

Both sides send the same beat list in the same order, so the table pairs
beat i of one side with beat i of the other in entry i mod 128.
The first of the two to arrive is written into its entry.
The second reads it, adds the counts and sums slot by slot, places both
vertices and returns them in one down beat to both slices.
A beat therefore completes at most one entry, the table needs one read and
one write a cycle, and the return latency is fixed.

A side may run at most 120 beats ahead of the other.
The merge table holds ``dn_credit`` low to the side that is that far ahead,
which then holds its beats at its slot wait; the lagging side is never held,
so the table cannot block the beats that would empty it.

The stages of the round trip, from the slice's up-bus output register back to
its input register, are:

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - 1
     - merge input register
   * - 2
     - register-file read (240 ps with derate), first or second beat decided
   * - 3
     - forward from the write in flight, add counts and sums
   * - 4
     - vertex stage 1 (numerator and divisor), table write for a first beat
   * - 5
     - vertex stage 2 (quotient)
   * - 6
     - return register
   * - 7
     - route to the slice
   * - 8
     - slice input register

That is 8 cycles against the bound of 9.
The read, forward mux and add of stage 3 is the path that requirement 6 names.
A first beat and the matching second beat in the next cycle meet through the
forward path from the write register.

Reorder
~~~~~~~

Each slice's records enter its FIFO as one 128-bit entry a node.
A slice with no record to send sends a position marker, the highest key
below which it has no further record in the frame, and a frame-end marker
once its frame is done.
The reorder passes the smallest head key over the four slices when every
other slice has a larger head, a marker at or above that key, or has ended
the frame.
When all four have ended the frame and their FIFOs hold no node of it, the
frame-end beat is sent.

A node record waits in a FIFO only for nodes of other strips with smaller
keys.
Those retire within 63 keys of their own progress and, at an exchanged
boundary, within G + 63 of the neighbor's, so a FIFO never holds more than
127 nodes of a frame before its records can leave.

Size
----

The slice has one parameter, ``VERTEX_UNITS`` (U), the number of vertex
units that place vertices at retire.
It is 2, and 1 to 3 are legal.
The top instantiates the slice without an override, so the four slices are
one design.
At U = 1 a node takes 12 cycles to retire instead of 8.
U = 3 gains no rate over U = 2, because the eight accesses a node in each
edge-table bank hold the retire at 8 cycles.

The requirement estimated 24,000 cells a slice and 14,000 at the top.
Synthesis of the frozen RTL (``ca1d04c``, place-3) gives these counts, which
replace the estimates as the planned size.

.. list-table::
   :header-rows: 1

   * - level
     - estimate
     - synthesized
     - standard-cell area
   * - ``tve_slice``
     - 24,000
     - 36,189, of which 8 SRAMs
     - 4,486 um2
   * - ``tve_top``, own logic
     - 14,000
     - 26,759, besides 4 slices and 5 SRAMs
     - 3,437 um2
   * - unique standard cells
     - 38,000
     - 62,940
     -

A slice synthesized at U = 1 has 1,303 cells fewer and at U = 3 has 2,444
more (``runs/vertex_units.rst``).
The ceiling on the synthesized count and the outlines derived from these
counts are given in the physical plan, Cell count and Area.

Largest frame at full rate
--------------------------

A frame is processed at 4 points a cycle with no rule of the window firing
when every edge's sharers lie within 63 keys and every boundary is
exchanged.
In a full frame the largest gap between the sharers of an edge is 42 keys
for N = 4 and 330 for N = 8, so the largest such frame is N = 4 for every
node edge from 2 to 32, that is 8 to 128 points across.
A sparse frame (a surface) can be larger where no occupied node straddles a
gap of more than 63 keys; the model reports for any input whether the rule
fired.
Larger frames are processed exactly as the model does, with the window's
vertices, at a lower rate that the README reports.

Deadlock
--------

Every wait in the design is for a position that some slice reaches without
help from the waiter:

- A node waits for its own progress at most 63 keys ahead, and for the
  neighbor's beats at most G + 63 keys ahead.
- The merge table holds only the side that is ahead.
- A slice whose pending store or FIFO is full stops its lane, which is
  always allowed.
- A FIFO's head record waits only for smaller keys, which are produced
  within the bounds above.

The ``model/murphi/`` models check the exchange with credits and the merge
pipeline at the smallest size at which updates collide.

Configuration
-------------

Configuration rides a ring of stations clocked by ``ring_clk``: the top's
west station (hop 0), the four slices (hops 1 to 4) and the top's east
station (hop 5).
A write sets a ring-domain register and toggles a request.
The main domain synchronizes the toggle, loads a shadow copy within three
``clk`` cycles and toggles an acknowledge back.
The ring station holds its ready low until the acknowledge returns, so a
write is never lost and the next packet waits.
Back-pressure runs station by station: a packet behind a busy station waits
in the stations before it, each of which holds up to two packets, and the
top's ``ring_in_ready`` falls once those are full.

A shadow copy becomes active at a commit.
A write to ``COMMIT`` of the top's west station makes the ingress mark, on
all four lanes, the first beat of the first frame that no lane has started.
Each slice switches at the marked beat, so every slice and every merge table
uses one configuration for a whole frame.
The merge tables take ``EDGE_LOG2`` and ``VERTEX_BITS`` from the beats.

Resets and clocks
-----------------

``clk`` (941 ps) clocks the data path.
``ring_clk`` (10 ns), asynchronous to it, clocks only the ring stations and
their registers.
In shift mode ``scan_mode`` selects ``scan_clk`` at both root muxes.

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain, then pipelined to the slices through four
stages.
All functional flops reset synchronously.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect alone
   * - ``rst_n``
     - 8 ``clk`` cycles
     - clears the data path, the merge tables, the reorder, the cycle
       counters and every main-domain shadow and active copy (defaults);
       ring registers keep their values and a write in flight is loaded
       again after the reset
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles
     - clears the ring registers and stations; main-domain copies keep
       their values, and a request toggle cannot be faked because the main
       domain follows the request without loading while the ring domain is
       in reset

While a domain is in reset its ports accept nothing: ``pt_ready`` is low
while ``rst_n`` is asserted or its release is being synchronized, and
``ring_in_ready`` is low while ``ring_rst_n`` is.
The first beat after the release is accepted in the first cycle in which
``pt_ready`` is high.
``pt_ready`` stays low for the first seven ``clk`` edges after ``rst_n`` is
released (two synchronizer stages, four pipeline stages and the port
register), and ``ring_in_ready`` for the first eight ``ring_clk`` edges
after ``ring_rst_n`` is released, until the status synchronizers have
refilled.

Test plan
---------

Resets
~~~~~~

Every bench run checks the ports against the rules of the section above:
``pt_ready`` and ``rec_valid`` are low while ``rst_n`` is asserted,
``pt_ready`` stays low for seven ``clk`` edges after the release, and
``ring_in_ready`` is low while ``ring_rst_n`` is asserted and for eight
``ring_clk`` edges after its release.
A lane beat offered across a release of ``rst_n`` must be taken at the
eighth ``clk`` edge, and a ring packet offered across a release of
``ring_rst_n`` at the ninth ``ring_clk`` edge when ``rst_n`` was high
throughout.
Every reset is applied at its minimum length unless the table says
otherwise.

The handshake of a ring write lasts 21 ``clk`` cycles from the first
``clk`` edge that sees the request toggle until the ring side sees the
acknowledge, and two ``ring_clk`` cycles on the ring side.
The sweeps write ``THRESHOLD`` of ``u_slice1`` and time the reset from the
``ring_clk`` edge at which its station takes the write, or from the edges
before it.
After each sweep one register is written to every slice, committed and
checked by a frame, which also checks that the write loads all four ring
registers of its station.

.. list-table::
   :header-rows: 1

   * - case
     - bench run
     - what is checked
   * - ``rst_n`` alone in mid-traffic
     - ``+test=resets``: segments ended by ``rst_n`` with frames in flight
       and output beats leaving
     - output beats before the reset, defaults after it, ring writes held
       under ``rst_n`` and loaded after it
   * - ``ring_rst_n`` alone in mid-traffic
     - ``+test=resets``: 19 ring resets in the first segment and 64 in the
       second sweep, each during a frame on all four lanes
     - output beats unchanged, ring registers read back at their reset
       values
   * - access in the first cycle after ``rst_n`` ends
     - ``+test=resets``: the lanes offer the next segment's beats across
       every release, 101 of them in the first sweep
     - the bench check above
   * - access in the first cycle after ``ring_rst_n`` ends
     - ``+test=resets``: a read is offered across every release of the
       two sweeps with ``ring_rst_n``, and a write across a 40-cycle ring
       reset
     - the bench check above, and the read response
   * - both resets together
     - ``+test=resets`` (58 in the third sweep and the segment ends) and
       ``+test=pressure``
     - defaults in both domains, writes right after the release
   * - from a random start state
     - ``+test=resets +start=minimum +verilator+rand+reset+2``: every flop,
       memory and unset bench variable starts random (the bench is built
       with ``--x-initial unique``), and both resets are asserted from time
       zero for exactly their minimum lengths
     - the whole resets run; each reset alone is then applied to the
       running design, whose state at that moment is set by the traffic
   * - ``rst_n`` alone in each ``clk`` cycle of a slice write handshake
     - ``+test=resets``, first sweep (101 resets)
     - asserted in each of the 21 cycles and released in each of them;
       the ring register reads back the written value
   * - both resets in each ``clk`` cycle of a slice write handshake
     - ``+test=resets``, third sweep (58 resets)
     - asserted in each of the 21 cycles; every register reads back its
       reset value
   * - ``ring_rst_n`` alone in each cycle of a slice write handshake
     - ``+test=resets``, second sweep (64 resets, one ``clk`` cycle apart)
     - the station's ring reset falls in both ``ring_clk`` cycles of the
       handshake, at varying ``clk`` phase
   * - ``rst_n`` alone during a commit handshake
     - ``+test=resets``, fourth sweep (24 resets)
     - asserted in cycles 2 to 20 of 21 and released in cycles 15 to 20;
       the earlier cycles are not reached, because the bench starts the
       reset after the commit is taken
   * - ``ring_rst_n`` released while ``rst_n`` is still asserted
     - ``+test=resets``, last segment (``rst_n`` for 300 cycles)
     - the stations settle their handshakes after ``rst_n`` is released,
       and the ring and the frames run with the reset values

The cycles reached by each sweep are counted by ``tools/meeting_count.py``
(RTL ``ca1d04c``), which fails when a cycle of the handshake is missed.
The same runs on the netlists, from three random starts and from all ones,
belong to the ``gatesim`` check of ``signoff`` and have not been run for
these sweeps.
A reset shorter than the minimum length is not tested.
