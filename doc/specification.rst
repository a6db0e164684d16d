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
     - two-entry input with a registered ready, beat decode, order check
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
A dropped frame-end beat still ends its strip's frame.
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
for each exchanged side, the cell of that side's obligation pointer, which
stands at the oldest set bit of its live plane-edge map (Plane beats).
Such a wait changes no result.
It is rare while the other side keeps pace, and lasts at most the delay of
a released completion (Merge table) when the other side lags.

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

The plane beats add to this.
Every data beat of an exchanged side costs one send read and one
returned-vertex write, and each of them takes one cycle of the whole bank
schedule, so a frame takes at least 8 cycles a node plus 2 cycles a data
beat.
The plane edges of a node at cell (y, z) ride at most three places: beat 0
of its own cell, beat 0 of cell (y, z+1) or beat 1 of its own cell, and
beat 0 of cell (y+1, z) or beat 1 of its own cell.

.. list-table::
   :header-rows: 1

   * - node on an exchanged plane
     - data beats
     - bank cycles
   * - interior node, no plane edge
     - 0
     - 8
   * - plane neighbors on its side empty
     - 3, or 2 where y mod 4 = z mod 4 = 3 or y mod 4 = z mod 4 = 0
       (y, z > 0)
     - 14 or 12
   * - full plane, 23, 91 or 359 places with a used slot over 16, 64 or
       256 cells (N = 4, 8, 16)
     - about 1.4 a cell
     - about 10.9
   * - single column facing both boundaries (N = 4, slices 1 and 2), plane
       neighbors empty
     - up to 6
     - up to 20

Every occupied node in a boundary column of an exchanged side therefore
exceeds 8 cycles once the data beats that carry its edges are counted, and
only interior nodes keep to 8.
The bank cycles of the table are a lower bound on a node's time, which is
longer while the banks wait.

Isolated nodes on an exchanged plane show such a wait.
At N = 16 and node edge 2, take 64 isolated 8-point nodes at even y and z
in slice 0's east column (x = 3) and 64 in slice 3's west column (x = 12),
with strips 1 and 2 empty and ``rec_ready`` high.
Slices 0 and 3 each send 183 data beats a frame, three a node and two at
the nodes with y mod 4 = z mod 4 = 0 (y, z > 0), which is 13.7 bank cycles
a node.
Lanes 0 and 3 take a node every 16.1 cycles in the middle of the frame
and every 15.7 cycles over two frames.
The reuse window holds them back.
These nodes lie 16 local positions apart, so updates run at most four
nodes ahead of the oldest node whose placing writes are not done.
That node retires only once the beat at cell (y, z+1) has returned, and
the walk sends that beat only after the slice has passed the cell, that
is after the next node's first beat has reached the edge table.
The round trip of that beat through the merge table therefore holds the
update of the fifth node after it, and the banks stand idle while that
update waits.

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

For each exchanged boundary, a slice sends beats only where it has
something for the edges of the plane.
The plane cells are taken in their two-dimensional key order (y at the
even bits, z at the odd bits, ``cell_key``).
Cell (y, z) with cell key c has two places, 2c for beat 0 and 2c + 1 for
beat 1, so the plane of a frame has P = 2N^2 places.
Each place has a y-edge slot and a z-edge slot:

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
Every edge sits in exactly one slot, and both sides derive the same slots.
A slot whose condition holds is *used*, whatever the occupancy.
A place with no used slot never carries a beat.

Positions
^^^^^^^^^

The buses carry running positions, 10 bits wide and counted modulo 1024.
Place p of frame f has position R_f + p, and two positions are compared by
their signed 10-bit difference.
R is 0 after ``rst_n`` and advances at the end of each frame by A:

.. list-table::
   :header-rows: 1

   * - N
     - places P
     - advance A, frame exchanged on the boundary
     - advance A, frame not exchanged
   * - 4
     - 32
     - 128
     - 0
   * - 8
     - 128
     - 128
     - 0
   * - 16
     - 512
     - 512
     - 0

Every frame therefore starts at a multiple of 128, and an entry of the merge
table (position mod 128) never holds positions of two frames at once.
Both neighbors of a boundary see the same frames with the same N, so they
agree on R without exchanging it.

Live plane-edge map
^^^^^^^^^^^^^^^^^^^

Each exchanged side keeps a map of two bits (beat 0 and beat 1) for each of
64 cells.
Cells are counted without the gaps that round each frame's positions up to
a multiple of 128, so a frame of N = 4 moves the map by 16 cells and larger
frames by a whole number of turns.
The map index of cell c of a frame is therefore c + 16k modulo 64, where k
counts the earlier exchanged frames of N = 4 since ``rst_n``.
When the edge table updates an occupied node in the boundary column of that
side, it sets, for each plane edge of the side for which the node is
included, the bit of the place whose slot holds the edge.
A return clears the bit of its place.
A set bit therefore marks a place that holds an entry of this side and has
not been returned.
The set cells span fewer than 64 cells.
The walk examines only cells fewer than 64 past the obligation pointer's
cell, so it never takes the bit of another cell for its own.
Updates wait on the reuse window, which keeps them within 64 local
positions of the side's obligation (32 cells at N = 8, 16 cells at N = 16,
plus the 6 cells by which a node's edges can lie ahead of its own cell), and
at N = 4 at most two frames (32 cells) are in flight.

Sending
^^^^^^^

Each exchanged side has its own sequencer with three pointers into the
frame's places and the limit register L, which is 119 after ``rst_n`` and
is loaded from every limit on the down bus (Merge table).

- The walk pointer w examines one cell, both places, a cycle, once the
  slice has passed its node there.
  A set bit makes a candidate when its position lies below L.
  Clear places are skipped with no bank access, up to 256 positions past L,
  which keeps every position that the side compares with L within the range
  of a 10-bit signed difference.
  The walk waits while it stands 64 cells past the obligation pointer,
  because that cell has the map index of the obligation pointer's cell,
  whose bit can still stand for a return on its way.
  A plane of N = 4 or 8 has at most 64 cells, so the wait occurs only at
  N = 16.
- The candidate passes the reuse-window check, is read from the banks (send
  read) and waits in the send buffer for the side's up slot.
  The walk looks for the next candidate while a beat is in its send read or
  in the buffer.
  Send reads of one side are at least three cycles apart, and a beat leaves
  in the first slot of its side after its send read.
- The obligation pointer advances over clear bits at places whose cell the
  slice has passed, and never passes w, which never stands more than 64
  cells past it.
  Otherwise the next frame's updates could set bits at the map index of a
  cell of this frame that the walk has not yet examined.
  Every place below it has been sent and returned, or never had a beat.
  The local position of its cell is the side's obligation for the reuse
  window, and its place is ``returned_next`` to the pending store, which
  retires a head on the plane once every beat that carries one of its
  exchanged edges has returned.

A data beat carries the used bits of its two slots and, for each used slot,
the side's count and sum, or 0 when the side has no entry for that edge.
Beats leave in position order.

The first unsent position u is the position of the oldest of the beat in the
send buffer, the beat in its send read and the candidate, or w when there is
none.
In a slot of its side with no data beat ready, a side sends a progress beat
at u - 1 when u - 1 is above the last position it reported.
A progress beat has both used bits 0 and needs no bank access.
A beat at position q thus states that the side has passed q and has no
unsent beat below it.
A progress beat reports at most L - 1, so a data beat always lies below the
side's L and a progress beat never reaches it.
The frame-end progress beat carries R_f + P - 1, the last position of the
frame.
When the last place carries a data beat, that beat ends the frame and no
progress beat follows.

A frame's sequence is done when w = P, the frame-end progress beat has been
sent and the obligation pointer is at P.
Only then does the next frame's sequence start, so a side has beats of one
frame outstanding at a time.
No beat, data or progress, is sent during the bank clear after ``rst_n``.

Returns
^^^^^^^

A return at position r belongs to place r - R_f of the sequence's frame.
Its vertices are written into the entries of the slots whose used bit is 1,
as placed entries, and its map bit is cleared.
Returns arrive out of position order, because a released completion can
come back after a later beat's return.
Returns to one side can arrive one a cycle, and the west and east returns
share one cycle of the bank schedule, so the returns of a side wait in a
queue of 4 ahead of the returned-vertex write.
A side sends a data beat only while fewer than 4 of its data beats are
outstanding (sent, and their return not yet written), so the queue never
overflows whatever the bank does, although the boundary buses have no
ready.
A beat held by this cap counts as unsent.
The cap never holds the lagging side for long, because its beats complete
when they arrive and return 8 cycles later.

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

The table pairs beats by running position, in entry (position mod 128) of
a two-port 128 x 64 register file.
The entry format is in :doc:`interface`.
An entry is written empty when it is consumed, so a live entry holds the
only position of [H, H + 119] with its index and needs no frame tag.
The table keeps these registers:

.. list-table::
   :header-rows: 1

   * - register
     - reset
     - meaning
   * - P_W, P_E
     - 1023
     - last position that each side has passed
   * - Q_W, Q_E
     - 1023
     - release boundary of each side
   * - B
     - 1023
     - min(Q_W, Q_E), two cycles behind the Q registers
   * - H
     - 0
     - release walker, the oldest position that can still hold an entry
   * - count
     - 0
     - number of waiting entries
   * - G
     - 0
     - group map, one bit for each group of 8 entries (position / 8 mod 16)
   * - clear counter
     - 0
     - entry written empty in each of the first 128 cycles after ``rst_n``

A beat from side s at position q, with o the other side, is decided in the
merge input register:

.. list-table::
   :header-rows: 1

   * - beat
     - action
     - P_s
     - Q_s
   * - progress beat
     - no read, no write
     - q
     - q
   * - data beat, o has passed q (P_o - q >= 0)
     - completes at once: reads entry q, adds it when it holds a waiting
       beat of o (paired), writes the entry empty and returns to s, and to
       o when paired
     - q
     - q - 1
   * - data beat, o has not passed q
     - written into entry q as waiting with side s, count + 1, G bit of its
       group set
     - q
     - q

The Q of a completing beat stays one below q so that the walker cannot read
entry q before that beat has written it empty.
A waiting beat whose partner arrives in the next cycle is forwarded from the
write register, since the partner reads the entry before the write lands.

Release walker
^^^^^^^^^^^^^^

The walker uses only cycles in which the merge input register holds no data
beat.
With count 0, H jumps to B + 1 and G clears.
Otherwise, while H <= B, the walker skips to the next group start (not past
B + 1) when the G bit of H's group is clear, and else reads entry H and
advances H by one.
A waiting entry read in this way is a released completion.
It completes alone, is written empty, decrements count and returns to its
own side only.
Leaving a group clears its G bit.
The walker's step takes the pipeline slot of the missing arrival, so its
read, write and return use the stages below, and a down bus never carries
two returns in one cycle.

Limit
^^^^^

The table sends L = H + 119 to both sides, on the down bus with
``dn_limit`` set in every cycle in which that side has no return.
L is 119 above the oldest position that may still hold an entry (waiting,
or released and not yet read), and 119 above the lagging side's progress
plus one when the table is empty.
L only rises, so a side that acts on an older L stays within the current
one.
A side sends data beats only below its L, so every live entry lies in
[H, H + 118], and no two live entries share an index.

Round trip
^^^^^^^^^^

The stages of the round trip, from the slice's up-bus output register back to
its input register, are:

.. list-table::
   :header-rows: 1

   * - cycle
     - stage
   * - 1
     - merge input register, beat decided (completes at once or waits)
   * - 2
     - register-file read (240 ps with derate)
   * - 3
     - forward from the write in flight, add counts and sums
   * - 4
     - vertex stage 1 (numerator and divisor), table write
   * - 5
     - vertex stage 2 (quotient)
   * - 6
     - return register
   * - 7
     - route to the slice
   * - 8
     - slice input register

That is 8 cycles against the bound of 9 for every beat that completes at
once, and its return has priority on both down buses because a released
completion only fills a slot that no arriving beat took.
The read, forward mux and add of stage 3 is the path that requirement 6 names.

Delay of a released completion
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Let the beat that releases the entry at q, the other side's beat that takes
B to q or beyond, be in its up-bus output register in cycle 0.
It is in the merge input register in cycle 1, the Q register holds it in
cycle 2 and B in cycle 4.
The entry was sent below a limit of at most H + 119, and H only rises, so q
is at most 118 above H and the walker takes at most 119 positions to reach
it, one in each cycle without a data beat in the merge input register.
Send reads of one side are at least three cycles apart and each beat leaves
in the first slot after its read, so k data beats of one side span at least
3(k - 1) - 1 cycles.
Any n cycles then hold at most n/3 + 1 data beats of each side and at least
n/3 - 2 cycles free for the walker, and 119 free cycles fit in 363 cycles.
The walker reads q by cycle 366, and its return reaches the slice input
register 7 cycles later.

A released completion therefore reaches its slice at most 373 cycles after
the releasing beat leaves the other slice.
Groups with no waiting entry are skipped in one step, so the delay is far
shorter where few beats wait.
The bound sizes the waits of the slice on a released return: the side's
obligation and a head on the plane wait for it, and both waits hold the
slice's own updates, send reads and retires, so they cost rate, never
storage.
The returns themselves can come one a cycle after such a wait, and the cap
of 4 outstanding data beats a side bounds the queue that takes them (Plane
beats).
``tools/latency.sh`` measures the round trip of completing beats and reports
the delay of released completions.

Reorder
~~~~~~~

Each slice's records enter its FIFO as one 128-bit entry a node.
A slice with no record to send sends a position marker, the highest key
at or below which it has no further record in the frame, and a frame-end
marker once its frame is done.
The reorder passes the smallest head key over the four slices when every
other slice has a larger head, a marker at or above that key, or has ended
the frame.
When all four have ended the frame and their FIFOs hold no node of it, the
frame-end beat is sent.

A marker holds only for the frame in which it is sent.
A FIFO drops its slice's bound when it takes the slice's frame-end marker,
so a bound is never carried into a later frame of the same parity.
A slice therefore sends the first marker of every frame, even one equal to
the last marker it sent in an earlier frame.
The edge table shows a frame end on its marker only until the next frame's
first event, and not at all when the next frame starts while a node of the
frame is still pending.
The marker therefore also carries ``marker_current``, set while it shows the
edge table's current frame with no node of an earlier frame pending.
The record output ends its open frame on the frame's own frame-end marker,
on a node of the next frame, or on a marker of the next frame that has a
bound, a frame end or ``marker_current`` set.
The record output keeps an end that it could not send at once, because its
output was held or a node of the frame was on its way, and sends the
frame-end marker once it is free, whether or not the next frame has started.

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
These are the counts of release 1.0.
The counts of release 1.1 are recorded in the synthesis run record.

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

In a full frame of N = 4 every node lies in a boundary column.
With 23 data beats a side and frame over 16 cells, the banks take at least
8 + 2 x 23/16 = 10.9 cycles a node in slices 0 and 3 and 13.75 in slices 1
and 2, whose single column faces both boundaries.
4 points a cycle therefore needs nodes of 14 points or more, and a node of
the sustained workload has 16.

Rate targets
~~~~~~~~~~~~

A slice is to take a point a cycle and retire a node every
max(8, 12/U) = 8 cycles.
A window's rate is the points taken on the four lanes over the cycles from
its first taken beat to its last, both counted.
Over a rate window with p points in n nodes, a slice's target is
p / max(p, 8n), and the target of a bench run is the sum over the four
slices.
A bench figure within 1% of the target meets it.

.. list-table::
   :header-rows: 1

   * - bench run and window
     - workload
     - target, four lanes
   * - ``+test=workload``, whole run
     - full frames of N = 4, 16-point nodes
     - 4.00
   * - ``+test=surface``, window 1
     - isolated 8-point nodes at N = 16, clear of every strip plane
     - 4.00
   * - ``+test=surface``, window 0
     - two frames of a two-layer surface at N = 16, node edge 2
     - sum over slices of p / max(p, 8n)
   * - ``+test=large``, window 0
     - one-layer surfaces at N = 16, node edge 4
     - none, the rate is reported

The counts of the surface window are in the sparse-rate run record.

The isolated nodes have no plane edge, so their frames carry progress beats
only.
Surface nodes in a boundary column take more than 8 bank cycles (Edge
table), and the surface is still judged against the rate above.
The large run exists to show exact output above the largest frame at full
rate, as in release 1.0, and has no target.

Deadlock
--------

Every wait in the design is for a position that some slice reaches without
help from the waiter:

- A node waits for its own progress at most 63 keys ahead, and for the
  neighbor's beats at most G + 63 keys ahead.
- A side waits on its limit only while it is at least 119 positions ahead
  of the table's oldest entry, and the lagging side is never held (below).
- A waiting beat is released once the other side's progress passes it, at
  most 373 cycles later (Merge table).
- A slice whose pending store or FIFO is full stops its lane, which is
  always allowed.
- A FIFO's head record waits only for smaller keys, which are produced
  within the bounds above.
- A marked beat held in a lane input waits only for its own slice's
  reload, which loads at most 48 ns after the release and needs only
  ``ring_clk``, or until the ring is held in reset.
- A walk held 64 cells past its obligation pointer waits only for the
  returns of that pointer's cell (below).
- A slice's frame end reaches its record output without waiting for an
  event of the next frame: the edge table's marker shows the end, or, when
  the next frame's first event has hidden it, shows the next frame with
  ``marker_current`` set once the frame's last node has left.
- A frame-end marker that the record output keeps waits for no event of
  the next frame.
  The edge table starts no frame after the next one until the record
  output has counted the frame end, so the record output keeps at most one
  unsent frame end.

No side waits on its limit indefinitely.
A side is held when its next data beat lies at or above L = H + 119.
Its walk then stops at L, it reports progress L - 1 in its next free slot,
and its Q is at least H + 118.
H then stays only while the walker lacks free cycles or while the other
side's Q lies below H.
The held side sends no data beat, so the walker gets at least two cycles in
three.
A side whose Q lies below H has its first unsent position at or below H once
it has reported in its next slot, so its next data beat lies below its
limit and it is not held.
It advances on its own lane, and once its progress passes H, B reaches H
and the walker raises H and with it L.

The lagging side's lane does not wait for the held side either.
Its own waiting beats lie below L, and the held side has passed L - 1, so
they are released within the bound above.
Its records wait only for smaller keys.
The reuse window keeps the nodes that it has taken within 64 local
positions of its obligation, which is at or below its first unsent beat, so
they lie at most 34 cells beyond H in the plane order, while the held beat
lies at least 59 cells beyond H.
Cells 16 or more apart in the plane order differ in y bit 2 or higher,
which puts the held side's node at least 74 - G keys above every node that
the lagging side has taken (G is 7 or 55 at the boundaries exchanged at
N = 8 and 16).
At N = 4 a frame spans 32 of the 128 positions between frame starts, so the
held beat lies in a later frame, whose records leave after the frame of the
lagging side.

A walk held 64 cells past its obligation pointer does not hold the other
side either.
Each side's first unsent position lies at or above its own obligation
pointer.
The side whose obligation pointer lies lower therefore has its waiting
beats at that pointer's cell released by the other side's progress, its
obligation pointer advances, and one side always moves.
The wait only delays beats and changes no result.

The ``model/murphi/`` models check the exchange with position pairing,
skipped positions, progress beats, the limit, released completions and the
clear after ``rst_n``, and the merge pipeline, at the smallest size at which
beats collide, one side skips and two frames are in flight.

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

Reload after ``rst_n``
~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 keeps the configuration through ``rst_n``.
After ``rst_n`` alone, the shadow copy of each slice station equals the
station's ring registers before any commit.
A write in flight or already loaded when the reset arrives is kept, and no
later write brings back an older value.
The active copy keeps the reset values until the first commit after the
release, as before, so software commits after ``rst_n`` and need not write
again.
Release 1.1 lacks this, and its outcomes are given in the interface
(Requests that meet).

The ring registers change only at a ring-side write, so the main domain
reads them only through the station's handshake.
The slice station sets a flop (``reload_wanted``) while ``rst_n`` is
asserted and clears it at its next load.
Once the station's synchronizers have settled after the release, a second
flop (``reload_request``) presents ``reload_wanted`` to the ring side,
through a two-flop synchronizer that ``ring_rst_n`` clears.
The ring side therefore takes no new request while ``rst_n`` is asserted.
A request that it sampled before the reset reached the station can still
be answered, at one of the first three ``ring_clk`` edges after that, since
the ring side learns of ``rst_n`` only through the request.
The station then holds its ring ready low until the load after the
release, as release 1.1 does for a write taken just before or during
``rst_n``.
It answers the request like a write once no write of its own is pending.
It toggles the request and changes no register, and a write taken in the
same ``ring_clk`` cycle merges with the answer into one toggle.
The main domain then loads all four ring registers into the shadow copy,
as after a write, and that load clears both flops.
A write still pending at the release is loaded at the second ``clk`` edge
after it, and that load is the reload.
While the answer is pending the station holds its ring ready low, as after
a write.
The cleared request can reach the ring side one ``ring_clk`` cycle after
the acknowledge, because the two synchronizers resolve on their own.
The ring side then answers once more, and the second load copies the same
values.
A reload never commits: the top's west station takes no part in it, and
the top's netlist does not change.

The reload loads between 25 and 48 ns after the slice sees ``rst_n``
released: three ``clk`` cycles to settle and register the request, two or
three ``ring_clk`` edges to synchronize it, one to answer, and up to four
``clk`` cycles to synchronize and load the answer.

A commit can reach a slice before its reload has loaded, for example one
that software sends at once after the release.
The slice station therefore gives the lane input a flag, ``reloaded``,
which is high when ``reload_wanted`` is clear or the ring is held in reset
(the state in which the main domain follows the request).
The lane input takes a marked beat whatever the flag, and holds it at its
head while ``reloaded`` is low, so the beat does not reach the decode and
the beats behind it wait.
Unmarked beats are not held.
A marked beat is never held on a ring held in reset.

Lane input
~~~~~~~~~~

The slice's ``pt_ready`` is a flop output, so no input port of the slice,
``rst_n`` included, reaches it through logic.
The lane input takes a beat in every cycle in which its ready is high and
holds up to two beats: one waiting to advance and one taken in the cycle in
which the ready falls.
The ready is set for the next cycle when no beat will be held after the
edge, or one beat that was held before it.
A beat taken at an edge that leaves one beat held therefore lowers the
ready for one cycle, so that under steady traffic the lane input empties
after a stall and later beats do not carry an extra cycle.
A beat that meets an empty lane input goes straight to the decode, so the
ingress latency is that of release 1.2.

.. list-table::
   :header-rows: 1

   * - event at a ``clk`` edge
     - lane input
   * - ``rst_n`` seen asserted
     - both entries cleared, ready low from the next cycle
   * - first edge that sees ``rst_n`` released
     - ready high from the next cycle
   * - beat taken, lane empty, decode free and the beat not held
     - the beat advances, nothing is stored
   * - beat taken and the head cannot advance
     - stored behind the head; the ready falls for the next cycle
   * - beat taken while the head advances from an entry
     - the taken beat becomes the head; the ready falls for the next cycle
   * - one beat held and none taken
     - the ready is high, and a beat taken then fills the second entry
   * - head advances
     - the second entry, or a beat taken at that edge, becomes the head
   * - marked head with ``reloaded`` low
     - held, and the beats behind it wait

The ready falls one edge later than the logic on ``rst_n`` of release 1.2
did, and rises one edge later after the release.
The ingress's last station in front of the slice takes ``rst_n`` from a
reset pipeline of the same depth, so both enter and leave reset in the same
cycle.
In the first cycle of a slice's reset its ready can still be high, so the
top gates the valid into each slice with that slice's ``rst_n`` from the
reset pipeline, a flop output, and no beat crosses the slice's port while
the slice is in reset.
The station clears the beat that it was offering at the same edge as the
slice clears its entries.
The port register takes the first beat after the release at the first edge
allowed, whatever the slice does, and the port's ``pt_ready`` falls only
once the lane's entries in front of the slice are full.
Release 1.2 held the marked beat in the lane's last ingress stage by
gating the slice's ready with the switch bit of the offered beat, which
left a path from ``pt_data`` to ``pt_ready`` through the slice.

A ``ring_rst_n`` asserted during the reload releases a held marked beat in
every slice whose reload has not loaded, and that slice's marked frame then
runs with the reset values of its shadow copy.
A slice whose reload loaded before the ring reset arrived keeps the written
values for the same frame.
The four stations resolve their requests on their own, so after a
``COMMIT`` sent at once after ``rst_n`` such a ring reset can leave the
marked frame with the written values in some slices and the reset values
in others.
Software must therefore not assert ``ring_rst_n`` alone between a
``COMMIT`` sent after ``rst_n`` and the start of the marked frame on every
lane, or must follow that ring reset with ``rst_n``.

``ring_rst_n`` alone behaves as in release 1.1.
After both resets, in either order of release, the reload follows the
release of both and loads the ring registers, which hold their reset values
unless the ring has taken writes since its release (Resets and clocks).

Resets and clocks
-----------------

``clk`` (941 ps) clocks the data path.
``ring_clk`` (10 ns), asynchronous to it, clocks only the ring stations and
their registers.
In shift mode ``scan_mode`` selects ``scan_clk`` at both root muxes.

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain, then pipelined to the slices through four
stages.
All functional flops reset synchronously, apart from the ring reset
synchronizer and the acknowledge of each station's handshake, which have no
reset (below).

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - effect alone
   * - ``rst_n``
     - 8 ``clk`` cycles
     - clears the data path, the merge table registers (their register
       files are written empty after the release), the reorder, the cycle
       counters, ``FRAMES`` and every main-domain shadow and active copy
       (defaults);
       ring registers keep their values and a write in flight is loaded
       again after the reset; from release 1.2 each slice station then
       reloads its shadow copy from its ring registers (Reload after
       ``rst_n``)
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles
     - clears the ring registers and stations; main-domain copies keep
       their values, as do ``FRAMES`` and ``ORDER_ERROR``, which are
       main-domain state, and a request toggle cannot be faked because the
       main domain follows the request without loading while the ring
       domain is in reset, whether or not ``rst_n`` is asserted

After both resets, in either order of release, no station loads until the
ring takes a new write or a slice's reload is answered, and the west station
gives no commit.
Every slice keeps the reset values active until the host's first commit
after the release.
A write or ``COMMIT`` taken after the ring's release while ``rst_n`` is
still asserted is loaded once ``rst_n`` is released, as a write in flight
is after ``rst_n`` alone.

The main domain of each station with a handshake (the west station and the
slice stations) takes ``ring_rst_n`` through a synchronizer that ``rst_n``
does not clear.
This synchronizer and the acknowledge start unknown.
The synchronizer shows the ring reset at the second ``clk`` edge after the
station's ``ring_rst_n`` is asserted, and the acknowledge then follows the
request, which the ring reset has cleared.

The merge tables' register files keep their contents through ``rst_n`` and
start unknown at power-up, so a stale or unknown word must never be paired.
After the release each table writes entry k empty in cycle k, 128 cycles in
all, from a counter that ``rst_n`` clears.
The tables and the slices take ``rst_n`` from reset pipelines of equal
depth, so the clear starts in the same cycle as the slices' 256-cycle bank
clear and ends 128 cycles before it, and no beat, data or progress, reaches
a table during its clear.
The walker reads nothing meanwhile, because its count is 0.
A reset during the clear starts it again at entry 0.

The minimum length of ``rst_n`` stays at 8 ``clk`` cycles.
The register-file clear does not lengthen it, because it runs after the
release and is restarted by every reset, however short.
Every beat in flight on the boundary buses and in the merge pipeline is in
flops that ``rst_n`` clears, and both slices and the table see the reset in
the same cycle, so no half of an exchange survives it.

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
     - the ring and the frames run with the reset values
   * - both resets with ``ring_rst_n`` released 30 ``ring_clk`` cycles
       before ``rst_n``, and with ``rst_n`` released first
     - ``+test=release_order``: six trials at varying ``ring_clk`` phase,
       then one with ``rst_n`` released first
     - no commit is given, and uncommitted writes to every slice, or to
       ``FRAME_LOG2`` of ``u_slice0`` alone, leave the frames at the reset
       values until the host commits

The cycles reached by each sweep are counted by ``tools/meeting_count.py``
(RTL ``ca1d04c``), which fails when a cycle of the handshake is missed.
The same runs on the netlists, from three random starts and from all ones,
belong to the ``gatesim`` check of ``signoff`` and have not been run for
these sweeps.
A reset shorter than the minimum length is not tested.

Record order and plane walk
~~~~~~~~~~~~~~~~~~~~~~~~~~~

These runs belong to ``make bench-checks`` (``tools/bench_checks.sh``),
beyond the twelve runs of the top's sign-off bench.
Every record and frame-end beat is compared with the reference model.

.. list-table::
   :header-rows: 1

   * - case
     - bench run
     - what is checked
   * - a bound of the frame before last, of the same parity, and a marker
       repeated across frames
     - ``+test=order``: three frames at N = 4, the second empty, then two
       frames in which lane 0 is held inside its only node, with an empty
       frame between
     - strip 0's key-0 record of the third frame leads the records of
       higher keys, and the held strip's repeated marker frees the other
       strips
   * - a frame end shown only while the record output waits
     - ``+test=held_frame_end``: frames A, B and C at N = 16, in which
       slice 1 shows the end of B only while its output waits for the
       shared FIFO bank, and C brings no node of strip 1
     - every frame's records and frame-end beat leave
   * - a frame end never shown on the marker
     - ``+test=unshown_frame_end``: five shapes at N = 16, each after
       ``rst_n``: frame B with strip 0's 200 nodes of lowest key above 127
       and one node of strip 1, in which slice 1's node is still pending as
       B ends and C starts, then a frame C with no node of strip 1
     - every frame's records and frame-end beat leave
   * - a walk 64 cells past its obligation pointer
     - ``+test=walk_window``: nine one-point nodes at N = 16 and node edge
       4 facing boundary 0, and their mirror image facing boundary 2
     - every exchanged edge keeps its vertex

Reload
~~~~~~

The release 1.2 copy adds the run ``+test=reload``.
Each segment writes all four registers of every slice with values other
than the reset values, commits, checks a frame, applies its resets and
then commits without writing, so the frame after that commit shows the
shadow copy that the reload left.

.. list-table::
   :header-rows: 1

   * - segment
     - case
     - what is checked
   * - first
     - ``rst_n`` alone with no write in flight, ``COMMIT`` after the
       reload has loaded
     - the frame after the commit uses the values written before the reset
   * - second
     - ``rst_n`` alone asserted after the main domain has loaded a write to
       ``u_slice1``
     - the written value is kept
   * - third
     - one register written after the reload
     - the other three keep the values written before the reset
   * - fourth
     - ``rst_n`` asserted again before the reload has loaded, at gaps of 1
       to 40 ``clk`` cycles
     - one reload follows the last release
   * - fifth
     - ``COMMIT`` sent at once after ``rst_n``
     - the marked beat is held in each slice's lane input until the reload
       has loaded, and switches to the written values; the first beat after
       the release is taken at the first edge
   * - sixth
     - ``rst_n`` in each ``clk`` cycle of the west station's commit
       handshake
     - a commit loaded after the release switches to the written values;
       one loaded before the reset is lost with it, and the commit that
       follows switches to the written values
   * - seventh
     - ``COMMIT`` sent at once after ``rst_n``, and ``ring_rst_n`` asserted
       11 ns later, while every slice holds its marked beat and before any
       reload has loaded
     - the held marked beat is released by the ring reset and its frame
       runs with the reset values; reset values in both domains after the
       next commit
   * - sweeps
     - ``rst_n``, ``ring_rst_n`` and both together asserted in each
       ``clk`` cycle from the setting of ``reload_request`` to the return
       of the second acknowledge, and ring writes taken in each
       ``ring_clk`` cycle around the answer
     - after each, a commit without writes and a checking frame; the cycles
       reached are counted by ``tools/meeting_count.py``
