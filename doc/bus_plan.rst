Bus plan
========

The long buses of Banteng-TVE run along the south spine and over the slices.
Each is registered at both ends and, where it crosses a slice boundary, at a
station in the spine below the channel.
The layers are those planned for each level: M4 and M6 along the spine, M5
and M7 into the slice pins, M4 inside a slice for the ring feedthrough.
Neither flow constrains a bus to its layers (the top routes on M2 to M7, the
slice on M2 to M5), so the routed layers are checked against the plan below.

Buses
-----

.. list-table::
   :header-rows: 1

   * - bus
     - width
     - route
     - stations
     - layers
     - latency
   * - lane k (``pt_*``)
     - 66
     - west port register, east along the spine, north into ``u_slice``\ k
     - one two-entry station at each slice boundary crossed; lane 0 none,
       lane 3 three
     - M4/M6 along, M5/M7 into the pins
     - k + 1 cycles, port register to slice input register
   * - boundary up, k (``be_up`` of slice k, ``bw_up`` of slice k+1)
     - 2 x 76
     - slice south pins at the facing ends, south to ``u_merge``\ k below
       the channel
     - none; slice output register, merge input register
     - M5/M7
     - part of the round trip below
   * - boundary down, k
     - 2 x 26
     - merge return register to both slices' input registers
     - none
     - M5/M7
     - part of the round trip below
   * - records (``rec_*`` of a slice)
     - 4 x 66
     - slice south pins, east along the spine to the reorder channel
     - slice output register, reorder FIFO input register
     - M4/M6
     - not bounded; back-pressure by ``rec_ready``
   * - egress (``rec_*`` of the top)
     - 130
     - reorder to the east edge
     - output skid register
     - M4/M6
     -
   * - ring
     - 18
     - west port, through each slice (feedthrough, west edge in, east edge
       out), east port
     - one station a slice, one at each end of the top
     - M4 in the slices, M6 in the channels
     - one ``ring_clk`` cycle a station
   * - scan
     - 4 chains
     - south ports, through the top's own chains and each slice's chains
     - none
     - M4/M6
     - shift at ``scan_clk``

The merge round trip, from the slice's up-bus output register back to its
down-bus input register, is 8 cycles against the bound of 9.
Its stages are listed in the specification (Merge table).
The ingress latency of lane k is k + 1 cycles against the bound of 4.
Two benches measure both, and their figures are in the Latency table below.
``tools/latency.sh`` runs ``tb/tve_latency_tb.sv`` on the RTL with four full
frames on all four lanes at full rate, and probes the load conditions of the
port, station and slice registers.
``tools/latency_netlist.sh`` runs ``tb/tve_latency_netlist_tb.sv`` on the
final netlists of both levels, with cell models made from the Liberty files
and no delays.
A netlist has no load conditions to probe, so that bench reads the registers
themselves (at each flop's QN, whose sense it learns during reset) and keeps
one beat a lane in flight, offered only when the slice's input register and
skid are empty.
Beat i of every lane is due at cycle 12 i plus a random wait of up to 6
cycles, so that either neighbor can complete a merge entry.
The same bench also runs on the RTL (``tools/latency_netlist.sh --rtl``) and
gives the same counts there.

A round trip is counted for the beat that completes its merge entry; the
side that sends first also waits for its partner, which no bound covers.

Feedthroughs
------------

The ring is the only feedthrough.
It enters every slice on the west edge and leaves on the east edge at the
same height near the south end, so neighbors abut across the 10 um channel
and one slice layout serves all four positions.
The lane, boundary and record buses do not pass through a slice: they stay
in the spine and turn north only into the slice that owns them.

Routed layers against the plan
------------------------------

In top route-1 with slice route-2 (the Routed layers table below), the long
runs along the spine are on M4 and M6 as planned, and the scan hops between
the slices run on M6.
These routes differ from the plan:

* Ring, channel hops.
  Each hop between neighboring slices is one straight 10.4 um wire on M4, not
  M6.
  The ring pins of both edges are on M4 at the same height, so the router
  joins them across the channel without a via, which is the shortest route
  the pins allow.
* Ring, inside a slice.
  The pin nets run on M4 for about half of the bits and on M2 for the
  others (about 30 um from the west pins), and the station's own wiring is
  on M2 and M3, so M2 and M3 carry most of each leg.
  The slice's flow gives these nets no layer range.
  Every ring hop has more than 9 ns of setup slack, so the lower layers cost
  no timing.
* Lanes and boundaries, into the slice pins.
  The stations and merge tables are placed right below the slice pins they
  serve, so the last hop of a lane is at most 49 um and has at most one net
  of 20 um or more.
  These short legs stay on M2 to M4 instead of M5 and M7.
  Of the boundary buses' nets of 20 um or more, at most 14% of the wire is
  on M5 and at most 4% on M7.
* Egress.
  The output register reaches the east ports mostly on M5 and M6, with
  little M4.
  The 130 ports lie within 7 um of height on M4 and M6, while the 128 output
  registers are placed over 66 um of height along the east edge, so most of
  each net is a vertical run on M5.
  The segment keeps 329 ps of setup slack at SS.

Flat slack per segment
----------------------

Each segment is held to a budget at each level, so that either level can be
closed alone:

.. list-table::
   :header-rows: 1

   * - segment
     - slice budget
     - top budget
   * - ingress station to slice lane register
     - 25% of ``clk`` into the slice
     - 75% from the station register
   * - slice up register to merge input register
     - 20% out of the slice
     - 80% to the merge register
   * - merge return register to slice down register
     - 60% into the slice
     - 40% from the return register
   * - slice record register to reorder input register
     - 40% out of the slice
     - 60% to the reorder register
   * - ring station to ring station
     - 50% of ``ring_clk``
     - 50% of ``ring_clk``

``tools/flat_timing.sh`` times the top flat, with both levels' final
netlists, the top's parasitics and the slice's parasitics read into each
slice instance, in ``func`` and ``shift`` at SS and FF.
In ``shift`` the top's ``scan_clk`` drives both trees of every slice, so the
crossings that the slice's shift SDC names are applied inside every slice
instance.
Such a line must read
``set_false_path -hold -from [get_cells {...}] -to [get_cells {...}]``, and
a line of another form, or a pattern that matches no cell of the slice,
stops the check.

Besides the totals, ``tools/flat_segments.tcl`` reports each segment from
register to register in the same sessions: the worst setup and hold slack
between the segment's two register groups.
A segment ends at data inputs, so that the scan chain's hops between the
same registers are left out, and the ring and boundary hops are told apart
by the slice pins they pass.
The scan hops between the levels are the paths through each slice's scan
pins, whatever the order of the top's own stages.
``tools/bus_plan.py`` writes the tables below from those reports and the
routed databases of both levels:

.. code-block:: text

   openroad -python -exit tools/bus_plan.py --run RUN --rtl COMMIT

The tables are those of the first-pass databases.
On top route-3 with slice route-4 (runs/closure.rst) the segment search at
FF did not finish, so the generator, which needs every session's segments,
was not run; the flat figures of that run are in the closure record, and
the latencies on its netlists are the same (1 to 4 and 8).

.. begin generated tables

The tables from here to the end of this section are generated by ``tools/bus_plan.py``
from top route-1 (after its ECO) with slice route-2, and the RTL of ``ca1d04c``. They are not edited by hand.
Slack is in ps. Setup is at SS and hold at FF, with both levels' parasitics
(``tools/flat_timing.sh``); each figure is the worst path between the segment's two
register groups.
The shift sessions read a copy of the slice's shift SDC whose status synchronizer pattern is ``u_ring_station.g_status*.u_status_sync.meta*``, because the committed ``u_ring_station.g_status.u_status_sync.meta*`` matches no cell of the final slice netlist.

Flat slack per segment
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - segment
     - func setup
     - func hold
     - shift setup
     - shift hold
   * - lane 0, port register to slice 0
     - 154.4
     - 9.7
     - 9213.4
     - 9.7
   * - lane 0, ready, slice 0 to port register
     - 260.2
     - 186.6
     - 9319.2
     - 186.6
   * - lane 1, port register to station 1
     - 513.6
     - 33.0
     - 9572.6
     - 33.0
   * - lane 1, ready, station 1 to port register
     - 471.9
     - 50.6
     - 9530.9
     - 50.6
   * - lane 1, station 1 to slice 1
     - 198.7
     - -0.6
     - 9257.7
     - -0.6
   * - lane 1, ready, slice 1 to station 1
     - 226.3
     - 170.1
     - 9285.3
     - 170.1
   * - lane 2, port register to station 1
     - 415.7
     - 29.3
     - 9474.7
     - 29.3
   * - lane 2, ready, station 1 to port register
     - 422.4
     - 45.6
     - 9481.4
     - 45.6
   * - lane 2, station 1 to station 2
     - 551.4
     - 26.6
     - 9610.4
     - 26.6
   * - lane 2, ready, station 2 to station 1
     - 376.6
     - 74.7
     - 9435.6
     - 74.7
   * - lane 2, station 2 to slice 2
     - 30.1
     - 12.9
     - 9089.1
     - 12.9
   * - lane 2, ready, slice 2 to station 2
     - 126.8
     - 260.7
     - 9185.8
     - 260.7
   * - lane 3, port register to station 1
     - 441.7
     - 23.9
     - 9500.7
     - 23.9
   * - lane 3, ready, station 1 to port register
     - 487.2
     - 56.1
     - 9546.2
     - 56.1
   * - lane 3, station 1 to station 2
     - 418.0
     - 21.1
     - 9477.0
     - 21.1
   * - lane 3, ready, station 2 to station 1
     - 176.0
     - 61.4
     - 9235.0
     - 61.4
   * - lane 3, station 2 to station 3
     - 506.4
     - 24.6
     - 9565.4
     - 24.6
   * - lane 3, ready, station 3 to station 2
     - 242.1
     - 57.9
     - 9301.1
     - 57.9
   * - lane 3, station 3 to slice 3
     - 64.7
     - 45.2
     - 9123.7
     - 45.2
   * - lane 3, ready, slice 3 to station 3
     - 197.4
     - 167.8
     - 9256.4
     - 167.8
   * - boundary 0, u_slice0 up to merge
     - 249.2
     - 113.8
     - 9308.2
     - 113.8
   * - boundary 0, u_slice1 up to merge
     - 421.7
     - 105.5
     - 9480.7
     - 105.5
   * - boundary 0, merge down to u_slice0
     - 488.3
     - 22.8
     - 9547.3
     - 22.8
   * - boundary 0, merge down to u_slice1
     - 514.6
     - 23.9
     - 9573.6
     - 23.9
   * - boundary 1, u_slice1 up to merge
     - 202.2
     - 93.8
     - 9261.2
     - 93.8
   * - boundary 1, u_slice2 up to merge
     - 317.5
     - 178.1
     - 9376.5
     - 178.1
   * - boundary 1, merge down to u_slice1
     - 359.8
     - 28.9
     - 9418.8
     - 28.9
   * - boundary 1, merge down to u_slice2
     - 372.5
     - 20.0
     - 9431.5
     - 20.0
   * - boundary 2, u_slice2 up to merge
     - 88.3
     - 133.9
     - 9147.3
     - 133.9
   * - boundary 2, u_slice3 up to merge
     - 346.9
     - 106.5
     - 9405.9
     - 106.5
   * - boundary 2, merge down to u_slice2
     - 431.3
     - 30.3
     - 9490.3
     - 30.3
   * - boundary 2, merge down to u_slice3
     - 389.1
     - 57.9
     - 9448.1
     - 57.9
   * - records 0, u_slice0 to reorder
     - 2.5
     - 157.5
     - 9061.5
     - 157.5
   * - records 0, ready, reorder to u_slice0
     - 383.1
     - 1.4
     - 9442.1
     - 1.4
   * - records 1, u_slice1 to reorder
     - 8.5
     - 118.2
     - 9067.5
     - 118.2
   * - records 1, ready, reorder to u_slice1
     - 359.8
     - 35.3
     - 9418.8
     - 35.3
   * - records 2, u_slice2 to reorder
     - -18.2
     - 180.3
     - 9040.8
     - 180.3
   * - records 2, ready, reorder to u_slice2
     - 329.7
     - 11.3
     - 9388.7
     - 11.3
   * - records 3, u_slice3 to reorder
     - 18.7
     - 126.3
     - 9077.7
     - 126.3
   * - records 3, ready, reorder to u_slice3
     - 291.7
     - 26.2
     - 9350.7
     - 26.2
   * - egress, reorder to egress register
     - 175.6
     - 34.6
     - 9234.6
     - 34.6
   * - egress, ready, egress to reorder
     - 69.8
     - 102.6
     - 9128.8
     - 102.6
   * - egress, register to east port
     - 329.1
     - 13.9
     - 4759.2
     - 13.9
   * - egress, east port ready to register
     - -75.0
     - 62.0
     - 4356.9
     - 57.4
   * - ring, west port to west station
     - 4308.0
     - 70.0
     - 4191.4
     - 141.9
   * - ring, west station to u_slice0
     - 9339.4
     - 10.3
     - 9339.4
     - 10.3
   * - ring, ready, u_slice0 to west station
     - 9354.5
     - 61.0
     - 9354.5
     - 61.0
   * - ring, u_slice0 to u_slice1
     - 9268.5
     - 103.1
     - 9268.5
     - 103.1
   * - ring, ready, u_slice1 to u_slice0
     - 9432.2
     - 78.4
     - 9432.2
     - 78.4
   * - ring, u_slice1 to u_slice2
     - 9293.4
     - 63.2
     - 9293.4
     - 63.2
   * - ring, ready, u_slice2 to u_slice1
     - 9384.5
     - 103.9
     - 9384.5
     - 103.9
   * - ring, u_slice2 to u_slice3
     - 9316.6
     - 55.1
     - 9316.6
     - 55.1
   * - ring, ready, u_slice3 to u_slice2
     - 9376.4
     - 123.1
     - 9376.4
     - 123.1
   * - ring, u_slice3 to east station
     - 9262.6
     - 73.1
     - 9262.6
     - 73.1
   * - ring, ready, east station to u_slice3
     - 9505.4
     - 33.7
     - 9505.4
     - 33.7
   * - ring, east station to east port
     - 4760.9
     - 47.2
     - 4867.6
     - -30.2
   * - reset, pipeline to u_slice0
     - 136.6
     - 66.6
     - constant
     - constant
   * - ring reset, pipeline to u_slice0
     - 486.6
     - 115.3
     - constant
     - constant
   * - reset, pipeline to u_slice1
     - 107.4
     - 89.9
     - constant
     - constant
   * - ring reset, pipeline to u_slice1
     - 569.4
     - 94.5
     - constant
     - constant
   * - reset, pipeline to u_slice2
     - 231.0
     - -19.0
     - constant
     - constant
   * - ring reset, pipeline to u_slice2
     - 474.5
     - 132.8
     - constant
     - constant
   * - reset, pipeline to u_slice3
     - 161.9
     - 35.2
     - constant
     - constant
   * - ring reset, pipeline to u_slice3
     - 451.6
     - 123.0
     - constant
     - constant
   * - scan, into u_slice0
     - 273.7
     - 15.4
     - 9332.7
     - 15.4
   * - scan, u_slice0 to u_slice1
     - 368.3
     - 127.7
     - 9427.3
     - 127.7
   * - scan, u_slice1 to u_slice2
     - 453.8
     - 23.7
     - 9512.8
     - 23.7
   * - scan, u_slice2 to u_slice3
     - 370.1
     - 80.1
     - 9429.1
     - 80.1
   * - scan, out of u_slice3
     - 139.4
     - 126.3
     - 4664.5
     - 48.9

Segments with negative slack: lane 1, station 1 to slice 1 (func hold, -0.6 ps); lane 1, station 1 to slice 1 (shift hold, -0.6 ps); records 2, u_slice2 to reorder (func setup, -18.2 ps); egress, east port ready to register (func setup, -75.0 ps); ring, east station to east port (shift hold, -30.2 ps); reset, pipeline to u_slice2 (func hold, -19.0 ps).

Ring feedthrough in each slice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ring enters each slice on the west edge and leaves on the east edge.
Each leg is given with the hold slack of its hop, the delay of the worst setup path
(func, SS) spent inside the slice, and the longest wire inside the slice on one path.

.. list-table::
   :header-rows: 1

   * - slice
     - in: func hold
     - in: shift hold
     - in: delay in slice (ps)
     - in: wire (um)
     - out: func hold
     - out: shift hold
     - out: delay in slice (ps)
     - out: wire (um)
   * - u_slice0
     - 10.3
     - 10.3
     - 463.8
     - 84.1
     - 103.1
     - 103.1
     - 114.6
     - 49.8
   * - u_slice1
     - 103.1
     - 103.1
     - 452.6
     - 82.8
     - 63.2
     - 63.2
     - 114.4
     - 49.8
   * - u_slice2
     - 63.2
     - 63.2
     - 453.6
     - 82.8
     - 55.1
     - 55.1
     - 115.6
     - 49.8
   * - u_slice3
     - 55.1
     - 55.1
     - 453.3
     - 82.8
     - 73.1
     - 73.1
     - 108.3
     - 49.8

Layers of the west leg inside the slices: u_slice0 M2 55%, M3 42%, M4 3%; u_slice1 M3 41%, M2 39%, M4 20%; u_slice2 M3 41%, M2 39%, M4 20%; u_slice3 M3 41%, M2 39%, M4 20%.
Layers of the east leg inside the slices: u_slice0 M2 85%, M3 9%, M4 6%; u_slice1 M2 85%, M3 9%, M4 6%; u_slice2 M2 85%, M3 9%, M4 6%; u_slice3 M2 82%, M3 11%, M4 8%.

Routed layers at the top
~~~~~~~~~~~~~~~~~~~~~~~~

Top nets are those on the worst func setup path to each endpoint of the segment, with
the top's net at each slice pin. Wire lengths are from the routed top database, and the
longest path adds up the top nets of one path. Layers are shares of the wire of the nets
of at least 20 um, which leaves out the local wiring at the registers.

.. list-table::
   :header-rows: 1
   :widths: 30 8 8 10 10 34

   * - segment
     - top nets
     - wire (um)
     - longest path (um)
     - nets of 20 um or more
     - their layers by length
   * - lane 0, port register to slice 0
     - 17
     - 53
     - 28
     - 0
     - none
   * - lane 0, ready, slice 0 to port register
     - 202
     - 320
     - 135
     - 4
     - M2 43%, M4 32%, M3 25%
   * - lane 1, port register to station 1
     - 237
     - 445
     - 53
     - 3
     - M2 68%, M3 21%, M4 11%
   * - lane 1, ready, station 1 to port register
     - 181
     - 320
     - 122
     - 6
     - M2 46%, M3 32%, M4 22%
   * - lane 1, station 1 to slice 1
     - 10
     - 13
     - 9
     - 0
     - none
   * - lane 1, ready, slice 1 to station 1
     - 164
     - 353
     - 80
     - 4
     - M2 51%, M3 32%, M4 17%
   * - lane 2, port register to station 1
     - 238
     - 1967
     - 114
     - 37
     - M4 50%, M2 17%, M6 13%, M3 13%, M5 6%
   * - lane 2, ready, station 1 to port register
     - 168
     - 302
     - 191
     - 3
     - M2 52%, M3 32%, M4 16%
   * - lane 2, station 1 to station 2
     - 231
     - 893
     - 86
     - 12
     - M2 43%, M4 29%, M3 25%, M5 3%
   * - lane 2, ready, station 2 to station 1
     - 161
     - 1581
     - 181
     - 31
     - M4 46%, M2 18%, M6 15%, M3 14%, M5 6%, M7 1%
   * - lane 2, station 2 to slice 2
     - 26
     - 66
     - 43
     - 1
     - M4 58%, M3 19%, M2 19%, M6 4%
   * - lane 2, ready, slice 2 to station 2
     - 158
     - 657
     - 92
     - 13
     - M2 38%, M3 30%, M4 28%, M5 3%, M6 1%
   * - lane 3, port register to station 1
     - 284
     - 1057
     - 84
     - 2
     - M3 46%, M2 44%, M4 10%
   * - lane 3, ready, station 1 to port register
     - 174
     - 325
     - 82
     - 5
     - M3 50%, M2 42%, M4 7%
   * - lane 3, station 1 to station 2
     - 279
     - 2504
     - 108
     - 40
     - M6 35%, M4 32%, M5 15%, M3 10%, M2 8%
   * - lane 3, ready, station 2 to station 1
     - 190
     - 932
     - 197
     - 4
     - M3 47%, M2 40%, M4 13%
   * - lane 3, station 2 to station 3
     - 236
     - 781
     - 106
     - 8
     - M4 43%, M2 37%, M3 19%
   * - lane 3, ready, station 3 to station 2
     - 174
     - 2202
     - 225
     - 41
     - M6 33%, M4 31%, M5 14%, M3 11%, M2 10%
   * - lane 3, station 3 to slice 3
     - 16
     - 89
     - 49
     - 0
     - none
   * - lane 3, ready, slice 3 to station 3
     - 163
     - 562
     - 115
     - 6
     - M2 38%, M3 35%, M4 23%, M5 4%
   * - boundary 0, u_slice0 up to merge
     - 177
     - 454
     - 99
     - 3
     - M2 59%, M3 34%, M4 8%
   * - boundary 0, u_slice1 up to merge
     - 215
     - 3362
     - 68
     - 71
     - M4 59%, M6 15%, M2 14%, M5 7%, M3 5%
   * - boundary 0, merge down to u_slice0
     - 97
     - 2031
     - 89
     - 28
     - M4 38%, M2 17%, M6 15%, M5 13%, M3 13%, M7 4%
   * - boundary 0, merge down to u_slice1
     - 83
     - 1786
     - 89
     - 26
     - M4 36%, M2 18%, M6 15%, M5 14%, M3 13%, M7 4%
   * - boundary 1, u_slice1 up to merge
     - 149
     - 462
     - 101
     - 3
     - M2 55%, M3 38%, M4 6%
   * - boundary 1, u_slice2 up to merge
     - 215
     - 3873
     - 84
     - 72
     - M4 41%, M6 37%, M5 14%, M2 5%, M3 4%
   * - boundary 1, merge down to u_slice1
     - 212
     - 1352
     - 98
     - 23
     - M4 51%, M3 16%, M2 13%, M5 10%, M6 8%, M7 1%
   * - boundary 1, merge down to u_slice2
     - 265
     - 2402
     - 124
     - 48
     - M4 56%, M3 17%, M5 11%, M2 11%, M6 6%
   * - boundary 2, u_slice2 up to merge
     - 148
     - 648
     - 99
     - 4
     - M2 55%, M3 40%, M4 5%
   * - boundary 2, u_slice3 up to merge
     - 215
     - 4176
     - 82
     - 72
     - M4 39%, M6 33%, M5 13%, M2 10%, M3 5%
   * - boundary 2, merge down to u_slice2
     - 219
     - 2843
     - 156
     - 48
     - M4 48%, M6 15%, M3 14%, M5 13%, M2 8%, M7 2%
   * - boundary 2, merge down to u_slice3
     - 217
     - 2954
     - 156
     - 50
     - M4 49%, M3 14%, M6 14%, M5 13%, M2 7%, M7 2%
   * - records 0, u_slice0 to reorder
     - 314
     - 1690
     - 611
     - 16
     - M4 36%, M6 25%, M3 19%, M2 17%, M5 2%
   * - records 0, ready, reorder to u_slice0
     - 3
     - 22
     - 22
     - 0
     - none
   * - records 1, u_slice1 to reorder
     - 323
     - 1591
     - 374
     - 16
     - M4 34%, M2 24%, M6 20%, M3 18%, M5 3%
   * - records 1, ready, reorder to u_slice1
     - 3
     - 42
     - 42
     - 1
     - M2 64%, M4 26%, M3 10%
   * - records 2, u_slice2 to reorder
     - 315
     - 1075
     - 285
     - 10
     - M2 25%, M3 25%, M4 24%, M6 21%, M5 5%
   * - records 2, ready, reorder to u_slice2
     - 6
     - 37
     - 37
     - 1
     - M2 89%, M3 11%
   * - records 3, u_slice3 to reorder
     - 308
     - 651
     - 149
     - 9
     - M3 43%, M2 42%, M4 15%
   * - records 3, ready, reorder to u_slice3
     - 10
     - 10
     - 10
     - 0
     - none
   * - egress, reorder to egress register
     - 589
     - 8131
     - 300
     - 181
     - M6 30%, M5 30%, M3 28%, M2 6%, M4 6%
   * - egress, ready, egress to reorder
     - 2165
     - 7211
     - 435
     - 107
     - M3 57%, M2 26%, M4 10%, M6 4%, M5 3%
   * - egress, register to east port
     - 389
     - 5175
     - 90
     - 108
     - M5 42%, M3 30%, M6 18%, M4 5%, M2 3%, M7 1%
   * - egress, east port ready to register
     - 562
     - 1395
     - 193
     - 19
     - M3 49%, M2 21%, M6 17%, M4 9%, M5 3%
   * - ring, west port to west station
     - 114
     - 214
     - 87
     - 4
     - M3 42%, M2 36%, M4 21%
   * - ring, west station to u_slice0
     - 2
     - 26
     - 26
     - 1
     - M3 80%, M2 17%, M4 3%
   * - ring, ready, u_slice0 to west station
     - 87
     - 117
     - 48
     - 2
     - M3 57%, M2 38%, M4 5%
   * - ring, u_slice0 to u_slice1
     - 1
     - 10
     - 10
     - 0
     - none
   * - ring, ready, u_slice1 to u_slice0
     - 1
     - 11
     - 11
     - 0
     - none
   * - ring, u_slice1 to u_slice2
     - 1
     - 11
     - 11
     - 0
     - none
   * - ring, ready, u_slice2 to u_slice1
     - 1
     - 10
     - 10
     - 0
     - none
   * - ring, u_slice2 to u_slice3
     - 1
     - 10
     - 10
     - 0
     - none
   * - ring, ready, u_slice3 to u_slice2
     - 1
     - 11
     - 11
     - 0
     - none
   * - ring, u_slice3 to east station
     - 77
     - 133
     - 61
     - 2
     - M2 45%, M3 45%, M4 10%
   * - ring, ready, east station to u_slice3
     - 2
     - 19
     - 19
     - 0
     - none
   * - ring, east station to east port
     - 51
     - 662
     - 71
     - 17
     - M6 84%, M5 7%, M4 6%, M7 2%
   * - reset, pipeline to u_slice0
     - 5
     - 248
     - 248
     - 3
     - M6 40%, M4 29%, M2 13%, M3 9%, M5 9%
   * - ring reset, pipeline to u_slice0
     - 5
     - 386
     - 386
     - 4
     - M6 47%, M4 21%, M2 14%, M5 8%, M3 6%, M7 3%
   * - reset, pipeline to u_slice1
     - 5
     - 211
     - 211
     - 3
     - M3 32%, M2 27%, M6 20%, M4 13%, M5 8%
   * - ring reset, pipeline to u_slice1
     - 4
     - 284
     - 284
     - 3
     - M6 47%, M2 20%, M4 13%, M5 10%, M3 7%, M7 4%
   * - reset, pipeline to u_slice2
     - 7
     - 224
     - 224
     - 3
     - M2 33%, M4 27%, M6 21%, M3 13%, M5 6%
   * - ring reset, pipeline to u_slice2
     - 5
     - 446
     - 446
     - 4
     - M6 51%, M4 17%, M2 16%, M5 8%, M3 5%, M7 2%
   * - reset, pipeline to u_slice3
     - 7
     - 293
     - 293
     - 4
     - M2 42%, M4 23%, M6 15%, M3 14%, M5 5%
   * - ring reset, pipeline to u_slice3
     - 5
     - 446
     - 446
     - 4
     - M6 51%, M4 17%, M2 16%, M5 8%, M3 5%, M7 2%
   * - scan, into u_slice0
     - 11
     - 1156
     - 457
     - 7
     - M6 42%, M4 26%, M5 16%, M2 11%, M3 5%
   * - scan, u_slice0 to u_slice1
     - 4
     - 427
     - 109
     - 4
     - M6 86%, M5 9%, M4 4%
   * - scan, u_slice1 to u_slice2
     - 4
     - 426
     - 110
     - 4
     - M6 71%, M4 20%, M5 9%
   * - scan, u_slice2 to u_slice3
     - 4
     - 462
     - 119
     - 4
     - M6 62%, M4 20%, M5 16%, M2 2%
   * - scan, out of u_slice3
     - 8
     - 576
     - 145
     - 4
     - M4 66%, M3 34%

Latency
~~~~~~~

Latencies are in ``clk`` cycles, by lane or by boundary.

.. list-table::
   :header-rows: 1

   * - figure
     - 0
     - 1
     - 2
     - 3
     - bound
     - run
   * - ingress latency, RTL
     - 1
     - 2
     - 3
     - 4
     - 4
     - ``tools/latency.sh``, RTL ``ca1d04c``
   * - ingress latency, final netlist
     - 1
     - 2
     - 3
     - 4
     - 4
     - ``tools/latency_netlist.sh``, top route-1 (after its ECO) with slice route-2
   * - merge round trip, RTL
     - 8
     - 8
     - 8
     - 
     - 9
     - ``tools/latency.sh``, RTL ``ca1d04c``
   * - merge round trip, final netlist
     - 8
     - 8
     - 8
     - 
     - 9
     - ``tools/latency_netlist.sh``, top route-1 (after its ECO) with slice route-2

.. end generated tables
