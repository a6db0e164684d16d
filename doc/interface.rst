Interface
=========

Bit 0 is the least significant bit of every field.
Reserved bits are sent as 0 and ignored on receipt.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - edge
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - south
     - main clock, 941 ps
   * - ``ring_clk``
     - in
     - 1
     -
     - south
     - ring clock, 10 ns, asynchronous to ``clk``
   * - ``scan_clk``
     - in
     - 1
     -
     - south
     - shift clock, 10 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - main-domain reset, active low
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - south
     - ring-domain reset, active low
   * - ``pt_valid``
     - in
     - 4
     - ``clk``
     - west
     - lane k holds a beat
   * - ``pt_data``
     - in
     - 256
     - ``clk``
     - west
     - lane k is ``pt_data[64k+63:64k]``, a lane beat
   * - ``pt_ready``
     - out
     - 4
     - ``clk``
     - west
     - lane k takes the beat in this cycle
   * - ``rec_valid``
     - out
     - 1
     - ``clk``
     - east
     - ``rec_data`` holds an output beat
   * - ``rec_data``
     - out
     - 128
     - ``clk``
     - east
     - output beat
   * - ``rec_ready``
     - in
     - 1
     - ``clk``
     - east
     - the entropy coder takes the beat
   * - ``ring_in_valid``, ``ring_in_data[15:0]``
     - in
     - 17
     - ``ring_clk``
     - west
     - ring packet into the top's west station
   * - ``ring_in_ready``
     - out
     - 1
     - ``ring_clk``
     - west
     - the west station takes the packet
   * - ``ring_out_valid``, ``ring_out_data[15:0]``
     - out
     - 17
     - ``ring_clk``
     - east
     - ring packet from the top's east station
   * - ``ring_out_ready``
     - in
     - 1
     - ``ring_clk``
     - east
     - the receiver takes the packet
   * - ``scan_mode``
     - in
     - 1
     - static
     - south
     - 1 selects ``scan_clk`` at the root muxes and bypasses the reset
       synchronizers
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - south
     - shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - ``scan_clk``
     - south
     - scan chains; chains 0 to 2 on the ``clk`` tree, chain 3 on the
       ``ring_clk`` tree

Every transfer is a valid/ready handshake: a beat moves in a cycle in which
valid and ready are both high, and a sender keeps valid and data until then.
Ready never depends combinationally on valid.

Slice ports
-----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``ring_clk``
     - in
     - 1, 1
     - clocks
   * - ``rst_n``, ``ring_rst_n``
     - in
     - 1, 1
     - synchronous resets from the top's reset pipelines, active low
   * - ``pt_valid``, ``pt_data``, ``pt_ready``
     - in, in, out
     - 1, 64, 1
     - the slice's lane
   * - ``bw_up_valid``, ``bw_up_data``
     - out
     - 1, 75
     - west-side plane beats, odd cycles only
   * - ``bw_dn_valid``, ``bw_dn_data``
     - in
     - 1, 24
     - returned vertices from the west merge table
   * - ``bw_dn_credit``
     - in
     - 1
     - the west merge table accepts west-side beats
   * - ``be_up_valid``, ``be_up_data``
     - out
     - 1, 75
     - east-side plane beats, even cycles only
   * - ``be_dn_valid``, ``be_dn_data``, ``be_dn_credit``
     - in
     - 1, 24, 1
     - from the east merge table
   * - ``rec_valid``, ``rec_data``, ``rec_ready``
     - out, out, in
     - 1, 64, 1
     - records and markers to the reorder
   * - ``ring_in_valid``, ``ring_in_data``, ``ring_in_ready``
     - in, in, out
     - 1, 16, 1
     - ring feedthrough, west edge
   * - ``ring_out_valid``, ``ring_out_data``, ``ring_out_ready``
     - out, out, in
     - 1, 16, 1
     - ring feedthrough, east edge
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - scan, four chains stitched by the flow

The slot parity comes from the slice's cycle counter, cleared by ``rst_n``:
``be_up_valid`` is high only in even cycles, ``bw_up_valid`` only in odd
cycles.
The up buses have no ready.
A slice sends an up beat only while the matching ``dn_credit`` is high
(sampled in its output register stage).
Down beats arrive with no handshake.

Lane beat
---------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 5:0
     - ``x``
     - node x, 0 to N-1
   * - 11:6
     - ``y``
     - node y
   * - 17:12
     - ``z``
     - node z
   * - 22:18
     - ``ox``
     - point offset in the node, 0 to E-1
   * - 27:23
     - ``oy``
     -
   * - 32:28
     - ``oz``
     -
   * - 33
     - ``first``
     - first point of the node
   * - 34
     - ``last``
     - last point of the node
   * - 35
     - ``frame_end``
     - last beat of the strip's frame
   * - 36
     - ``point_valid``
     - 1 for a point; 0 for the frame-end beat of an empty strip
   * - 37
     - ``switch``
     - set by the ingress on the slice side only: the configuration
       committed last becomes active from this beat; 0 at the top port
   * - 63:38
     -
     - reserved

A node's points are consecutive beats, the first with ``first`` 1 and the
last with ``last`` 1 (both for a one-point node).
The last beat of a strip's frame has ``frame_end`` 1; it carries a point and
closes its node, or has ``point_valid`` 0 when the strip has no point in the
frame.
Such an empty frame-end beat carries in ``x`` any node x of its own strip,
so that the slice knows its strip and owes its neighbors the plane beats of
the frame.

Plane beat (up)
---------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 0
     - frame parity
   * - 6:1
     - cell y
   * - 12:7
     - cell z
   * - 13
     - beat number (0 or 1)
   * - 16:14
     - ``EDGE_LOG2`` of the frame
   * - 18:17
     - ``VERTEX_BITS`` of the frame
   * - 19
     - y slot used
   * - 30:20
     - y slot count
   * - 46:31
     - y slot sum
   * - 47
     - z slot used
   * - 58:48
     - z slot count
   * - 74:59
     - z slot sum

Returned vertices (down)
------------------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 0
     - frame parity
   * - 6:1
     - cell y
   * - 12:7
     - cell z
   * - 13
     - beat number
   * - 14
     - y slot used
   * - 15
     - y vertex present
   * - 18:16
     - y vertex
   * - 19
     - z slot used
   * - 20
     - z vertex present
   * - 23:21
     - z vertex

Records
-------

A slice sends a node as two consecutive records, the node record and then
the segment record, and sends markers between nodes.

.. list-table::
   :header-rows: 1

   * - bits
     - node record (type 1)
     - segment record (type 2)
     - marker (type 3)
   * - 63:62
     - 1
     - 2
     - 3
   * - 50
     - frame parity
     - frame parity
     - frame parity
   * - 49:34
     - point count
     -
     -
   * - 33
     - ``has_vertices``
     -
     -
   * - 32:18
     - residual z (32:28), y (27:23), x (22:18), two's complement
     - edges 11 to 0, four bits each: present (bit 3), vertex (bits 2:0);
       edge i at bits 4i+3:4i, over bits 47:0
     - 19: bound valid; 18: frame end
   * - 17:0
     - position: z (17:12), y (11:6), x (5:0)
     - (part of the edge field)
     - bound: key below or at which the slice has no further record in the
       frame

Output beat
-----------

``rec_data[63:0]`` is a node record and ``rec_data[127:64]`` its segment
record.
After the last node of a frame one beat follows with ``rec_data[63:62]`` = 3,
bit 18 = 1, bit 50 the frame parity and every other bit 0.

Ring packet
-----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15:13
     - hop count: 0 is the receiving station, 7 a response
   * - 12:9
     - register address
   * - 8
     - 1 write, 0 read
   * - 7:0
     - data

A station takes a packet with hop 0: a write sets the register, a read is
replaced by a response (hop 7, the address, the value).
Any other packet leaves with its hop count less one; a response leaves
unchanged.
Stations: top west (hop 0), ``u_slice0`` to ``u_slice3`` (hops 1 to 4), top
east (hop 5).

Configuration registers
-----------------------

.. list-table::
   :header-rows: 1

   * - station
     - address
     - register
     - bits
     - reset
     - meaning
   * - slice
     - 0
     - ``FRAME_LOG2``
     - 2:0
     - 2
     - n, frame of 2^n nodes across, 2 to 6
   * - slice
     - 1
     - ``EDGE_LOG2``
     - 2:0
     - 3
     - e, node edge 2^e, 1 to 5
   * - slice
     - 2
     - ``THRESHOLD``
     - 1:0
     - 1
     - T, 0 to 3
   * - slice
     - 3
     - ``VERTEX_BITS``
     - 1:0
     - 2
     - Q, 1 to 3
   * - slice
     - 8
     - ``STATUS``
     - 0
     - 0
     - ``ORDER_ERROR``, sticky, read only
   * - top west
     - 0
     - ``COMMIT``
     - 
     - 
     - a write makes the last written copies active at the next frame that
       no lane has started
   * - top east
     - 8
     - ``FRAMES``
     - 7:0
     - 0
     - frames sent on ``rec_data``, modulo 256, read only

Values outside the stated ranges are not supported.
The reset values are the ones active after ``rst_n`` until the first commit.

Requests that meet
------------------

The table gives the outcome wherever two requests can meet on one address
or resource, and the bench run that reaches each case.
``tools/meeting_count.py`` counts the meetings in every run of the bench
and fails when a case is not reached in the run named here, or is counted
in a run where the table says it cannot occur.
The counts are from RTL ``ca1d04c``.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
     - bench run
   * - Two nodes update one edge-table entry back to back
     - The bank writes the first node's updates before it reads for the
       second, so the entry holds both contributions.
     - ``+test=surface``, 795 update reads within four cycles of an update
       write to the same entry
   * - Both sides' beats for one merge entry in consecutive cycles
     - The second beat's read is forwarded from the first's write register;
       the vertex counts both.
     - ``+test=workload``, 372 forwards
   * - Read and write of one merge-table address in one cycle
     - Cannot occur at the ports: the beat two cycles behind a first beat
       comes from the same side with the next index, and credit keeps that
       side a full table away. The register file would return the old word
       and the forward path the new one.
     - none in any run
   * - Both up buses of one merge table valid in one cycle
     - Cannot occur, because of the slot parity. The merge input register
       would take the west-side beat and lose the east-side one.
     - none in any run
   * - One side 119 beats ahead of the other at a merge table
     - The table drops ``dn_credit`` to that side, which holds its next beat
       at its slot wait until the other side catches up.
     - Not covered. The largest lead in any run is 47 beats
       (``+test=stalls``, ``+test=pressure``).
   * - A returned vertex and a contribution to the same edge-table entry
     - A slice sends an edge only after it has passed the edge's last
       included sharer, so the return is written after every contribution
       to the edge. A later edge that takes the entry finds it placed and
       starts from the node's values, and the reuse wait keeps its update
       behind the return.
     - ``+test=ring``, 12 returns within 16 cycles after an update of the
       entry; ``+test=faces``, 1,116 updates of a returned entry; no update
       within 16 cycles after a return in any run
   * - Accesses of different kinds requested in one cycle of the edge table
     - One kind is served a cycle in all six banks, in this order: the
       clearing after ``rst_n``, the remaining steps of an update, retire
       or placing write, the west return, the east return, a placing write, a
       retire, the west send, the east send, an update.
     - ``+test=faces``, 476 cycles with both returns requested;
       ``+test=stalls``, 405 with a return and an update
   * - Two sharers retire from one entry before its placing write
     - The second reads the unplaced count and sum and computes the same
       vertex; the placing write is idempotent.
     - ``+test=large``, 2,705 placing writes after two retire reads
   * - Both FIFOs of one reorder bank access it in one cycle
     - Reads go first, the even slice's before the odd slice's, then
       writes in the same order. A write that waits keeps the slice's
       record in its entry register, with ``rec_ready`` low to the slice.
     - ``+test=workload``, 326 write waits
   * - A reorder FIFO full while another strip lags
     - The FIFO holds ``rec_ready`` low, the slice's pending store fills
       and its lane's ``pt_ready`` falls. The records leave once the
       lagging strip's records or markers pass their keys; no beat is
       lost.
     - ``+test=large``, FIFO 1 full for 1,613 cycles with strip 2 held;
       ``+test=hold`` with ``rec_ready`` held
   * - Ring write during traffic
     - The shadow copy changes; the active copy changes only at the marked
       beat after a commit.
     - ``+test=ring``
   * - Ring write in the cycle in which a frame ends
     - As above: no slice changes its active copy before the commit's
       marked frame.
     - ``+test=ring``
   * - A second ring write to a station whose acknowledge has not returned
     - The station holds its own ready low until the acknowledge returns.
       The packet waits in the stations before it, each of which holds up
       to two packets, and the top's ``ring_in_ready`` falls once they are
       full. Nothing is lost, and writes take effect in ring order.
     - ``+test=ring``
   * - Two ring writes to one station while ``rst_n`` is low
     - The station takes the first, which waits for the main domain. The
       second waits as above. After the release the first is loaded, then
       the second is taken and loaded, so the shadow copy ends with the
       second.
     - ``+test=resets``, 52 writes taken by ``u_slice1`` under ``rst_n``
   * - A commit with slice writes still in the ring
     - The west station takes the commit when it reaches it, before the
       writes ahead of it have loaded. Each slice switches at the marked
       beat to the shadow copy that it holds when that beat passes its
       lane input. Lanes held until a read of the east station has
       returned therefore see every write. Otherwise the order is free,
       and slices that switch before their write loads compute the frame
       with the old values.
     - ``+test=resets``, 3 commits with packets in the ring; the held case
       is checked, the free order is not covered
   * - A second commit before any lane has started the marked frame
     - The mark moves to the first frame that no lane has started, which
       is the same frame, and the slices switch once.
     - ``+test=ring``
   * - A second commit after some lanes have started the marked frame
     - The lanes that have passed the mark have switched. The others lose
       their mark and switch only at the second commit's frame, so the
       frame between is computed with two configurations. The host must
       not commit again until every lane has started the marked frame.
     - Not covered.
   * - ``rst_n`` during a lane transfer
     - ``pt_ready`` falls with the asserted reset; the beat in flight is
       discarded with the frame.
     - ``+test=resets``
   * - ``rst_n`` with ``rec_valid`` high
     - ``rec_valid`` falls with the asserted reset; the beat is lost with
       the frame.
     - ``+test=resets``
   * - ``rst_n`` alone during a ring handshake
     - The ring keeps its registers. If the main domain has not loaded the
       write when the reset reaches the station, it loads the ring
       registers again after the release, since request and acknowledge
       differ. If it has, the shadow copy keeps its reset values until the
       next write to the station.
     - ``+test=resets``, asserted and released in each of the 21 ``clk``
       cycles of the handshake
   * - A write after ``rst_n`` alone
     - The write loads all four ring registers of its station, which kept
       their values through the reset.
     - ``+test=resets``, checked by the frame after the first sweep
   * - ``ring_rst_n`` alone during a ring handshake
     - The ring registers take their reset values and a packet still in
       the stations is lost. The main domain keeps its copies and follows
       the request toggle without loading; a load that happened before the
       reset reached it stays in the shadow copy.
     - ``+test=resets``, in both ``ring_clk`` cycles of the handshake
   * - A write after ``ring_rst_n`` alone
     - The write loads all four ring registers of its station, so the
       three registers not written take their reset values at the next
       commit.
     - ``+test=resets``, checked by the frame after the second sweep
   * - Both resets during a ring handshake
     - Both domains take their reset values and the write is lost.
     - ``+test=resets``, in each of the 21 ``clk`` cycles
   * - ``ring_rst_n`` released while ``rst_n`` is asserted
     - A station whose acknowledge differs from the cleared request holds
       its ready low, and after ``rst_n`` is released loads its ring
       registers, now at their reset values. The west station then gives
       one commit, which switches to the reset values.
     - ``+test=resets``, last segment
   * - ``ring_rst_n`` asserted with a packet on ``ring_out``
     - ``ring_out_valid`` can stay high for two ``ring_clk`` edges after
       the assertion. The receiver must ignore ``ring_out`` while
       ``ring_rst_n`` is low.
     - Not covered.
   * - A read of ``FRAMES`` in the ``ring_clk`` cycle in which it changes
     - Each bit of the count is synchronized on its own, so the response
       can mix old and new bits. Read ``FRAMES`` once the output is idle.
     - Not covered; RTL simulation cannot show it.
