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
The lanes depend on each other.
A lane's ``pt_ready`` can stay low until the other lanes have delivered
beats of the same frame, because a record leaves only once every other slice
shows a larger key, a marker at or above its key or the end of the frame,
and a slice shows these only after beats of its own lane.
The host must offer each lane's beats without waiting for another lane to
take its beats.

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
     - the slice's lane; ``pt_ready`` is a flop output that falls one
       ``clk`` edge after ``rst_n`` and rises one edge after its release,
       and the top gates ``pt_valid`` with the slice's ``rst_n``
   * - ``bw_up_valid``, ``bw_up_data``
     - out
     - 1, 71
     - west-side up beats, odd cycles only
   * - ``bw_dn_valid``, ``bw_dn_data``
     - in
     - 1, 20
     - a return from the west merge table
   * - ``bw_dn_limit``
     - in
     - 1
     - ``bw_dn_data`` carries the west merge table's limit
   * - ``be_up_valid``, ``be_up_data``
     - out
     - 1, 71
     - east-side up beats, even cycles only
   * - ``be_dn_valid``, ``be_dn_data``, ``be_dn_limit``
     - in
     - 1, 20, 1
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
A slice sends a data beat only at a position below the last limit that it
has received on the matching down bus, and a progress beat at most one
below it.
Down beats arrive with no handshake.
``dn_valid`` and ``dn_limit`` are never high in the same cycle.
Slice 0's ``bw_dn_limit`` and slice 3's ``be_dn_limit`` are tied to 0,
like their ``dn_valid``, because those sides have no neighbor.

Merge table ports
-----------------

Each ``tve_merge`` serves one boundary: its west side faces the west
slice's ``be`` buses and its east side the east slice's ``bw`` buses.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - main clock and the top's pipelined reset
   * - ``west_up_valid``, ``west_up_data``
     - in
     - 1, 71
     - up beats of the west slice, even cycles only
   * - ``west_dn_valid``, ``west_dn_data``
     - out
     - 1, 20
     - return to the west slice, or its limit
   * - ``west_dn_limit``
     - out
     - 1
     - ``west_dn_data`` carries the limit
   * - ``east_up_valid``, ``east_up_data``
     - in
     - 1, 71
     - up beats of the east slice, odd cycles only
   * - ``east_dn_valid``, ``east_dn_data``, ``east_dn_limit``
     - out
     - 1, 20, 1
     - to the east slice, as for the west side

A table drives ``dn_limit`` with its current limit in every cycle in which
that side has no return, including the cycles of its clear after
``rst_n``.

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
An empty frame-end beat's ``first``, ``last``, ``y``, ``z`` and offset
fields are ignored.

Up beat
-------

An up beat is a data beat or a progress beat.
Positions are running positions (:doc:`specification`, Plane beats).

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 9:0
     - running position
   * - 12:10
     - ``EDGE_LOG2`` of the beat's frame
   * - 14:13
     - ``VERTEX_BITS`` of the beat's frame
   * - 15
     - y slot used
   * - 26:16
     - y slot count, 0 when this side has no entry for the edge
   * - 42:27
     - y slot sum
   * - 43
     - z slot used
   * - 54:44
     - z slot count
   * - 70:55
     - z slot sum

The used bits follow the slot table and do not depend on occupancy.
A data beat has at least one used bit set and is sent only at a position
where a slot holds an edge with an entry on this side.

Progress beat
-------------

A progress beat has both used bits 0.
Only bits 9:0 are meaningful, the position that the side has passed, and
every other bit is 0.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 9:0
     - last position passed
   * - 15, 43
     - 0, 0
   * - 70:44, 42:16, 14:10
     - 0

Return (down)
-------------

A return has ``dn_valid`` 1 and goes to each side that sent a data beat at
its position.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 9:0
     - running position
   * - 10
     - y slot used
   * - 11
     - y vertex present
   * - 14:12
     - y vertex
   * - 15
     - z slot used
   * - 16
     - z vertex present
   * - 19:17
     - z vertex

Present and vertex bits are 0 in a slot that is not used.

Limit (down)
------------

A limit has ``dn_limit`` 1 and ``dn_valid`` 0.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 9:0
     - limit L, a running position
   * - 19:10
     - 0

Merge table entry
-----------------

Each entry of a merge table's 128 x 64 register file holds the beat that
waits at one position.
An entry is empty when its waiting bit is 0.
The clear after ``rst_n`` writes every entry 0, and a consumed entry is
written with its waiting bit 0.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 10:0
     - y count
   * - 26:11
     - y sum
   * - 37:27
     - z count
   * - 53:38
     - z sum
   * - 54
     - y slot used
   * - 55
     - z slot used
   * - 58:56
     - ``EDGE_LOG2``
   * - 60:59
     - ``VERTEX_BITS``
   * - 61
     - side of the waiting beat, 1 for the east slice
   * - 62
     - waiting
   * - 63
     - 0

Records
-------

A slice sends a node as two consecutive records, the node record and then
the segment record, and sends markers between nodes.
A position marker is sent only when it differs from the last marker sent
in the same frame, so the first marker of every frame is always sent.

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
The first frame after ``rst_n`` has parity 0, and the parity alternates with
each frame.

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
A response has the write bit 0 and the data bits above the register's field
0.
A read of an address that the register table does not list returns 0.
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
Rows of the release 1.1 exchange name the run that is to reach them and
carry no count until that run is recorded.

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
   * - A data beat at a position that the other side has passed, with
       the other side's beat waiting there
     - The beat reads the entry, adds the two sides' counts and sums slot by
       slot, writes the entry empty and returns the vertices to both
       slices, 8 cycles after it left its slice.
     - ``+test=faces``
   * - A data beat at a position that the other side has passed without a
       beat there
     - The beat reads an empty entry, completes alone with its own sums and
       returns to its own slice only, 8 cycles after it left.
     - ``+test=surface``
   * - A data beat at a position that the other side has not passed
     - The beat is written into the entry as waiting, with its side, and
       returns nothing yet.
     - ``+test=faces``
   * - A waiting beat and the other side's beat at the same position in
       consecutive cycles
     - The second beat's read is forwarded from the first's write register;
       the vertex counts both.
     - ``+test=workload``
   * - Read and write of one merge-table address in one cycle
     - Cannot occur. The other side's beat at the same position arrives an
       odd number of cycles after a waiting beat, so it reads one cycle
       before the write (forwarded) or after it. The walker sees a position
       only through B, two cycles behind Q, and so reads an entry at the
       earliest one cycle after its write, and a completing beat keeps its
       Q one below its position until it has written the entry empty. The
       register file would return the old word and the forward path the
       new one.
     - none in any run
   * - Both up buses of one merge table valid in one cycle
     - Cannot occur, because of the slot parity. The merge input register
       would take the west-side beat and lose the east-side one.
     - none in any run
   * - An arriving data beat and the release walker in one cycle
     - The data beat takes the pipeline. The walker waits for a cycle in
       which the merge input register holds no data beat; a progress beat
       leaves the cycle to the walker.
     - ``+test=surface``
   * - An arriving data beat and the release walker on one entry
     - Cannot occur. The walker reads entry q only once both sides have
       passed q, after which neither sends a beat at q, and a beat at a
       position 128 higher lies above the limit while q can still be read.
     - none in any run
   * - A waiting entry passed by the other side's progress
     - The walker reads it, completes it alone with its own sums, writes it
       empty and returns it to its own side only, at most 373 cycles after
       the releasing beat left its slice.
     - ``+test=faces``, ``+test=stalls``
   * - Many waiting entries released by one progress beat
     - The walker reads them one a free cycle in position order and skips
       groups of eight with no waiting entry, so they return one a cycle at
       most, out of order with the completing beats around them.
     - ``+test=stalls``
   * - A frame end with one side's beats waiting
     - The other side's frame-end progress beat (R + P - 1) passes every
       position of the frame, so the walker releases them all before either
       side's next frame can need their entries.
     - ``+test=faces``
   * - Two frames in flight in one table
     - The next frame starts at a multiple of 128 above the last, so its
       positions take entries of their own inside [H, H + 118], and the
       walker passes the unused positions between frames in one jump when
       no entry waits.
     - ``+test=workload``, ``+test=faces``
   * - A completing beat's return and a released return on one down bus
     - Cannot occur in one cycle. A released completion only fills a
       pipeline slot that no arriving beat took, so the completing beat's
       return keeps its 8 cycles and the released one takes another down
       cycle.
     - none in any run
   * - A return and a limit on one down bus in one cycle
     - The return is sent and the limit waits for the next cycle without a
       return. The slice keeps its older limit meanwhile, which is safe
       because L only rises.
     - ``+test=faces``
   * - A side's next data beat at or above its limit
     - The walk stops at the limit and the side reports progress up to one
       below it. The beat leaves once the table's oldest entry has risen
       and a higher limit has arrived; the lagging side is never held.
     - ``+test=faces``
   * - An arriving beat during the clear after ``rst_n``
     - Cannot occur. The table's clear starts in the same cycle as the
       slices' 256-cycle bank clear and ends 128 cycles before it, and no
       slice sends a beat during its bank clear. The walker reads nothing
       because its count is 0, and the limit is 119.
     - none in any run
   * - ``rst_n`` in mid-exchange
     - Both slices and the table reset in the same cycle, so every beat and
       return in flight is lost on both sides at once. Waiting entries stay
       in the register file until the clear writes them empty, and both
       sides start again at position 0.
     - ``+test=resets``
   * - Returns to both sides of a slice in one cycle
     - Both are queued. The bank schedule writes the west return before the
       east one, and each side's queue of 4 holds every beat that the side
       has sent and not written back, because a side keeps at most 4 data
       beats outstanding, so nothing is lost.
     - ``+test=faces``
   * - A return and a node update on one bit of the live plane-edge map
     - Cannot occur. A beat is sent only after the slice has passed the last
       included sharer of its edges, so every update of its bit comes
       before the return, and the set bits span fewer than 64 cells.
     - none in any run
   * - A returned vertex and a contribution to the same edge-table entry
     - A slice sends an edge only after it has passed the edge's last
       included sharer, so the return is written after every contribution
       to the edge. A later edge that takes the entry finds it placed and
       starts from the node's values, and the reuse wait keeps its update
       behind the return.
     - ``+test=faces``, updates of a returned entry; no return within 16
       cycles after an update of the entry and no update within 16 cycles
       after a return in any run, because a beat waits for its walk, checks,
       send read and slot and then the round trip of 8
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
     - Every station's acknowledge follows the cleared request while the
       ring is in reset, so no station loads a stale toggle after ``rst_n``
       is released and the west station gives no commit. The active copies
       keep the reset values until the host commits. A packet taken after
       the ring's release is loaded after the release of ``rst_n``.
     - ``+test=release_order``; ``+test=resets``, last segment
   * - ``ring_rst_n`` asserted with a packet on ``ring_out``
     - ``ring_out_valid`` can stay high for two ``ring_clk`` edges after
       the assertion. The receiver must ignore ``ring_out`` while
       ``ring_rst_n`` is low.
     - Not covered.
   * - A read of ``FRAMES`` in the ``ring_clk`` cycle in which it changes
     - Each bit of the count is synchronized on its own, so the response
       can mix old and new bits. Read ``FRAMES`` once the output is idle.
     - Not covered; RTL simulation cannot show it.

Requests that meet in release 1.2
---------------------------------

Release 1.2 reloads each slice station's shadow copy after ``rst_n``
(specification, Reload after ``rst_n``).
The rows below replace the rows of the same case above, and every other
row holds as written.
The bench runs named here were those of the release 1.2 copy, built at
``af50a17`` from the patches in ``eco/``; since the fold they run on the
tree.

.. list-table::
   :header-rows: 1

   * - case
     - outcome
     - bench run
   * - ``rst_n`` alone with no write in flight
     - The station reloads the shadow copy from its ring registers after
       the release, so the first commit after it switches to the values
       written before the reset.
     - ``+test=reload``, first segment and the ``rst_n`` sweep
   * - ``rst_n`` alone during a ring handshake
     - The ring keeps its registers. A write that the main domain had not
       loaded when the reset reached the station is loaded after the
       release, and that load is the reload. A write that it had loaded is
       loaded again by the reload. The shadow copy ends with the ring
       registers.
     - ``+test=reload``, second segment and the ``rst_n`` sweep
   * - A write after ``rst_n`` alone
     - The write loads all four ring registers of its station. The shadow
       copy already holds the other three, so no older value returns.
     - ``+test=reload``, third segment
   * - A ring write taken in the ``ring_clk`` cycle in which the reload is
       answered
     - Write and answer merge into one toggle, and the one load copies all
       four ring registers, the new value included.
     - ``+test=reload``, write sweep
   * - ``rst_n`` asserted again before the reload has loaded
     - ``reload_wanted`` stays set, and one reload follows the last
       release. A second answer, where the ring side gives one, loads the
       same values.
     - ``+test=reload``, fourth segment
   * - ``COMMIT`` sent at once after ``rst_n``
     - Each slice's lane input takes the marked beat and holds it until
       that slice's reload has loaded, then switches to the ring registers'
       values. The beats behind it wait in the lane, and the port's
       ``pt_ready`` falls only once the lane's entries are full.
     - ``+test=reload``, fifth segment
   * - ``COMMIT`` in the west station's handshake when ``rst_n`` arrives
     - If the west station had not loaded the commit, it loads it at the
       ninth ``clk`` edge after the release of the ``rst_n`` port, and the
       commit marks the first frame of which no lane has taken a beat by
       the tenth edge. A frame whose first beat is taken at the tenth edge
       or earlier, such as one offered across the release, runs with the
       reset values, and the next frame is marked unless it too has
       started by then. A frame whose first beat is taken from the eleventh
       edge on is marked itself. The marked beat is held as above and
       switches to the ring registers' values. If the west station had
       loaded the commit, the reset discards it as in release 1.1, and the
       reset values stay active until the next commit.
     - ``+test=reload``, sixth segment
   * - ``ring_rst_n`` asserted during the reload
     - The ring registers take their reset values and marked beats are not
       held while the ring is held in reset. In a slice whose reload had
       not loaded, the held marked beat is released and its frame runs
       with the reset values, and after the ring's release the reload
       loads the reset values. A slice whose reload had loaded keeps the
       written values, so the marked frame can mix the two (Integration
       notes, Resets).
     - ``+test=reload``, seventh segment and the ``ring_rst_n`` sweep
   * - Both resets, released together or in either order
     - No station loads a stale toggle, and the west station gives no
       commit. A reload follows the release of both and loads the ring
       registers, which hold their reset values unless the ring has taken
       writes since its release. Every slice keeps the reset values active
       until the host's own commit.
     - ``+test=reload``, sweep of both resets; ``+test=release_order``;
       ``+test=resets``, last segment
