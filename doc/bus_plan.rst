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

Returns can come back out of order, and a beat that waits in the merge table
returns only when the walker releases it, so the netlist bench sets no bound
on the round trip.
It writes every cycle in which an up bus, a down bus or a limit is valid at
the slice ports of the three boundaries to a trace (cycle, bus, data), and
``tools/latency_netlist.sh`` runs the same bench on the RTL first and passes
only when the two traces are identical line for line.
The bound of 9 on completing beats is checked on the RTL by
``tools/bench_checks.sh`` and holds on the netlists because their trace is
the same.
From the trace the script reports, for each boundary and side, the number of
returns and the least and largest number of cycles from a data beat to the
return of its position, measured at the slice ports.
That is one cycle less than the round trip above, which ends in the slice
input register, so a completing beat shows 7 and a released one more.
``tools/latency_netlist.sh --rtl`` runs the RTL half alone.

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
     - 75% from the slice's port to the lane register
     - 25% from the station register to the slice's port
   * - slice up register to merge input register
     - 80% from the up register to the slice's port
     - 20% from the slice's port to the merge register
   * - merge return register to slice down register
     - 40% from the slice's port to the down register
     - 60% from the return register to the slice's port
   * - slice record register to reorder input register
     - 60% from the record register to the slice's port
     - 40% from the slice's port to the reorder register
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

The tables are those of release 1.3's third release build (``make
signoff`` at ``0c9678b``, runs/release13.rst, Third release build).
No segment misses: the worst is lane 0's hop from its port register into
``u_slice0``, at +11.3 ps of func setup at SS. The top's late ECO had found
one path across a slice's edge at -17.0 ps in its first flat round and gave
9 of the top's cells on it their faster flavour. The flat totals are func
hold at FF +8.9 ps, shift hold at FF +8.9 ps and shift setup at SS
+4,244.5 ps.
In the first release build, at ``fc96016``, the scan hop from port
``scan_in[0]`` into ``u_slice0`` had -8.6 ps.
Release 1.2's tables came from its release build at ``af50a17``, with no
segment missing (func setup at SS +23.2 ps, func hold at FF +9.3 ps).

.. begin generated tables

The tables from here to the end of this section are generated by ``tools/bus_plan.py``
from release 1.3 third release build of 0c9678b, and the RTL of ``0c9678b``. They are not edited by hand.
Slack is in ps. Setup is at SS and hold at FF, with both levels' parasitics
(``tools/flat_timing.sh``); each figure is the worst path between the segment's two
register groups.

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
     - 11.3
     - 37.0
     - 9070.3
     - 49.0
   * - lane 0, ready, slice 0 to port register
     - 398.4
     - 60.8
     - 9457.4
     - 60.8
   * - lane 1, port register to station 1
     - 366.6
     - 25.9
     - 9425.6
     - 25.9
   * - lane 1, ready, station 1 to port register
     - 420.2
     - 65.3
     - 9479.2
     - 65.3
   * - lane 1, station 1 to slice 1
     - 28.6
     - 52.2
     - 9087.6
     - 58.5
   * - lane 1, ready, slice 1 to station 1
     - 272.3
     - 75.3
     - 9331.3
     - 75.3
   * - lane 2, port register to station 1
     - 438.7
     - 17.5
     - 9497.7
     - 17.5
   * - lane 2, ready, station 1 to port register
     - 438.8
     - 50.2
     - 9497.8
     - 50.2
   * - lane 2, station 1 to station 2
     - 424.2
     - 24.5
     - 9483.2
     - 24.5
   * - lane 2, ready, station 2 to station 1
     - 277.2
     - 56.8
     - 9336.2
     - 56.8
   * - lane 2, station 2 to slice 2
     - 34.6
     - 35.3
     - 9093.6
     - 45.0
   * - lane 2, ready, slice 2 to station 2
     - 215.8
     - 75.8
     - 9274.8
     - 75.8
   * - lane 3, port register to station 1
     - 393.0
     - 19.8
     - 9452.0
     - 19.8
   * - lane 3, ready, station 1 to port register
     - 433.4
     - 60.2
     - 9492.4
     - 60.2
   * - lane 3, station 1 to station 2
     - 346.3
     - 20.9
     - 9405.3
     - 20.9
   * - lane 3, ready, station 2 to station 1
     - 200.2
     - 61.2
     - 9259.2
     - 61.2
   * - lane 3, station 2 to station 3
     - 428.6
     - 14.2
     - 9487.6
     - 14.2
   * - lane 3, ready, station 3 to station 2
     - 322.9
     - 67.9
     - 9381.9
     - 67.9
   * - lane 3, station 3 to slice 3
     - 132.9
     - 14.6
     - 9191.9
     - 23.2
   * - lane 3, ready, slice 3 to station 3
     - 261.9
     - 79.5
     - 9320.9
     - 79.5
   * - boundary 0, u_slice0 up to merge
     - 339.4
     - 31.7
     - 9398.4
     - 31.7
   * - boundary 0, u_slice1 up to merge
     - 515.4
     - 33.3
     - 9574.4
     - 33.3
   * - boundary 0, merge down to u_slice0
     - 480.0
     - 49.8
     - 9539.0
     - 49.8
   * - boundary 0, merge down to u_slice1
     - 455.7
     - 49.7
     - 9514.7
     - 49.7
   * - boundary 1, u_slice1 up to merge
     - 349.0
     - 39.0
     - 9408.0
     - 39.0
   * - boundary 1, u_slice2 up to merge
     - 490.6
     - 38.7
     - 9549.6
     - 38.7
   * - boundary 1, merge down to u_slice1
     - 493.6
     - 46.3
     - 9552.6
     - 46.3
   * - boundary 1, merge down to u_slice2
     - 500.9
     - 40.0
     - 9559.9
     - 40.0
   * - boundary 2, u_slice2 up to merge
     - 350.9
     - 41.9
     - 9409.9
     - 41.9
   * - boundary 2, u_slice3 up to merge
     - 477.1
     - 63.4
     - 9536.1
     - 63.4
   * - boundary 2, merge down to u_slice2
     - 522.5
     - 41.9
     - 9581.5
     - 41.9
   * - boundary 2, merge down to u_slice3
     - 436.5
     - 43.2
     - 9495.5
     - 43.2
   * - records 0, u_slice0 to reorder
     - 60.0
     - 156.9
     - 9119.0
     - 156.9
   * - records 0, ready, reorder to u_slice0
     - 77.6
     - 215.9
     - 9136.6
     - 215.9
   * - records 1, u_slice1 to reorder
     - 40.5
     - 129.3
     - 9099.5
     - 129.3
   * - records 1, ready, reorder to u_slice1
     - 112.2
     - 194.7
     - 9171.2
     - 194.7
   * - records 2, u_slice2 to reorder
     - 59.6
     - 107.3
     - 9118.6
     - 107.3
   * - records 2, ready, reorder to u_slice2
     - 97.3
     - 149.3
     - 9156.3
     - 149.3
   * - records 3, u_slice3 to reorder
     - 204.2
     - 74.3
     - 9263.2
     - 74.3
   * - records 3, ready, reorder to u_slice3
     - 262.3
     - 63.5
     - 9321.3
     - 63.5
   * - egress, reorder to egress register
     - 190.9
     - 25.4
     - 9249.9
     - 25.4
   * - egress, ready, egress to reorder
     - 81.9
     - 82.6
     - 9140.9
     - 82.6
   * - egress, register to east port
     - 279.4
     - 37.3
     - 4714.0
     - 37.7
   * - egress, east port ready to register
     - 44.3
     - 15.4
     - 4472.3
     - 11.5
   * - ring, west port to west station
     - 4242.1
     - 51.1
     - 4244.5
     - 56.2
   * - ring, west station to u_slice0
     - 9282.7
     - 59.2
     - 9282.7
     - 59.2
   * - ring, ready, u_slice0 to west station
     - 9445.2
     - 41.0
     - 9445.2
     - 41.0
   * - ring, u_slice0 to u_slice1
     - 9248.3
     - 126.7
     - 9248.3
     - 126.7
   * - ring, ready, u_slice1 to u_slice0
     - 9421.9
     - 71.3
     - 9421.9
     - 71.3
   * - ring, u_slice1 to u_slice2
     - 9277.3
     - 95.0
     - 9277.3
     - 95.0
   * - ring, ready, u_slice2 to u_slice1
     - 9379.4
     - 90.7
     - 9379.4
     - 90.7
   * - ring, u_slice2 to u_slice3
     - 9346.6
     - 49.2
     - 9346.6
     - 49.2
   * - ring, ready, u_slice3 to u_slice2
     - 9324.8
     - 147.3
     - 9324.8
     - 147.3
   * - ring, u_slice3 to east station
     - 9297.1
     - 68.9
     - 9297.1
     - 68.9
   * - ring, ready, east station to u_slice3
     - 9200.4
     - 107.9
     - 9200.4
     - 107.9
   * - ring, east station to east port
     - 4720.7
     - 62.5
     - 4709.3
     - 53.4
   * - reset, pipeline to u_slice0
     - 68.0
     - 86.3
     - constant
     - constant
   * - ring reset, pipeline to u_slice0
     - 630.5
     - 73.7
     - constant
     - constant
   * - reset, pipeline to u_slice1
     - 87.0
     - 86.4
     - constant
     - constant
   * - ring reset, pipeline to u_slice1
     - 730.5
     - 64.1
     - constant
     - constant
   * - reset, pipeline to u_slice2
     - 103.7
     - 77.8
     - constant
     - constant
   * - ring reset, pipeline to u_slice2
     - 655.2
     - 110.8
     - constant
     - constant
   * - reset, pipeline to u_slice3
     - 88.6
     - 66.6
     - constant
     - constant
   * - ring reset, pipeline to u_slice3
     - 553.1
     - 119.2
     - constant
     - constant
   * - scan, into u_slice0
     - 35.2
     - 44.9
     - 4558.1
     - 50.0
   * - scan, u_slice0 to u_slice1
     - 254.4
     - 190.6
     - 9313.4
     - 190.6
   * - scan, u_slice1 to u_slice2
     - 241.2
     - 164.5
     - 9300.2
     - 164.5
   * - scan, u_slice2 to u_slice3
     - 255.3
     - 98.3
     - 9314.3
     - 98.3
   * - scan, out of u_slice3
     - 358.1
     - 45.2
     - 9417.1
     - 45.2

No segment has negative slack.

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
     - 59.2
     - 59.2
     - 460.8
     - 65.6
     - 126.7
     - 126.7
     - 114.1
     - 79.3
   * - u_slice1
     - 126.7
     - 126.7
     - 457.3
     - 64.2
     - 95.0
     - 95.0
     - 113.4
     - 79.3
   * - u_slice2
     - 95.0
     - 95.0
     - 456.9
     - 64.2
     - 49.2
     - 49.2
     - 113.9
     - 79.3
   * - u_slice3
     - 49.2
     - 49.2
     - 457.2
     - 64.2
     - 68.9
     - 68.9
     - 116.2
     - 79.3

Layers of the west leg inside the slices: u_slice0 M3 49%, M2 41%, M4 10%; u_slice1 M3 50%, M2 39%, M4 11%; u_slice2 M3 50%, M2 39%, M4 11%; u_slice3 M3 50%, M2 39%, M4 11%.
Layers of the east leg inside the slices: u_slice0 M4 93%, M3 4%, M2 3%; u_slice1 M4 93%, M3 4%, M2 3%; u_slice2 M4 93%, M3 4%, M2 3%; u_slice3 M4 93%, M3 4%, M2 3%.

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
     - 2
     - 49
     - 49
     - 2
     - M4 73%, M2 17%, M3 10%
   * - lane 0, ready, slice 0 to port register
     - 239
     - 362
     - 151
     - 4
     - M2 52%, M3 29%, M4 18%, M6 1%
   * - lane 1, port register to station 1
     - 233
     - 796
     - 97
     - 11
     - M4 39%, M3 33%, M2 29%
   * - lane 1, ready, station 1 to port register
     - 210
     - 403
     - 115
     - 4
     - M3 43%, M2 33%, M4 23%
   * - lane 1, station 1 to slice 1
     - 4
     - 77
     - 65
     - 1
     - M4 49%, M5 47%, M3 4%
   * - lane 1, ready, slice 1 to station 1
     - 160
     - 722
     - 143
     - 15
     - M2 35%, M3 34%, M4 30%
   * - lane 2, port register to station 1
     - 234
     - 1593
     - 95
     - 31
     - M4 56%, M3 25%, M2 12%, M5 4%, M6 3%
   * - lane 2, ready, station 1 to port register
     - 197
     - 328
     - 85
     - 5
     - M3 49%, M2 41%, M4 10%
   * - lane 2, station 1 to station 2
     - 233
     - 1287
     - 92
     - 26
     - M4 55%, M3 23%, M2 16%, M6 4%, M5 3%
   * - lane 2, ready, station 2 to station 1
     - 160
     - 1328
     - 162
     - 29
     - M4 56%, M3 25%, M2 12%, M5 4%, M6 3%
   * - lane 2, station 2 to slice 2
     - 4
     - 70
     - 58
     - 1
     - M3 54%, M4 40%, M2 7%
   * - lane 2, ready, slice 2 to station 2
     - 159
     - 1120
     - 181
     - 29
     - M4 52%, M3 24%, M2 17%, M6 3%, M5 3%
   * - lane 3, port register to station 1
     - 235
     - 2649
     - 99
     - 42
     - M4 42%, M6 34%, M3 10%, M5 9%, M2 5%
   * - lane 3, ready, station 1 to port register
     - 164
     - 302
     - 139
     - 4
     - M3 45%, M2 40%, M4 15%
   * - lane 3, station 1 to station 2
     - 235
     - 1105
     - 164
     - 14
     - M2 36%, M4 29%, M3 25%, M6 6%, M5 5%
   * - lane 3, ready, station 2 to station 1
     - 161
     - 2537
     - 244
     - 44
     - M4 39%, M6 35%, M3 11%, M5 10%, M2 6%
   * - lane 3, station 2 to station 3
     - 235
     - 586
     - 101
     - 4
     - M2 57%, M3 34%, M4 8%
   * - lane 3, ready, station 3 to station 2
     - 161
     - 731
     - 160
     - 9
     - M2 49%, M3 29%, M4 20%, M5 1%
   * - lane 3, station 3 to slice 3
     - 6
     - 30
     - 14
     - 0
     - none
   * - lane 3, ready, slice 3 to station 3
     - 162
     - 457
     - 137
     - 7
     - M2 52%, M3 37%, M4 11%
   * - boundary 0, u_slice0 up to merge
     - 184
     - 633
     - 89
     - 4
     - M2 52%, M3 39%, M4 8%
   * - boundary 0, u_slice1 up to merge
     - 215
     - 2981
     - 61
     - 71
     - M4 44%, M6 27%, M2 16%, M5 8%, M3 5%
   * - boundary 0, merge down to u_slice0
     - 42
     - 172
     - 39
     - 1
     - M4 86%, M2 9%, M3 6%
   * - boundary 0, merge down to u_slice1
     - 42
     - 484
     - 55
     - 9
     - M4 59%, M2 14%, M3 13%, M5 13%, M6 1%
   * - boundary 1, u_slice1 up to merge
     - 184
     - 1737
     - 149
     - 27
     - M4 45%, M3 21%, M6 16%, M2 14%, M5 4%
   * - boundary 1, u_slice2 up to merge
     - 215
     - 2287
     - 65
     - 45
     - M4 37%, M6 35%, M2 14%, M5 8%, M3 6%
   * - boundary 1, merge down to u_slice1
     - 42
     - 226
     - 40
     - 3
     - M4 26%, M3 23%, M6 21%, M5 14%, M2 10%, M7 6%
   * - boundary 1, merge down to u_slice2
     - 43
     - 312
     - 136
     - 1
     - M6 62%, M4 32%, M3 5%
   * - boundary 2, u_slice2 up to merge
     - 184
     - 574
     - 91
     - 6
     - M2 52%, M3 36%, M4 12%
   * - boundary 2, u_slice3 up to merge
     - 215
     - 3549
     - 88
     - 74
     - M4 43%, M2 23%, M6 14%, M5 11%, M3 8%
   * - boundary 2, merge down to u_slice2
     - 42
     - 134
     - 20
     - 0
     - none
   * - boundary 2, merge down to u_slice3
     - 48
     - 1267
     - 94
     - 21
     - M4 47%, M6 17%, M2 15%, M5 11%, M3 9%
   * - records 0, u_slice0 to reorder
     - 256
     - 1770
     - 519
     - 17
     - M4 33%, M2 29%, M3 19%, M6 14%, M5 4%
   * - records 0, ready, reorder to u_slice0
     - 4
     - 360
     - 360
     - 3
     - M6 63%, M2 25%, M3 6%, M4 4%, M5 2%
   * - records 1, u_slice1 to reorder
     - 255
     - 1506
     - 369
     - 15
     - M6 37%, M4 23%, M2 18%, M3 18%, M5 4%
   * - records 1, ready, reorder to u_slice1
     - 4
     - 267
     - 267
     - 2
     - M6 52%, M4 31%, M5 11%, M2 4%, M3 2%
   * - records 2, u_slice2 to reorder
     - 249
     - 1046
     - 311
     - 16
     - M4 31%, M3 24%, M2 23%, M6 18%, M5 4%
   * - records 2, ready, reorder to u_slice2
     - 3
     - 122
     - 122
     - 2
     - M6 53%, M4 38%, M3 5%, M5 3%, M2 2%
   * - records 3, u_slice3 to reorder
     - 245
     - 627
     - 133
     - 8
     - M3 43%, M2 35%, M4 23%
   * - records 3, ready, reorder to u_slice3
     - 3
     - 15
     - 15
     - 0
     - none
   * - egress, reorder to egress register
     - 450
     - 5967
     - 304
     - 147
     - M3 34%, M6 33%, M5 16%, M2 9%, M4 7%
   * - egress, ready, egress to reorder
     - 442
     - 2414
     - 347
     - 32
     - M3 59%, M2 24%, M4 12%, M5 2%, M6 2%
   * - egress, register to east port
     - 315
     - 4294
     - 96
     - 93
     - M5 50%, M3 31%, M6 12%, M4 5%, M2 3%
   * - egress, east port ready to register
     - 431
     - 1146
     - 224
     - 18
     - M3 51%, M2 18%, M6 16%, M4 9%, M5 7%
   * - ring, west port to west station
     - 133
     - 181
     - 68
     - 2
     - M3 57%, M2 35%, M4 8%
   * - ring, west station to u_slice0
     - 4
     - 39
     - 20
     - 0
     - none
   * - ring, ready, u_slice0 to west station
     - 98
     - 125
     - 45
     - 2
     - M3 57%, M2 35%, M4 8%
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
     - 10
     - 10
     - 0
     - none
   * - ring, ready, u_slice2 to u_slice1
     - 1
     - 11
     - 11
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
     - 10
     - 10
     - 0
     - none
   * - ring, u_slice3 to east station
     - 76
     - 193
     - 89
     - 2
     - M6 57%, M3 18%, M2 14%, M4 6%, M5 5%
   * - ring, ready, east station to u_slice3
     - 5
     - 393
     - 393
     - 3
     - M6 27%, M4 24%, M2 23%, M3 17%, M5 7%, M7 1%
   * - ring, east station to east port
     - 51
     - 286
     - 75
     - 4
     - M6 70%, M3 12%, M4 11%, M2 4%, M5 3%
   * - reset, pipeline to u_slice0
     - 3
     - 25
     - 25
     - 1
     - M4 91%, M2 7%, M3 2%
   * - ring reset, pipeline to u_slice0
     - 101
     - 244
     - 165
     - 3
     - M6 61%, M3 18%, M2 11%, M5 7%, M4 3%
   * - reset, pipeline to u_slice1
     - 2
     - 13
     - 13
     - 0
     - none
   * - ring reset, pipeline to u_slice1
     - 3
     - 19
     - 19
     - 0
     - none
   * - reset, pipeline to u_slice2
     - 3
     - 6
     - 6
     - 0
     - none
   * - ring reset, pipeline to u_slice2
     - 4
     - 111
     - 111
     - 1
     - M6 55%, M4 23%, M5 10%, M3 7%, M2 5%
   * - reset, pipeline to u_slice3
     - 3
     - 7
     - 7
     - 0
     - none
   * - ring reset, pipeline to u_slice3
     - 4
     - 218
     - 218
     - 1
     - M6 88%, M5 12%
   * - scan, into u_slice0
     - 11
     - 740
     - 185
     - 7
     - M6 34%, M2 21%, M4 19%, M5 18%, M3 8%
   * - scan, u_slice0 to u_slice1
     - 4
     - 432
     - 113
     - 4
     - M6 62%, M4 27%, M5 10%
   * - scan, u_slice1 to u_slice2
     - 4
     - 456
     - 119
     - 4
     - M6 56%, M4 26%, M5 14%, M2 2%
   * - scan, u_slice2 to u_slice3
     - 4
     - 454
     - 119
     - 4
     - M6 56%, M4 27%, M5 15%, M2 1%
   * - scan, out of u_slice3
     - 5
     - 450
     - 252
     - 5
     - M6 43%, M4 27%, M5 14%, M3 9%, M2 7%

Latency
~~~~~~~

Latencies are in ``clk`` cycles, by lane or by boundary, and each is the largest measured.
The round trip of a completing beat is bound on the RTL; on the final netlists the plane
beat trace at the slice ports equals the RTL's (75,612 lines), which
carries the bound to them. A return may also follow a released completion, which waits
longer and has no bound, so the netlists' largest wait from an up beat to its return
is given without one.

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
     - ``tools/latency.sh``, RTL ``0c9678b``
   * - ingress latency, final netlists
     - 1
     - 2
     - 3
     - 4
     - 4
     - ``tools/latency_netlist.sh``, release 1.3 third release build of 0c9678b
   * - round trip of a completing beat, RTL
     - 8
     - 8
     - 8
     - 
     - 9
     - ``tools/latency.sh``, RTL ``0c9678b``
   * - up beat to return, west side, final netlists
     - 14
     - 12
     - 14
     - 
     - none
     - ``tools/latency_netlist.sh``, release 1.3 third release build of 0c9678b
   * - up beat to return, east side, final netlists
     - 12
     - 14
     - 12
     - 
     - none
     - ``tools/latency_netlist.sh``, release 1.3 third release build of 0c9678b

.. end generated tables
