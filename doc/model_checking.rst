Model checking
==============

Two Murphi models check the parts of Banteng-TVE where requests from two
slices meet.
``model/murphi/exchange.m`` follows the plane beats of one boundary as
messages between two slices, the merge table and the reorder.
``model/murphi/merge_pipeline.m`` follows the merge table pipeline cycle by
cycle.
Both are written from the specification (Merge table, Plane beats, Inclusion
window, Pending store, Reorder and Deadlock) and from the interface (slice
ports, plane beats).
They run at the smallest size at which requests collide.
``model/murphi/run_models.sh`` translates each model with rumur, compiles
the verifier with ``cc -O2 -mcx16`` and runs it with two threads and a limit
of 300 s.
The script fails when a tool is missing, when a verifier reports an error,
a deadlock, an unproved liveness property or a cover that was never hit,
and when a run times out.
A property proof on the RTL of ``tve_rec_out`` checks how the record output
finds the end of a frame (Record output frame end, below).

Boundary exchange
-----------------

The model holds the west and the east slice of one boundary.
Each slice takes its plane nodes in order and sends two beats for every
cell once it has passed its node there, in list order, on its own up bus.
Either side may take a node, send a beat or take a down beat at any time,
or stall for as long as it likes, as a starved lane would.
The merge table pairs beat i of both sides in entry i mod 4, with i counted
from reset across frames.
The first beat of a pair is written, the second reads the entry, adds the
two sums and puts one down beat on the channel to each slice.
Credit is low to a side that is two beats ahead at the table.
A node retires when its own slice has passed the next cell of the frame
and every beat up to beat 0 of that cell has come back.
The last node of a frame waits for the frame end and for both beats of its
own cell.
The pending store holds three nodes and the slice takes no node while it is
full.

Four start states share one run.

.. list-table::
   :header-rows: 1

   * - configuration
     - gap G
     - plane beats
     - reorder
   * - exchange
     - 1
     - exchanged
     - off, records leave at retirement
   * - exchange and reorder
     - 1
     - exchanged
     - two-record FIFO per side
   * - exchange and reorder
     - 3
     - exchanged
     - two-record FIFO per side
   * - reorder only
     - 5, just beyond the window of 4
     - not exchanged, each side closes its part
     - two-record FIFO per side

West cell c has key 2c and east cell c has key 2c + G, so the far side
reaches the cell of an edge G keys later.
In the reorder configurations a retiring node puts its record in its side's
FIFO and stops retiring while the FIFO is full.
A record leaves when the other side's FIFO head is larger, or, with that
FIFO empty, when the other side's marker reaches the record's key or the
other side has ended the frame.
The marker is the pending head's key less one, or the key of the last node
taken when the pending store is empty.
The frame-end beat follows once both sides have sent every record of the
frame, and no record of the next frame leaves before it.

.. list-table::
   :header-rows: 1

   * - quantity
     - design
     - model
   * - merge table entries
     - 128
     - 4
   * - beats a side may run ahead
     - 120
     - 2
   * - up beats in flight past the table's count
     - set by the credit loop
     - 3
   * - plane cells a side and frame
     - up to N x N
     - 3
   * - beats a cell
     - up to 2
     - always 2
   * - frames
     - any
     - 2, parity 0 and 1
   * - pending store
     - 128 nodes
     - 3 nodes
   * - reorder FIFO
     - 128 records
     - 2 records
   * - inclusion window
     - 63 keys
     - 4 keys
   * - down channel
     - fixed latency, no handshake
     - any delay, 6 beats deep

.. list-table::
   :header-rows: 1

   * - check
     - failure reported
   * - data
     - a returned sum differs from the west plus the east contribution of
       that beat
   * - order
     - a down beat's frame parity, cell or beat number differs from the
       oldest beat the slice has outstanding
   * - ownership
     - a first beat lands on an entry that holds an unmatched beat, or a
       second beat finds no beat of the other side with its parity, cell
       and beat number
   * - unexpected message
     - a down beat reaches a slice with no beat outstanding, or a down
       channel overflows
   * - record order
     - the reorder passes a record whose key is not above the last one of
       the frame
   * - deadlock
     - a state with no enabled rule, or a state from which the end of both
       frames (every node retired, both frame-end beats sent) cannot be
       reached
   * - coverage
     - a run in which no side is ever held by credit, neither side sends
       more than four beats, or no FIFO fills

The model leaves out the following.

- A beat carries one sum in place of the y and z slots with their counts,
  and the down beat returns the sum in place of the two vertices.
- A node waits for its own slice up to the next plane cell, not for any
  position up to 63 keys ahead, and interior nodes are not modelled.
- Only one boundary and two strips exist, so the reorder never waits for
  the other two slices.
- Markers reflect the slice state at once and the reorder has no output
  handshake.
- Empty frames, a frame-end beat apart from the last point, the wait of the
  edge-table updates on a far pending head, reset and configuration are
  absent.

Merge pipeline
--------------

The second model is a synchronous circuit that takes one clock cycle per
rule firing.
Every cycle the side whose slot comes next may load a beat into its
output register, provided it has beats left and the credit it sees is high.
The west output register holds a beat only in even cycles and the east one
only in odd cycles.
Each side sends six beats and the table has four entries.

.. list-table::
   :header-rows: 1

   * - cycle
     - model register
     - action
   * - 0
     - ``output``
     - slice up-bus output register
   * - 1
     - ``input``
     - merge input register
   * - 2
     - ``read``
     - register-file read, first or second beat decided, side count
       incremented
   * - 3
     - ``add``, ``read_data``
     - registered read word, forward from the write register, add
   * - 4
     - ``write``
     - table write for a first beat, vertex stage 1 for a second
   * - 5
     - ``quotient``
     - vertex stage 2
   * - 6
     - ``return_register``
     - return register
   * - 7
     - ``route``
     - route to the slice
   * - 8
     - ``arrive``
     - slice input register

A beat is a second beat when the other side's count already exceeds its
index.
The register file returns the old word when it is read and written at one
address in the same cycle.
The credit register is loaded every cycle from the side counts and the
slice samples it when it loads its output register.
There are no stalls in the table and the only bypass is the forward from the
write register into cycle 3.

.. list-table::
   :header-rows: 1

   * - check
     - failure reported
   * - forward
     - the word a second beat adds is not the first beat of its pair,
       whether it comes from the register file or from the write register
   * - stale read
     - as above, which also covers a register-file word read before the
       first beat's write
   * - ownership
     - a first beat writes an entry that still holds an unmatched beat
   * - latency
     - a down beat reaches the slice input register more or fewer than
       8 cycles after the second beat left its output register
   * - order and data
     - a down beat out of beat order or with a sum that misses a
       contribution
   * - slots
     - two beats in one cycle, or a beat outside its side's slot
   * - deadlock
     - a state from which some beat can no longer return
   * - coverage
     - no second beat forwarded from the write register, none read from
       the register file, no entry reused, or no side held by credit

The model leaves out frame parity, cell and beat-number fields, the two
slots of a beat, the vertex arithmetic (the sum passes through the vertex
stages), ``EDGE_LOG2`` and ``VERTEX_BITS``, reset and the electrical timing
of the register-file read.

Results
-------

The results below come from ``model/murphi/run_models.sh`` with rumur
2025.02.02.
Both runs report no error, every liveness property proved and every cover
hit.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
   * - ``exchange.m``
     - 359,748
     - 1,750,357
     - about 12 s
   * - ``merge_pipeline.m``
     - 5,864
     - 10,352
     - under 1 s

The checks were tried against changed copies of the models to make sure
they can fail.
Each copy is made with ``sed`` on the model line named below, translated
with ``rumur --threads 2 --deadlock-detection stuck``, compiled with
``cc -std=c11 -O2 -mcx16 ... -lpthread`` and run.

.. list-table::
   :header-rows: 1

   * - model
     - change
     - outcome
   * - ``merge_pipeline.m``
     - ``MARGIN : 1``
     - entry overwritten while holding an unmatched beat
   * - ``merge_pipeline.m``
     - ``forward := false``
     - second beat reads a stale word
   * - ``exchange.m``
     - ``IN_FLIGHT : MARGIN + 2``
     - entry overwritten while holding an unmatched beat
   * - ``exchange.m``
     - ``PENDING : 1``
     - deadlock
   * - ``exchange.m``
     - ``PENDING : 2`` and ``FIFO : 1``
     - no error, 32,168 states

With the credit loop of the pipeline model a side loads two more beats after
the last count that its credit reflects, so the margin must be at least two
beats.
Every two cycles added to that loop add one beat.
The design's margin of 8 beats leaves room for about twelve more cycles.

In the exchange model a pending store of two nodes and a FIFO of one record
already suffice, because a node waits for only one further cell of either
side.
The store of one node deadlocks at once, since the head waits for a cell
that cannot be taken.

A cover for a read and a write of one merge-table address in one cycle is
never hit.
Under slot alternation the beat two cycles behind a first beat comes from
the same side and has the next index, and credit keeps the same side's beat
four entries later out of the table.
The register file's old-word behaviour is modelled but never decides a
result.

Modelling decisions
-------------------

- The table decides first or second from its two side counts, since the
  register-file word has no valid bit.
  The ``held`` flag of an entry belongs to the checker only.
- The side counts advance in cycle 2, where the specification decides first
  or second.
  The credit register is loaded from them one cycle later.
- In the exchange model the credit sees only beats that have reached the
  table, and up to three beats of a side may be in flight, one more than the
  margin, which is the most that keeps entries safe.
- The beat index runs on across frames, so the second frame's beats reuse
  the first frame's entries.
- Every cell sends both beats, the largest number of beats for a node.
- The gap beyond the window is 5 rather than 4 because keys of two strips
  never coincide and west keys are even.
- Down beats may wait in their channel for any time, which includes the
  fixed latency of the design.
  The channel is deep enough for every beat a slice can have outstanding
  and an overflow is reported as an error.
- Idle fields (empty channel slots, free entries, empty stage registers) are
  undefined so that they do not multiply the states.
- Deadlock detection is set to states with no enabled rule, and a state
  that only repeats itself is caught by the liveness property instead.

Record output frame end
-----------------------

``tve_rec_out`` closes every frame with a frame-end marker.
The edge table shows the end of a frame only until its next frame starts,
so the record output also infers the end from a node or a position marker of
the next frame.
``tb/tve_rec_out_formal.sv`` proves that inference on the RTL of
``tve_rec_out`` with SymbiYosys.
``tools/rec_out_formal.sh`` (``make rec-out-formal``) runs the proof with
the ``abc pdr`` engine, which needs no depth, and the covers with
``smtbmc`` to 64 cycles.
It fails unless both tasks end in PASS and every cover is reached, so an
undecided proof (UNKNOWN) fails the script.

The harness stands in for the edge table, the retire engine and the
centroid, which follow these rules.

- Frames start in order, and a new frame starts only once the record output
  has closed the frame before the current one, as ``closed_frames`` tells
  the edge table.
- Nodes of the current frame enter a store of three, and the current frame
  ends only when no node of an older frame is stored.
- Stored nodes leave in order for a centroid that holds one node and offers
  it to the record output after any number of cycles.
  ``node_pending`` is high while the centroid holds a node and in the cycle
  in which a stored node is offered to it.
- Markers pass two registers, as in the edge table.
  With nodes stored they name the frame of the oldest one, or, while the
  head register is not loaded, any frame with valid and frame end low.
  With no node stored they name the current frame, with its frame end once
  the frame-end event is done and a free valid bit (a frame at key 0 has
  none).
- ``rec_ready``, every choice above and the marker bound are free in each
  cycle.
  In the drain below no frame starts and no node enters, the upstream ends
  its frame as soon as it may, stored nodes are offered and the centroid
  finishes in the next cycle, and ``rec_ready`` is high.

.. list-table::
   :header-rows: 1

   * - property
     - meaning
   * - parity
     - every record on ``rec_data`` carries the parity of the oldest frame
       whose frame-end marker has not left
   * - order
     - a segment record follows its node record and nothing else does, and a
       node record belongs to the oldest open frame
   * - frame end
     - a frame-end marker leaves only after the last node of its frame, and
       only once the upstream has ended that frame or started a later one;
       ``closed_frames`` counts exactly the frame-end markers sent and held,
       so no frame is closed twice
   * - handshake
     - ``rec_valid`` and ``rec_data`` hold until ``rec_ready``
   * - drain
     - 40 cycles into the drain every frame is closed and ``rec_valid`` is
       low

The covers reach a frame closed by a waiting node of the next frame, one
closed by a marker of the next frame, one closed by its own frame-end
marker, four frames closed, the upstream two frames past the last frame-end
marker sent, and a drain after three frames.

The proof leaves out the positions and bounds that the edge table computes
(bounds take two values), ``rst_n`` after the first cycle, every node field
but the frame bit, and more than three stored nodes.

The checks were seen to fail on changed copies of ``rtl/tve_rec_out.sv``
made with ``sed``, and the script was seen to fail on an undecided proof.

.. list-table::
   :header-rows: 1

   * - change
     - outcome
   * - ``& ~end_used`` dropped from the next-frame marker term
     - frame end fails at step 7 (the lingering end of one frame closes the
       next)
   * - ``idle &`` dropped from ``end_by_marker``
     - closed count fails at step 8 (a node and a frame end loaded together)
   * - ``end_by_node`` tied to 0
     - drain fails at step 49
   * - the next-frame marker term tied to 0
     - drain fails at step 48
   * - prove task on ``smtbmc`` to depth 5
     - induction fails, sby ends UNKNOWN with status 4 and the script fails

On RTL ``ca1d04c`` the proof passes in about 40 s and all six covers are
reached, the last at step 47.
