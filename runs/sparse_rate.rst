Sparse-node rate
================

The specification asks a slice to take a point a cycle and to retire a
node every max(8, 12/U) cycles.
The bench's ``+test=surface`` misses this on both of its workloads, at
node edge 2 in a frame of N = 16 (``THRESHOLD`` 1, ``VERTEX_BITS`` 2):

.. list-table::
   :header-rows: 1

   * - window
     - workload
     - points a slice
     - bench figure (four lanes)
   * - 0
     - two frames of a two-layer wavy surface
     - 1,024
     - 0.886
   * - 1
     - two frames of isolated 8-point nodes at x = 2, 6, 10, 14 and even
       y and z, 64 nodes a strip and frame, clear of every strip plane
     - 1,024
     - 1.053

At N = 16 the west and east boundaries are exchanged and the middle one is
not, so every slice runs exactly one plane sequence a frame.

Account
-------

``tools/rate_account.sh`` binds ``tb/tve_rate_probe.sv`` into every slice,
runs the bench and prints the account of each rate window.
The probe counts from the slice's first to its last accepted lane beat in
the window.
A lane cycle in which ``pt_ready`` is low is charged to the first unit
downstream that does not move: the node accumulator, then the edge table's
event stage (bank clear, pending store full, frame gate, frame-end wait,
event check, reuse window by obligation, bank taken by another access,
the node's own update steps).
The same window also counts the bank schedule by access kind and the plane
sequencer by state.
The script fails when the bench does not build or pass, when a line does
not parse, when a counter of any slice is missing, when the bank or
sequencer cycles do not add up to the window, or when a cycle stays
unclassified.
It was seen to fail on a log with one counter line removed, on a log with
a counter that does not parse, and with ``RTL`` pointed at a folder that
does not exist.

Isolated nodes, window 1 (``tools/rate_account.sh surface``, RTL
``ca1d04c``), lane cycles:

.. list-table::
   :header-rows: 1

   * - lane cycles
     - u_slice0
     - u_slice1
     - u_slice2
     - u_slice3
   * - window
     - 3,850
     - 3,868
     - 3,882
     - 3,884
   * - accepted
     - 1,024
     - 1,024
     - 1,024
     - 1,019
   * - reuse window, plane returns behind
     - 1,976
     - 2,073
     - 1,993
     - 2,079
   * - update steps of the released node
     - 360
     - 362
     - 363
     - 365
   * - event stage taking the next event
     - 241
     - 243
     - 243
     - 245
   * - skid and pipeline refill
     - 120
     - 121
     - 121
     - 122
   * - bank taken by a send read or a placing write
     - 126
     - 42
     - 134
     - 50
   * - other (event check, sequence on the older frame)
     - 3
     - 3
     - 4
     - 4
   * - points a cycle, slice
     - 0.266
     - 0.265
     - 0.264
     - 0.262

Bank and plane sequencer of ``u_slice1`` in the same window:

.. list-table::
   :header-rows: 1

   * - bank cycles
     - count
     - sequencer cycles (west)
     - count
   * - idle
     - 1,507
     - walk, no candidate
     - 1,041
   * - update
     - 500
     - candidate being checked
     - 1,367
   * - retire
     - 250
     - waiting for the up slot
     - 86
   * - place
     - 248
     - waiting for the bank
     - 682
   * - send read
     - 683
     - send read granted
     - 683
   * - returned-vertex write
     - 680
     - waiting for progress or window
     - 2

Every one of the 680 returned beats carried no vertex.
The other slices show the same pattern.

The surface, window 0, has the same signature with a second term.
Its lanes stall 931 to 1,219 cycles a slice on the oldest node (a head on
the plane waiting for its returned beats) and 1,004 to 1,745 on the plane
returns directly.
Between 81% and 84% of the returned beats carry no vertex.

Diagnosis
---------

The lane waits on the reuse window, and the obligation that holds it is
the plane sequencer's last returned cell.
The sequencer walks all 512 beat positions of a 16 x 16 plane and sends
359 beats a frame, one per cell or pair of slots whatever the occupancy.
It handles one beat at a time: the next candidate is loaded only after the
previous send read is granted, is checked for two cycles, and asks for the
bank only once the send buffer is empty.
With the 153 empty walk steps and the wait for the bank, a beat costs
about 5.6 cycles, and a frame takes about 1,930 cycles against the 512
that its 64 nodes need at a point a cycle.
The nodes then advance at the plane's pace, and the bank sits idle 39% of
the window.
The node's own work (8 bank cycles, max(8, 12/U) with U = 2) is not the
limit.

The exchange itself sets a bound that no change inside the slice removes.
Each side has an up slot every second cycle, so 359 beats need at least
718 cycles a frame, and the specification allows a send only every third
cycle (1,077 cycles).
The banks add a send read per beat and a returned-vertex write per beat
to the 512 cycles of the nodes:

.. list-table::
   :header-rows: 1

   * - limit for isolated nodes at N = 16
     - cycles a frame
     - points a cycle, slice
     - four lanes
   * - the lane, a point a cycle
     - 512
     - 1.000
     - 4.00
   * - up slot, one beat every second cycle
     - 718
     - 0.713
     - 2.85
   * - banks, with no returned-vertex writes for beats without a vertex
     - 871
     - 0.588
     - 2.35
   * - specification's send rate, one beat every three cycles
     - 1,077
     - 0.475
     - 1.90
   * - banks, a write for every returned beat
     - 1,230
     - 0.416
     - 1.66
   * - measured
     - about 1,925
     - 0.264
     - 1.053

A point a cycle a slice on isolated 8-point nodes at N = 16 therefore
needs a change to the plane beats (for example beats only for cells with
an occupied sharer, or a beat that skips a run of empty cells), which
changes the boundary exchange and the Murphi models of
``model/murphi/``.
Inside the slice the rate can rise to the 0.588 of the bank limit (2.35
over four lanes).

Fix inside the slice
--------------------

Two changes stay inside the plane sequencer and leave the beats, the slots,
the credits and the merge tables as they are.

- Skip the returned-vertex write of a beat whose slots carry no vertex.
  Such an edge has a count of zero on both sides, so its entry on this side
  is invalid, placed, or open at a count and sum of zero, and an update,
  send read or retire reads all three alike.
  The sequencer still counts the beat as returned and moves its obligation
  at once.
- Pipeline the walk and the checks so that the next candidate is checked
  while the previous beat is in flight, and skip empty walk steps without a
  cycle.
  The beat then waits only for the up slot and the bank.

The first change was prototyped on a copy of ``rtl/`` (18 lines added and 5 changed in
``tve_plane_sequencer.sv``); the second was not.
Every bench run of ``designs/tve_top.json`` was built with Verilator on
the copy and passes, with the same output beats as the model:

.. list-table::
   :header-rows: 1

   * - figure
     - RTL ``ca1d04c``
     - prototype
   * - isolated points a cycle (``+test=surface``)
     - 1.053
     - 1.195
   * - surface points a cycle (``+test=surface``)
     - 0.886
     - 0.958
   * - large points a cycle (``+test=large``)
     - 0.711
     - 0.772
   * - workload points a cycle (``+test=workload``)
     - 4.000
     - 4.000
   * - bench cycles, surface
     - 8,766
     - 8,001

With the writes gone, the account of the prototype still shows 1,625 to
1,649 lane cycles a slice on the plane returns in window 1, and a
sequencer at about 5 cycles a beat.
The pipelined sequencer is the change that would reach the bank limit.

Not run on the prototype: coverage, mutants, gate-level simulation,
synthesis and timing.
The Murphi models were not rerun, because neither the beats nor the merge
pipeline change.

Release 1.1
-----------

Release 1.1 sends a plane beat only where a side has an entry
(``runs/release11_rtl.rst``).
The rate target of a window is each slice's points over max(points,
8 x nodes), summed over the four lanes (specification, Rate targets).
The counts of the surface window, from ``tools/make_cases.py``'s points
reduced to nodes of edge 2:

.. list-table::
   :header-rows: 1

   * - surface window (two frames)
     - u_slice0
     - u_slice1
     - u_slice2
     - u_slice3
   * - points
     - 1,024
     - 1,024
     - 1,024
     - 1,024
   * - occupied nodes
     - 210
     - 197
     - 211
     - 197
   * - target, points a cycle
     - 0.610
     - 0.650
     - 0.607
     - 0.650

The target is 2.516 over four lanes, and the isolated window's is 4.00.
The bench gives 4.000 for the isolated nodes and 1.444 for the surface.
``tools/rate_account.sh surface`` at ``e53cc0f`` (RTL ``e53cc0f``) accounts
for the surface window as follows (lane cycles in which ``pt_ready`` is low,
charged to the first unit that does not move):

.. list-table::
   :header-rows: 1

   * - surface window
     - u_slice0
     - u_slice1
     - u_slice2
     - u_slice3
   * - window cycles
     - 2,787
     - 2,199
     - 2,512
     - 2,833
   * - points a cycle, slice
     - 0.367
     - 0.466
     - 0.408
     - 0.360
   * - reuse window behind the oldest node
     - 1,279
     - 765
     - 969
     - 1,306
   * - reuse window behind a plane obligation
     - 53
     - 40
     - 8
     - 57
   * - update steps and event intake
     - 257
     - 232
     - 327
     - 267
   * - skid refill behind a held node
     - 122
     - 97
     - 142
     - 115
   * - bank taken by a send, return, place or retire
     - 49
     - 38
     - 41
     - 67
   * - bank idle
     - 993
     - 520
     - 721
     - 1,097
   * - plane beats sent, own exchanged side
     - 100
     - 91
     - 89
     - 96

The lanes wait mostly in the reuse window behind the oldest node, a head
whose exchanged edges wait for their returns, and those wait on the
neighbour's progress: the obligation of the exchanged side waits on a
return for 832 to 1,513 cycles of the window, while the banks stand idle
for a third of it.
The reuse window (64 local positions, set by the edge table's 128-entry
index) couples each slice to its neighbour's progress, so the slower of
two neighbours sets both their rates.
The isolated window has no plane beats, and every lane takes a point a
cycle.
The surface stays a listed miss (``surface_rate``).

Third attempt
-------------

The third attempt started from the release 1.1 account and asked which
change, with the memories of the requirements and the latency bounds kept,
raises the surface to 1.73 points a cycle (a fifth above 1.444) with
isolated nodes at 4.00, the workload at 4.000 and the twelve locked runs
passing.
Every prototype below was a copy of ``rtl/`` at ``4f9b760`` (RTL
``e53cc0f``), simulated with the locked bench and ``tools/rate_account.sh``
on Verilator 5.046; none of them is in the repository.

Reuse window in positions
~~~~~~~~~~~~~~~~~~~~~~~~~

The first prototype made the window width W a parameter and widened the
edge-table index to {local position mod 2^K, w} on behavioural banks of
2^(K+1) rows, which is exact while W + 63 < 2^K (Edge table).
At W = 64 it repeats the RTL exactly: the same account line for line and
the same figures in all fifteen runs of ``tools/bench_checks.sh``.
A window too wide for its index fails the bench with an output mismatch
(W = 128 at the 256-row index), so the bench sees aliasing.

.. list-table::
   :header-rows: 1

   * - W (positions)
     - index rows a bank
     - surface
     - isolated
     - workload
     - large
   * - 64
     - 256 (the RTL)
     - 1.444
     - 4.000
     - 4.000
     - 1.097
   * - 128
     - 512
     - 1.603
     - 4.000
     - 4.000
     - 1.257
   * - 192
     - 512
     - 1.712
     - 4.000
     - 4.000
     - 1.349
   * - 224
     - 1,024
     - 1.744
     - 4.000
     - 4.000
     - 1.378
   * - 256
     - 1,024
     - 1.800
     - 4.000
     - 4.000
     - 1.400
   * - 448
     - 1,024
     - 2.236
     - 4.000
     - 4.000
     - 1.750
   * - no window
     - 2,048 or 4,096
     - 2.326
     - 4.000
     - 4.000
     - 1.767

Every row passes the fifteen bench-check runs, and the pending store was
never full (256 or 512 entries give the same figures).
1.73 lies between W = 192 and W = 224, and a window of 224 positions needs
banks of 1,024 rows.
The entries are already used in full: each local position has two entries
a bank, so the 256 rows hold 128 positions, the window plus the retire
span of 63.
The one spare bit of an entry (bit 27) as a tag would double that at most,
to W = 192 and 1.712, before the stalls on a tag conflict.
With no window at all, slices 1 and 2 are bank-bound (37 and 25 idle bank
cycles in the window), so 2.326 is the most that any change of the window,
the index or the pending store can give, below the target of 2.516.

Changes that keep the position index
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A probe bound into every slice and merge table traced each head on an
exchanged plane in the surface window (198 heads).
From the slice passing the head's cell to the retire, a head spends 51.6
cycles on average (at most 412) until the neighbour passes the cell, 13.2
until the neighbour's beat reaches the merge table, 2.2 in the completion,
4 in the return, 3.5 to the returned-vertex write, 2.1 until
``returned_next`` passes its places and 37.6 to the retire.
159 of the 198 last places complete by pairing with the neighbour's data
beat, 31 at once after a progress beat and 8 by the release walker (7.2
cycles, at most 12).
The long term is therefore the neighbour's own lane, which is held by its
own window and retire path (about 7.6 cycles a node), while the 64-position
window holds only about 6 surface nodes.

.. list-table::
   :header-rows: 1

   * - prototype
     - surface
     - large
     - cells a slice (synthesis)
   * - none
     - 1.444
     - 1.097
     - 39,848
   * - a head waits for its own places only
     - 1.447
     - 1.099
     - +568
   * - return queue and cap of 8
     - 1.448
     - 1.097
     - +491
   * - next head derived while the head waits
     - 1.485
     - 1.131
     - +1,305
   * - window from the oldest node not yet read, with an index guard on
       pending placing writes
     - 1.468
     - 1.123
     - +37
   * - three vertex units
     - 1.439
     - 1.100
     - +2,511
   * - the first four together
     - 1.524
     - 1.170
     - +3,475
   * - the same at three vertex units
     - 1.562
     - 1.212
     - +5,614

Each row gives 4.000 on the isolated nodes and the workload and passes the
fifteen bench-check runs; ``tools/latency.sh`` passes on the last two.
Freeing an exchanged entry at its send read was run only as a bound, on a
bench copy that counts output mismatches instead of stopping: moving the
side's obligation to the send read gives 1.447, since the lane cycles that
the obligation held move to the cap of 4 outstanding beats.
Heads that never wait for returns (which breaks the output) give 1.514.
No change that keeps the position index comes near 1.73.

Reuse window in nodes
~~~~~~~~~~~~~~~~~~~~~

On the surface a window counted in nodes reaches much further.
A third prototype counted the oldest-node obligation as the number of
occupied nodes between it and node K, on an index wide enough to stay exact
(checked in every access by a bound assertion).

.. list-table::
   :header-rows: 1

   * - window
     - surface
     - large
     - bench-check runs
   * - 64 positions (the RTL)
     - 1.444
     - 1.097
     - 15 pass
   * - 64 nodes on every obligation, live map of 2 x 256 cells a side
     - 2.096
     - 1.723
     - 15 pass
   * - 63 nodes on every obligation, the same map
     - 2.086
     - 1.714
     - 15 pass
   * - 64 nodes on the oldest node, 64 positions on the plane obligations
       (the live map of 64 cells)
     - 1.745
     - 1.350
     - not run

The isolated nodes and the workload stay at 4.000 in every row.
A 64-node window spans 430 to 770 positions on this surface.
With 128 entries a bank for 64 nodes, the window can be at most 63 nodes,
and it must be at least 62: at 32 nodes ``+test=large`` stops on the
watchdog, because a head whose retire span holds more than 32 nodes waits
for an update that the window holds.
With a live map of 64 cells the plane obligations must keep a window in
positions, which gives back most of the gain (1.745).

A window in nodes needs an index in nodes: each edge's entry named by the
sequence number of its first occupied included sharer, which every sharer,
every send read and every return must find.
A hand count of that index gave about 8,500 cells a slice with the 64-cell
live map and about 19,900 with the larger map that the 2.09 figures need.

Node-order index
~~~~~~~~~~~~~~~~

The last prototype built the index in node order with the memories of the
requirements: the six 256 x 34 banks, the 128-entry pending store and the
64-cell live map.
An edge's entry is {sequence number mod 128 of its first occupied included
sharer, w}.
One lookup unit a slice keeps a map of the 64 positions behind the newest
node, on the event side and again on the head side, and finds each edge's
first occupied sharer among the twelve neighbours that can precede the
node, in three stages that start with the node's progress event, so that
updates still start two cycles after the take.
Each exchanged side keeps the sequence number of the boundary-column node
of every map cell and six slot bits, and carries the indices of its
outstanding beats for their returns.
The oldest-node term of the window is a sequence difference of at most 64
(63 nodes), and the plane-side terms stay at 64 positions.
Two checks bound into the bench recomputed every event's and head's index
and held every retire read, send read and returned-vertex write (219,579)
to the row that its own edge last updated; neither found an error in the
fifteen bench-check runs.

.. list-table::
   :header-rows: 1

   * - figure
     - RTL ``e53cc0f``
     - node-order index
   * - surface
     - 1.444
     - 1.745
   * - isolated nodes
     - 4.000
     - 4.000
   * - workload
     - 4.000
     - 4.000
   * - large
     - 1.097
     - 1.350
   * - ``tools/bench_checks.sh``, twelve locked runs and three
     - 15 pass
     - 15 pass
   * - ``tools/latency.sh``
     - ingress 1 to 4, round trip 8
     - ingress 1 to 4, round trip 8
   * - slice cells (``tools/synth_units.py``)
     - 39,848
     - 62,456
   * - flops
     - 5,552
     - 8,354
   * - standard-cell area
     - 4,913 um2
     - 7,596 um2
   * - worst slack of the synthesized netlist, SS, ideal clocks, no wires
     - +163.7 ps
     - +122.7 ps

The two sequencers' tables (64 x 7 bits a side with their decode and 64-to-1
reads) cost about as much as the lookup unit (about 8,100 cells), so the
index adds 22,608 cells a slice, 14,456 over the locked ceiling of 48,000.
At the specification's 54% starting utilization its standard-cell area
would also take the slice's die from 15,230 to about 20,200 um2, and the
top with it.
With the node window no update waits on the oldest node in the surface
window; the plane-side terms in positions hold the rest (lane cycles
``window_east`` 608 and 410 in slices 0 and 2, ``window_west`` 236 and 764
in slices 1 and 3).

Outcome
~~~~~~~

No change goes ahead.
The cause is the reuse window of 64 local positions, which the index of the
256-row banks sets: it holds about six surface nodes, so each slice moves
in near lockstep with its neighbour.
Changes that keep the position index reach at most 1.562, at 5,614 cells a
slice and three vertex units.
A window of 224 positions reaches 1.744 but needs banks of 1,024 rows
against the requirement's 256.
A window counted in nodes keeps the memories and reaches 1.745, but its
index costs 22,608 cells a slice and takes the slice to 62,456 cells
against its ceiling of 48,000.
The RTL stays at ``e53cc0f`` and ``surface_rate`` stays listed with its
best figure, 1.444.
This is the third attempt on the target, after release 1.0's plane beats
by index and release 1.1's beats by occupancy.

Two points were seen and not looked into further: with the window at 64
nodes ``+test=stalls`` ran 568 cycles longer than with 64 positions (109
cycles shorter at 63 nodes), and the window guard of the fourth prototype
above leaves a few lane cycles that the rate probe does not classify, so
``tools/rate_account.sh`` stops on them and those accounts came from a copy
of ``tools/rate_account.py`` without that check.

Not run on any prototype: placement, routing and sign-off timing,
gate-level simulation, scan, the four-state reset check, the formal proofs,
coverage, mutants and the Murphi models.
The specification was not amended, since no change goes ahead.
The prototypes were not kept in the repository.
