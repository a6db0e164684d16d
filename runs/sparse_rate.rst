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
