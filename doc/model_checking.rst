Model checking
==============

Two Murphi models check the boundary exchange of release 1.1, in which the
merge table pairs plane beats by running position.
``model/murphi/exchange.m`` follows the beats, progress beats, returns and
limit of one boundary as messages between the west slice, the east slice
and the merge table.
``model/murphi/merge_pipeline.m`` follows the merge table cycle by cycle.
Both are written from the specification (Plane beats, Merge table,
Deadlock, Resets and clocks) and run at the smallest size at which beats
collide in an entry, one side skips positions and two frames are in flight.
A third model, ``model/murphi/reload.m``, checks the release 1.2 reload of
the configuration after ``rst_n`` (Configuration reload after ``rst_n``,
below).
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

Each side runs its plane sequencer over two frames.
The walk examines one plane cell (two places) at a time and decides there
whether each place carries a beat of this side.
This is the same as the edge table setting the bits earlier, because the
bits of a cell are final once the slice has passed it.
A cell is examined only when its second place lies below the limit L, and
only while fewer than two examined beats are unsent, so a side holds at most
three beats between the walk and its up bus (candidate, send read and send
buffer).
Beats leave in position order.
When the up bus is free the side may instead send a progress beat at u - 1,
where u is its first unsent beat or else the walk pointer, provided u - 1
lies above its last report.
The obligation pointer passes places without a beat and places whose return
has arrived.
A frame ends for a side when the walk and the obligation pointer have
reached the end of the frame and the frame-end progress has been sent.
The next frame then starts at the next multiple of the entry count.

The table takes one beat at a time from either up bus.
A progress beat at p sets P and Q of its side to p.
A data beat at q completes at once when the other side has passed q, pairs
with that side's waiting beat in entry q mod 4 if there is one, and sets
Q = q - 1.
Otherwise it is written into the entry as waiting and sets Q = q.
With no waiting entry the walker jumps to B + 1, where B is the lower of the
two Q.
Otherwise it reads the positions up to B one at a time and releases each
waiting beat it finds.
A completion sends one return to each side that sent a beat at that
position, and the returns of a side arrive in any order.
The limit is L = H + 3 above the walker H.
The sides read the table's current L, which allows every walk that a late L
allows.

.. list-table::
   :header-rows: 1

   * - quantity
     - design
     - model
   * - merge table entries
     - 128
     - 4
   * - frames start at multiples of
     - 128
     - 4
   * - limit above the walker
     - 119
     - 3
   * - running positions
     - modulo 1024
     - modulo 32
   * - places of a frame
     - 32, 128 or 512
     - 2 or 4
   * - frames
     - any
     - 2
   * - unsent beats of a side
     - candidate, send read, send buffer
     - 3
   * - up bus
     - one register a side
     - one beat a side
   * - down bus
     - fixed latency
     - any delay and order

The frame stride equals the entry count as in the design, so the second
frame reuses the entries of the first.
A frame of four places fills the stride as a frame of N = 8 does, and the
limit then holds a side inside a frame as well as across frames.
A frame of two places leaves the rest of the stride unused as a frame of
N = 4 does.
Running positions cover eight strides in both, so the signed compare sees
the same number of frames.
Ownership needs the positions from H to L - 1 to fall in distinct entries,
which holds for any limit offset up to the entry count.
The table here acts in one step, so the entries that the design keeps spare
are needed only by the group map and the pipeline (Merge pipeline, below).
The model keeps one of its four spare.

The run has these start states:

- two frames of four places from position 0;
- a frame of two places from position 28 and a frame of four from 0, so the
  running positions wrap between the frames;
- 81 states after ``rst_n`` in mid-exchange, in which each entry is empty or
  holds a stale waiting beat of either side.
  The table clears one entry a step, and neither slice sends until all four
  are clear.

.. list-table::
   :header-rows: 1

   * - check
     - failure reported
   * - ownership
     - a waiting beat is written over a waiting entry, an entry read for a
       pair holds another position or a beat of the sender, or a waiting
       entry lies outside [H, L)
   * - data
     - the sides of a completion differ from the sides that have a beat at
       that position, a position completes twice, or a completion comes
       before both sides have passed its position
   * - order
     - a side's beat reaches the table at or below its last report, a data
       beat lies at or above L, a return arrives outside the frame of the
       sequence, the obligation pointer passes a beat that has not
       returned, or the walker moves back
   * - reset
     - a stale entry pairs or is released
   * - deadlock
     - a state with no enabled rule, or a state from which the end of both
       frames (both sequences done, both up buses empty) cannot be reached
   * - coverage
     - no side is ever held by its limit, no beat of the second frame waits
       while a side is still in the first, the walker never releases a beat,
       or no side gets its returns out of position order

The model leaves out the following.

- Cycle timing: the up slots, the send-read rate, the pipeline stages of the
  table, the delay of B and the group map.
  These are in the merge pipeline model.
- Counts, sums, vertices, ``EDGE_LOG2`` and ``VERTEX_BITS``.
  The data of a completion is the set of sides that contributed.
- The slot rule and the edge-table updates.
  Any occupancy is allowed, including places that are structurally empty.
- The width of the live plane-edge map, the reuse window, node retirement
  and the pending store.
- Frames of N = 16, which span four strides, frames that are not exchanged,
  and more than two frames.
- The reset pipelines.
  That no slice sends before the clear is done follows from the cycle counts
  (128 cycles for the table, 256 for the slices, from the same ``rst_n``).

Merge pipeline
--------------

The second model is a synchronous circuit that takes one clock cycle per
rule firing.
Every cycle the side whose slot comes next may load its output register
with a data beat at its next position or one beyond it, or with a progress
beat up to two beyond it, always below its limit register.
The west output register holds a beat only in even cycles and the east one
only in odd cycles.
Each side reports positions 0 to 7, and its last beat lies at 7.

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
     - merge input register: at once or waiting decided, P and Q set, for a
       waiting beat the count incremented and its group bit set
   * - 2
     - ``read``
     - register-file read for the beat or for the walker
   * - 3
     - ``add``, ``read_data``
     - registered word or forward from the write register, pair or release
       decided, count decremented
   * - 4
     - ``write``
     - register-file write (waiting word or empty word), vertex stage 1
   * - 5
     - ``quotient``
     - vertex stage 2
   * - 6
     - ``down[side][0]``
     - return register, the limit L when it holds no return for that side
   * - 7
     - ``down[side][1]``
     - route to the slice
   * - 8
     - ``down[side][2]``
     - slice input register, return or limit register loaded

B passes two registers after the lower of the two Q, so the walker in cycle
t sees the Q of cycle t - 2.
In every cycle the walker does one of the following:

- with a count of zero, it jumps to B + 1 and clears the group map;
- with H at or below B and the group bit of H clear, it skips to the next
  group start, not past B + 1;
- with the group bit set and no data beat in the input register, it puts a
  read of entry H into the read stage, increments H and clears the group bit
  when H leaves the group.

The word read for the walker is known in cycle 3.
A waiting word is released there, and an empty word ends the read.
The register file returns the old word when one address is read and written
in the same cycle.
There are no stalls, and the only bypass is the forward from the write
register into cycle 3.

.. list-table::
   :header-rows: 1

   * - quantity
     - design
     - model
   * - merge table entries
     - 128
     - 4
   * - entries a group bit
     - 8
     - 2
   * - group bits
     - 16
     - 2
   * - limit above the walker
     - 119
     - 3
   * - positions
     - running, modulo 1024
     - 0 to 7 a side
   * - slice bank clear after ``rst_n``
     - 256 cycles
     - 8 cycles
   * - table clear after ``rst_n``
     - 128 cycles
     - 4 cycles

The group map folds the groups modulo the number of bits, so a beat waiting
in the group of H plus the entry count marks the bit of H's group.
The walker clears that bit when it leaves the group, and the beat is then
never released.
A side sends below H + 119, and H can lie up to seven above the start of its
group, so no waiting beat reaches the folded group of H while the offset is
at most 128 - 8 + 1 = 121.
The design's 119 leaves two positions spare.
The same bound in the model is 4 - 2 + 1 = 3, and the model runs at it.
A late limit is always lower, so the limit needs no further margin for its
own delay.
The model loads the output register straight from the limit register, which
is faster than any slice.

A waiting beat in the input register in cycle t is written in cycle t + 3
and can be read from cycle t + 4.
The first beat that can report past it comes from the other side in cycle
t + 1, so the walker can read its entry in cycle t + 4 at the earliest with B
delayed by one cycle and in cycle t + 5 with two.
A completing beat sets Q = q - 1, so the walker reaches its entry only after
that side's next beat.
With B delayed by two cycles either of these rules alone keeps the walker off
an entry whose write is in flight.

.. list-table::
   :header-rows: 1

   * - check
     - failure reported
   * - data
     - the sides of a result differ from the sides that sent a data beat at
       that position, whether the partner comes from the register file or
       from the write register
   * - exactly once
     - a result reaches a side with no beat outstanding at that position
   * - ownership
     - a waiting word is written over a waiting entry, a pairing word holds
       another position or a beat of the sender, a waiting entry lies
       outside [H, L), or the group bit of a waiting entry is clear
   * - walker
     - the walker reads an entry with a data beat in the input or add stage,
       or any write in the write register, at the same address
   * - latency
     - a result for a completing beat reaches the slice input register more
       or fewer than 8 cycles after the beat left its output register
   * - order
     - a beat at or below its side's last report, or a limit that falls
   * - slots and ports
     - two beats in one cycle, a beat outside its side's slot, or a clear
       write together with another write
   * - reset
     - a stale entry pairs or is released
   * - deadlock
     - a state from which some beat can no longer return or a side can no
       longer reach position 7
   * - coverage
     - no partner forwarded, none read from the register file, no release,
       no side with a release and a completing result on its down bus
       together, no entry reused, or no side held by its limit

One read a cycle and one return to a side a cycle hold by construction,
since every stage holds one beat or one walker read.

The model leaves out frames (one run of positions 0 to 7 a side), the
running-position wrap, the vertex arithmetic, counts and sums, the slice's
walk and send read, and progress beats at or above the limit register.
It starts after the clear or after ``rst_n`` with every entry holding a
stale beat (all west, all east, or alternating).

Results
-------

The results below come from ``model/murphi/run_models.sh`` with rumur
2025.02.02 on two threads.
Both runs report no error, every liveness property proved and every cover
hit.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
   * - ``exchange.m``
     - 1,790,506
     - 8,178,735
     - 81 s
   * - ``merge_pipeline.m``
     - 504,882
     - 1,107,529
     - 16 s

In the exchange model about a quarter of the time goes to the search and the
rest to the liveness proof.

The checks were tried against changed copies of the models.
Each copy was translated with ``rumur --threads 2 --deadlock-detection
stuck``, compiled with ``cc -std=c11 -O2 -mcx16 ... -lpthread`` and run.

.. list-table::
   :header-rows: 1

   * - model
     - change
     - outcome
   * - ``exchange.m``
     - ``OFFSET : ENTRIES + 1``
     - entry overwritten while waiting (13 steps)
   * - ``exchange.m``
     - a data beat completes at once only when the other side has passed
       beyond it (``> 0`` for ``>= 0``)
     - entry overwritten while waiting (6 steps)
   * - ``exchange.m``
     - progress at the walk pointer less one, ignoring beats in the send
       read or send buffer
     - beats out of position order (5 steps)
   * - ``exchange.m``
     - B as the higher of the two Q
     - completion before both sides have passed the position (4 steps)
   * - ``exchange.m``
     - clear writes no entry
     - stale entry pairs (10 steps)
   * - ``merge_pipeline.m``
     - ``MARGIN : 0``
     - group of every waiting entry marked (20 cycles)
   * - ``merge_pipeline.m``
     - no forward from the write register
     - result misses a contribution (7 cycles)
   * - ``merge_pipeline.m``
     - B taken from the current Q, no delay
     - walker reads an entry whose write is in flight (6 cycles)
   * - ``merge_pipeline.m``
     - B delayed one cycle and Q = q for a completing beat
     - walker reads an entry whose write is in flight (18 cycles)
   * - ``merge_pipeline.m``
     - the count-zero clear of the group map wins over the set of an
       arriving beat
     - group of every waiting entry marked (6 cycles)
   * - ``merge_pipeline.m``
     - clear writes no entry
     - stale entry pairs (14 cycles)
   * - ``merge_pipeline.m``
     - B delayed one cycle
     - no error, 436,470 states
   * - ``merge_pipeline.m``
     - Q = q for a completing beat
     - no error, 504,272 states
   * - ``merge_pipeline.m``
     - an added cover that is never hit
     - cover not hit, verifier exits with status 1

In the margin trace the east side's beat at 4 waits in entry 0 and marks
group 0 while H = 1, and H then leaves group 0 and clears the bit.

A progress beat can lie at or above the side's limit register.
When a frame has fewer places than the stride, the first unsent position of
the next frame's sequence is that frame's start, and the progress beat one
below it can reach L (in the model, frame 0 of two places with no west beat,
then progress at 3 with L = 3).
The table needs no bound on progress, and with an assertion against it
removed the exchange model passes.
The RTL sequencer nevertheless reports at most L - 1 (Plane beats in the
specification), which the model's behaviour includes.
The pipeline model with progress not held below the limit register
explores 11.15 million states without error, but its liveness proof does not
finish within 300 s.

Modelling decisions
-------------------

- The walk examines a cell only when its second place lies below L, so a data
  beat always lies below L.
  The RTL walk also skips clear places up to 256 past L, which changes no
  beat, because its progress is held at L - 1, where the model's walk stops.
- Pairing decrements the count of waiting entries, as a release does.
- A completing beat pairs only with a waiting entry of the other side.
  A waiting entry of its own side is an ownership error, except a stale one,
  which the table ignores and writes empty.
- A waiting beat takes the read stage without reading, so the walker cannot
  use that cycle.
- The count and the group bit of a waiting beat are set in cycle 1.
  A group bit set in a cycle wins over a clear in the same cycle, from the
  count-zero jump or from the walker leaving the group.
  Otherwise the first beat to wait in an empty table loses its bit.
- The forward path takes any write in the write register, waiting or empty.
- The limit rides the return register of a side in every cycle without a
  return for that side and loads the limit register at the slice input
  register.
- In the exchange model the next frame's sequence starts only after the
  obligation pointer has reached the end of the frame, so returns map to
  the sequence's own frame.
- A progress beat may be sent while a data beat waits in the send buffer,
  which covers the design's choice of the data beat.
- Returns of a side may arrive in any order and after any delay, which
  includes the fixed latency of the down bus.
- Idle fields (empty stages and buses, free entries, unexamined places and
  finished frames) are undefined.
  A returned beat is set back to no beat when the obligation pointer passes
  it (exchange) or when its result arrives (pipeline), so that history does
  not multiply the states.
- Deadlock detection is set to states with no enabled rule, and a state that
  only repeats itself is caught by the liveness property instead.

Record output frame end
-----------------------

``tve_rec_out`` closes every frame with a frame-end marker.
The edge table shows the end of a frame only until its next frame starts,
and not at all when the next frame starts while a node of the frame is
pending, so the record output also infers the end from a node of the next
frame, or from a marker of the next frame that has a bound, a frame end or
``marker_current``, the edge table's flag for a marker that shows its current
frame with no node of an earlier frame pending.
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
  ``marker_current`` is set with no node stored once a frame has started,
  and with nodes stored when the head register is loaded and the oldest
  stored node has the parity of the current frame.
- ``rec_ready``, every choice above and the marker bound are free in each
  cycle.
  In the drain below no frame starts or ends and no node enters, as when
  the end of the upstream's current frame waits on other slices; stored
  nodes are offered, the centroid finishes in the next cycle, and
  ``rec_ready`` is high.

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
     - 40 cycles into the drain every frame that the upstream has ended is
       closed, also when its next frame has started and does not end, and
       ``rec_valid`` is low or carries a position marker of the open frame

The covers reach a frame closed by a waiting node of the next frame, one
closed by a marker of the next frame, one closed by its own frame-end
marker, one closed by a next frame's marker with only ``marker_current``
set, four frames closed, the upstream two frames past the last frame-end
marker sent, and a drain after three frames.

The proof leaves out the positions and bounds that the edge table computes
(bounds take two values), ``rst_n`` after the first cycle, every node field
but the frame bit, and more than three stored nodes.
It takes the marker rules above as given: that the edge table's
``marker_current`` follows them rests on reading its RTL (the retire engine's
``out_valid`` and the pending store show every node not yet sent to the
centroid) and on the bench runs, and is not proved.

The checks were seen to fail on changed copies of ``rtl/tve_rec_out.sv``
made with ``perl``, at ``0c9678b``, and the script was seen to fail on an
undecided proof at ``ca1d04c``.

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
     - drain fails at step 47
   * - the next-frame marker term tied to 0
     - drain fails at step 51
   * - ``marker_current`` dropped from the next-frame marker term, which is
       the inference of ``tve_rec_out`` before ``0c9678b``
     - drain fails at step 45 (a frame's end never shown, and its next
       frame not ending)
   * - prove task on ``smtbmc`` to depth 5 (at ``ca1d04c``)
     - induction fails, sby ends UNKNOWN with status 4 and the script fails

On RTL ``0c9678b`` the proof passes in 30 s and all seven covers are
reached, the last at step 48.

Configuration reload after ``rst_n``
------------------------------------

``model/murphi/reload.m`` checks the release 1.2 reload of a slice station
(specification, Reload after ``rst_n``) in the form revised after the
release 1.2 review, ahead of its RTL.
It follows one slice station's write handshake and reload in both clock
domains, one edge at a time, together with the marked beat in front of the
slice's lane input.

Each rule firing is a ``clk`` edge, a ``ring_clk`` edge or both edges at
once, in any order, with at least three ``clk`` edges in every ``ring_clk``
cycle.
Every synchronizer is two flops.
In a step with both edges, the first flop of each synchronizer whose input
changes in that step takes the old or the new value, each on its own, and
the load's copy of the ring registers is sampled in the same way.
Both resets are synchronous to their own clock and can be asserted or
released at any of its edges.
A run starts with both resets asserted, and with the acknowledge and the
ring reset synchronizer each at 0 or 1.
After their release it can apply two more ``rst_n`` pulses and one more
``ring_rst_n`` pulse.

.. list-table::
   :header-rows: 1

   * - domain
     - model register
     - RTL
   * - ``clk``
     - ``request_meta``, ``request_main``
     - ``u_request_sync``
   * - ``clk``
     - ``running_meta``, ``ring_running``
     - ``u_ring_reset_sync``, not cleared by ``rst_n``
   * - ``clk``
     - ``settled``
     - ``settled``, as a count from 0 to 2
   * - ``clk``
     - ``acknowledge``
     - ``acknowledge``, not reset by ``rst_n``
   * - ``clk``
     - ``reload_wanted``
     - new flop, set while ``rst_n`` is asserted and cleared by a load
   * - ``clk``
     - ``reload_request``
     - new flop, cleared while ``rst_n`` is asserted, otherwise
       ``settled[1] & reload_wanted & ~load``
   * - ``clk``
     - ``shadow``
     - shadow copy (``g_shadow``)
   * - ``clk``
     - ``waiting``
     - marked beat offered to the lane input while its ``pt_ready`` is low
   * - ``ring_clk``
     - ``settled``
     - ``ring_settled``, as a count from 0 to 2
   * - ``ring_clk``
     - ``request``
     - ``request``, toggled on ``write_take | reload_answer``
   * - ``ring_clk``
     - ``acknowledge_meta``, ``acknowledge_ring``
     - ``u_acknowledge_sync``
   * - ``ring_clk``
     - ``reload_meta``, ``reload_ring``
     - ``u_reload_sync`` on ``reload_request``, cleared by ``ring_rst_n``
   * - ``ring_clk``
     - ``registers``
     - the four ring registers
   * - ``ring_clk``
     - ``offered``
     - write packet waiting at the station's input

The ring registers are one register that holds the number of the last write
taken, with 0 standing for the reset values.
The shadow copy holds the number that it loaded last.
A write packet waits at the station's input until ``in_ready`` is high and
is lost at ``ring_rst_n``.
The skid entry of the hop register is taken as empty.

The west station and the ingress are not modelled.
A marked beat is taken by the lane input at any ``clk`` edge after the
first one that sees ``rst_n`` released, since the lane's ready is a
register that ``rst_n`` clears, and when no other marked beat is held.
The lane input's other entries are taken as empty.
The beat switches at the first edge at which ``reloaded`` is high, and
until then it is held at the lane input's head.
``rst_n`` clears a held beat with the frame.
Release 1.2's model let the beat wait in front of the lane input, with the
lane's ready low, and offered it from the first edge after the release.

.. list-table::
   :header-rows: 1

   * - quantity
     - design
     - model
   * - ring registers of the station
     - 4, 10 bits
     - 1 number, 0 to 3
   * - writes to the station
     - any
     - 3 a run
   * - marked beats
     - any
     - 2 a run, one at a time
   * - ``rst_n`` pulses after power-up
     - any, 8 ``clk`` cycles or longer
     - 2, 1 ``clk`` cycle or longer
   * - ``ring_rst_n`` pulses after power-up
     - any, 8 ``ring_clk`` cycles or longer
     - 1, 1 ``ring_clk`` cycle or longer
   * - ``clk`` edges in a ``ring_clk`` cycle
     - 10 or 11
     - 3 or more
   * - acknowledge at power-up
     - unknown
     - 0 or 1
   * - ring reset synchronizer at power-up
     - unknown
     - 0 or 1, both flops alike

Three writes let one write load before an ``rst_n`` and two more arrive
back to back around the reload.
Two marked beats let one be discarded by a reset while it waits and another
follow.
Resets shorter than the design's minimum and a lower clock ratio only add
behaviour to the model.

The model needs three ``clk`` edges in a ``ring_clk`` cycle.
With two (``RATIO : 2``) it fails in 16 steps.
It fails in the same way with the reload and the checks that release 1.1
does not meet removed, which places the failure in the release 1.1
handshake.
A ``ring_rst_n`` of one ``ring_clk`` cycle ends before the main domain has
followed the cleared request.
The main domain's ring reset synchronizer rises one cycle after
``settled``, and in that cycle the acknowledge follows the request toggle
from before the ring reset.
The ring side has already sampled the old acknowledge, takes the next
write, and the main domain loads for the stale toggle in the same edge.
The design's clock ratio and the eight-cycle minimum of ``ring_rst_n``
exclude this.

.. list-table::
   :header-rows: 1

   * - check
     - failure reported
   * - lost write
     - a write is taken while the station's previous write has not loaded
   * - order
     - a load takes an older write than the shadow copy holds, or the
       shadow copy holds a later write than the ring registers
   * - second answer
     - a load that follows a second answer changes the shadow copy
   * - reload
     - the shadow copy holds other than the reset values while
       ``reload_wanted`` is set
   * - answer in reset
     - the ring side answers a reload at a ``ring_clk`` edge at which
       ``rst_n`` is asserted in the station
   * - settled
     - the shadow copy differs from the ring registers while no write,
       reload or marked beat is in flight and both domains are out of reset
   * - marked beat
     - a marked beat switches to a shadow copy that differs from the ring
       registers while no write is pending (while ``ring_rst_n`` is
       asserted the reset values are accepted as well)
   * - crossing
     - a load samples the ring registers at the edge at which a write
       changes them
   * - stale load
     - a load with no write or answer since the ring reset, after the main
       domain has had three ``clk`` edges in ring reset with the request
       cleared
   * - deadlock
     - a state from which the settled state cannot be reached
   * - coverage
     - a cover in the table below is never hit

The shadow copy can keep a value that it loaded before the last
``ring_rst_n``, which is the release 1.1 outcome of ``ring_rst_n`` alone.
The order, settled and marked-beat checks accept that value until
``rst_n`` or a later load replaces it.
After both resets, and after ``ring_rst_n`` released while ``rst_n`` is
asserted, ``rst_n`` has cleared the shadow copy, and the checks then
require the ring registers' values.
Because the settled state has no marked beat held, the deadlock check
also shows that every held marked beat switches.
That a reload never commits holds by construction, because the slice
station has no commit output and marked beats come only from the abstract
west station.

.. list-table::
   :header-rows: 1

   * - cover
     - case
   * - write taken after the release before the reload request is set
     - write while the ring side still behaves as in release 1.1
   * - write taken as the reload request is set
     - write one ``ring_clk`` edge before the request leaves
       ``u_reload_sync``
   * - write taken as the reload request reaches the first flop
     - write at the edge at which the request leaves ``u_reload_sync``
   * - write and reload answer merge into one toggle
     - write in the cycle of the answer
   * - write merges with the second answer
     - write in the cycle in which the acknowledge returns before the
       cleared ``reload_request``
   * - first write after an acknowledged reload answer
     - write after the answer
   * - second write waits for the acknowledge of the first
     - back-to-back writes
   * - write taken while ``rst_n`` is asserted
     - write that waits for the main domain's release
   * - second answer after the reload has loaded
     - the second answer
   * - load for a second answer
     - the load that the second answer causes
   * - write pending at the release loads as the reload
     - reload without an answer
   * - ``rst_n`` asserted again at the first edge after its release
     - ``rst_n`` again after a gap of one ``clk`` cycle
   * - ``rst_n`` asserted before the reload request is set
     - ``rst_n`` again while the synchronizers settle
   * - ``rst_n`` asserted while the reload request crosses to the ring side
     - ``rst_n`` again before the answer
   * - ``rst_n`` asserted while the reload answer is in flight
     - ``rst_n`` again before the reload has loaded
   * - ``rst_n`` asserted after the reload has loaded, before the ring side
       has its acknowledge
     - ``rst_n`` again before the reload's handshake ends
   * - ``ring_rst_n`` asserted during the reload and released while
       ``rst_n`` is asserted
     - ring reset during the reload
   * - load takes a ring register that a ring reset is clearing
     - load that keeps a value from before the ring reset
   * - marked beat reaches the slice before its reload has loaded
     - marked beat that is held
   * - marked beat arrives while the reload answer is in flight
     - commit during the reload
   * - marked beat taken at the first edge that the registered ready allows
     - first beat after the release
   * - held marked beat switches to the reloaded values
     - marked beat that was held switches to a written value
   * - held marked beat released by a ring held in reset
     - a ring reset during the hold
   * - marked beat passes while the ring is held in reset
     - marked beat that is not held on a ring held in reset
   * - ``rst_n`` asserted while a marked beat is held
     - ``rst_n`` during the hold
   * - ``ring_rst_n`` asserted while a marked beat is held
     - ``ring_rst_n`` during the hold

The model leaves out the following.

- Unmarked beats, the lane input's second entry and output register,
  ``out_ready`` and the order checks.
  An unmarked beat is never held for ``reloaded``.
- The ingress stages in front of the lane input.
- The hop register and its skid entry, reads, responses and the other
  stations.
  Writes reach the station directly.
- The west station, its commit handshake and the second commit.
- The bits of the four ring registers.
  A load during a ring reset can mix old and reset values, which one number
  does not show, and which the checks accept as a value kept from before
  the ring reset.
- The reset pipelines, the minimum reset lengths and the status
  synchronizers.
  The ingress and the station see the same ``rst_n``.
- A ring held in reset for ever.
  Every reset ends in the model, and a marked beat held on a ring held in
  reset is found only by the cover of that case.
- Clock ratios below three ``clk`` edges in a ``ring_clk`` cycle.

Results and fault found
~~~~~~~~~~~~~~~~~~~~~~~

``model/murphi/run_models.sh`` with rumur 2025.02.02 on two threads passes
all three models.

.. code-block:: text

   MURPHI PASS: exchange: 1790506 states, 8178735 rules fired in 75s.
   MURPHI PASS: merge_pipeline: 504882 states, 1107529 rules fired in 15s.
   MURPHI PASS: reload: 534009 states, 3783062 rules fired in 199s.

The reload model proves its liveness property and hits all 26 covers.
The search takes about 46 s and the liveness proof the rest, which leaves
about 100 s of the script's 300 s limit.

A first form of the model checked that the ring side never answers while
``rst_n`` is asserted, and it failed in 10 steps.
In the trace both resets are released at one edge.
At the third ``clk`` edge ``reload_request`` is set, and a ``ring_clk``
edge at the same time takes it into the first flop of ``u_reload_sync``.
The next ``ring_clk`` edge moves it to the second flop.
``rst_n`` is asserted again eight ``clk`` cycles after the release, and
one ``clk`` cycle later the ring side, with no write pending, answers.
``rst_n`` clears ``reload_request`` at that edge, but it cannot recall a
request that the ring side has already sampled, and the station's request
stays pending until the load after the release.

No synchronous change to the station can prevent this.
The ring side learns of ``rst_n`` only through the request's synchronizer,
so any answer can meet an ``rst_n`` asserted one ``clk`` cycle earlier.
The specification therefore states the bound (Reload after ``rst_n``), and
the model checks it: a counter of the ``ring_clk`` edges at which ``rst_n``
is asserted (0 to 3, cleared while ``rst_n`` is released) allows an answer
only at the first three.
With the bound at two edges the model fails at the third (11 steps, 18,963
states), so three is the least bound that holds.

The checks were tried against changed copies of the model, translated,
compiled and run as above.
All copies except the last start from the model without its check on answers
during ``rst_n``.

.. list-table::
   :header-rows: 1

   * - change
     - outcome
   * - release 1.1: no answer, no ``reload_wanted``, ``reloaded`` always
       high
     - marked beat switches to a shadow copy that differs from the ring
       registers (14 steps)
   * - release 1.1 without the marked-beat check
     - shadow copy differs from the ring registers with nothing pending
       (16 steps)
   * - ``reloaded`` always high
     - marked beat switches to a shadow copy that differs from the ring
       registers (14 steps)
   * - a write and an answer in one cycle toggle the request twice
     - write taken over a write that has not loaded (13 steps)
   * - answer without ``~pending``
     - load samples the ring registers while a write changes them
       (19 steps)
   * - ``reloaded`` without the ring-reset term (``follow``)
     - cover "marked beat passes while the ring is held in reset" not hit
   * - acknowledge cleared by ``rst_n``
     - load samples the ring registers while a write changes them
       (19 steps)
   * - ``RATIO : 2``
     - load samples the ring registers while a write changes them
       (16 steps), and also with the reload, the marked-beat check and the
       settled check removed
   * - ``u_reload_sync`` fed from ``reload_wanted``, the change before
       review row 19
     - ring side answers while ``rst_n`` is asserted (10 steps), and with
       the three-edge form of the check it answers at the fourth
       ``ring_clk`` edge of ``rst_n`` (10 steps)

In the first trace a write loads, ``rst_n`` clears the shadow copy, and a
marked beat taken at the first edge after the release switches to the
reset values while the ring registers hold the write.
In the last, ``ring_rst_n`` is released while ``rst_n`` is still asserted
from power-up, and the ring side answers ``reload_wanted`` as soon as its
synchronizer passes it.
