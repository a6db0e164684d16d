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

The tables are those of release 1.2's release build (``make signoff`` at
``af50a17``, runs/release12.rst, Release build): the slice patched on the
spares of the 1.2 base and the top of the 1.2 base with the patched
slice's views.
No segment misses, and the flat run has no negative slack in either mode
at either corner (``tools/flat_timing.sh``: func setup at SS +23.2 ps,
func hold at FF +9.3 ps, shift hold at FF +9.3 ps).
Release 1.1's tables came from its sign-off build at ``4f9b760``
(runs/release11_rtl.rst, Sign-off build), where the same run gave +23.3 ps,
+10.0 ps and +9.7 ps.
Release 1.0's tables came from its final clean rebuild at ``ee74caf``
(runs/clean_rebuild.rst).

.. begin generated tables

The tables from here to the end of this section are generated by ``tools/bus_plan.py``
from release 1.3 development build of 0a87f10, and the RTL of ``60cdad8``. They are not edited by hand.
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
     - 96.4
     - 30.5
     - 9155.4
     - 30.5
   * - lane 0, ready, slice 0 to port register
     - 369.5
     - 68.3
     - 9428.5
     - 68.3
   * - lane 1, port register to station 1
     - 421.8
     - 17.5
     - 9480.8
     - 17.5
   * - lane 1, ready, station 1 to port register
     - 291.7
     - 56.2
     - 9350.8
     - 56.2
   * - lane 1, station 1 to slice 1
     - 96.3
     - 32.3
     - 9155.3
     - 32.3
   * - lane 1, ready, slice 1 to station 1
     - 251.9
     - 82.3
     - 9310.9
     - 82.3
   * - lane 2, port register to station 1
     - 375.6
     - 19.1
     - 9434.6
     - 19.1
   * - lane 2, ready, station 1 to port register
     - 350.0
     - 41.6
     - 9409.0
     - 41.6
   * - lane 2, station 1 to station 2
     - 362.5
     - 25.1
     - 9421.5
     - 25.1
   * - lane 2, ready, station 2 to station 1
     - 194.7
     - 60.8
     - 9253.7
     - 60.8
   * - lane 2, station 2 to slice 2
     - 109.4
     - 22.6
     - 9168.4
     - 22.9
   * - lane 2, ready, slice 2 to station 2
     - 227.5
     - 86.7
     - 9286.5
     - 86.7
   * - lane 3, port register to station 1
     - 417.8
     - 21.4
     - 9476.8
     - 21.4
   * - lane 3, ready, station 1 to port register
     - 455.3
     - 35.8
     - 9514.3
     - 35.8
   * - lane 3, station 1 to station 2
     - 407.3
     - 14.7
     - 9466.3
     - 14.7
   * - lane 3, ready, station 2 to station 1
     - 281.3
     - 41.9
     - 9340.3
     - 41.9
   * - lane 3, station 2 to station 3
     - 343.1
     - 26.8
     - 9402.1
     - 26.8
   * - lane 3, ready, station 3 to station 2
     - 266.4
     - 64.0
     - 9325.4
     - 64.0
   * - lane 3, station 3 to slice 3
     - 94.7
     - 20.8
     - 9153.7
     - 20.8
   * - lane 3, ready, slice 3 to station 3
     - 268.9
     - 73.7
     - 9327.9
     - 73.7
   * - boundary 0, u_slice0 up to merge
     - 316.3
     - 53.6
     - 9375.3
     - 53.6
   * - boundary 0, u_slice1 up to merge
     - 458.2
     - 51.3
     - 9517.2
     - 51.3
   * - boundary 0, merge down to u_slice0
     - 500.0
     - 25.1
     - 9559.0
     - 25.1
   * - boundary 0, merge down to u_slice1
     - 484.2
     - 35.1
     - 9543.2
     - 35.1
   * - boundary 1, u_slice1 up to merge
     - 303.5
     - 45.9
     - 9362.5
     - 45.9
   * - boundary 1, u_slice2 up to merge
     - 430.1
     - 58.5
     - 9489.1
     - 58.5
   * - boundary 1, merge down to u_slice1
     - 486.6
     - 30.6
     - 9545.6
     - 30.6
   * - boundary 1, merge down to u_slice2
     - 490.0
     - 17.4
     - 9549.0
     - 17.4
   * - boundary 2, u_slice2 up to merge
     - 332.1
     - 32.5
     - 9391.1
     - 32.5
   * - boundary 2, u_slice3 up to merge
     - 454.4
     - 48.6
     - 9513.4
     - 48.6
   * - boundary 2, merge down to u_slice2
     - 499.2
     - 38.1
     - 9558.2
     - 38.1
   * - boundary 2, merge down to u_slice3
     - 427.8
     - 21.3
     - 9486.8
     - 21.3
   * - records 0, u_slice0 to reorder
     - 39.2
     - 137.9
     - 9098.2
     - 137.9
   * - records 0, ready, reorder to u_slice0
     - 238.0
     - 60.4
     - 9297.0
     - 60.4
   * - records 1, u_slice1 to reorder
     - 68.4
     - 104.4
     - 9127.4
     - 104.4
   * - records 1, ready, reorder to u_slice1
     - 153.7
     - 136.3
     - 9212.7
     - 136.3
   * - records 2, u_slice2 to reorder
     - 70.1
     - 115.0
     - 9129.1
     - 115.0
   * - records 2, ready, reorder to u_slice2
     - 267.6
     - 53.0
     - 9326.6
     - 53.0
   * - records 3, u_slice3 to reorder
     - 180.9
     - 74.3
     - 9239.9
     - 74.3
   * - records 3, ready, reorder to u_slice3
     - 159.5
     - 108.5
     - 9218.5
     - 108.5
   * - egress, reorder to egress register
     - 249.6
     - 26.9
     - 9308.6
     - 26.9
   * - egress, ready, egress to reorder
     - 69.4
     - 82.6
     - 9128.4
     - 82.6
   * - egress, register to east port
     - 292.9
     - 43.1
     - 4728.2
     - 43.3
   * - egress, east port ready to register
     - 43.6
     - 29.7
     - 4471.4
     - 26.4
   * - ring, west port to west station
     - 4200.0
     - 48.6
     - 4180.8
     - 66.4
   * - ring, west station to u_slice0
     - 9300.0
     - 70.2
     - 9300.0
     - 70.2
   * - ring, ready, u_slice0 to west station
     - 9429.5
     - 28.1
     - 9429.5
     - 28.1
   * - ring, u_slice0 to u_slice1
     - 9258.6
     - 124.8
     - 9258.6
     - 124.8
   * - ring, ready, u_slice1 to u_slice0
     - 9447.4
     - 71.3
     - 9447.4
     - 71.3
   * - ring, u_slice1 to u_slice2
     - 9283.2
     - 95.3
     - 9283.2
     - 95.3
   * - ring, ready, u_slice2 to u_slice1
     - 9404.0
     - 89.1
     - 9404.0
     - 89.1
   * - ring, u_slice2 to u_slice3
     - 9338.7
     - 60.5
     - 9338.7
     - 60.5
   * - ring, ready, u_slice3 to u_slice2
     - 9363.3
     - 135.9
     - 9363.3
     - 135.9
   * - ring, u_slice3 to east station
     - 9265.8
     - 90.8
     - 9265.8
     - 90.8
   * - ring, ready, east station to u_slice3
     - 9413.8
     - 99.2
     - 9413.8
     - 99.2
   * - ring, east station to east port
     - 4729.4
     - 75.6
     - 4740.2
     - 54.2
   * - reset, pipeline to u_slice0
     - 90.2
     - 68.1
     - constant
     - constant
   * - ring reset, pipeline to u_slice0
     - 559.1
     - 153.2
     - constant
     - constant
   * - reset, pipeline to u_slice1
     - 74.9
     - 84.0
     - constant
     - constant
   * - ring reset, pipeline to u_slice1
     - 572.5
     - 132.5
     - constant
     - constant
   * - reset, pipeline to u_slice2
     - 84.5
     - 67.7
     - constant
     - constant
   * - ring reset, pipeline to u_slice2
     - 493.4
     - 125.4
     - constant
     - constant
   * - reset, pipeline to u_slice3
     - 108.4
     - 66.2
     - constant
     - constant
   * - ring reset, pipeline to u_slice3
     - 515.7
     - 104.8
     - constant
     - constant
   * - scan, into u_slice0
     - 62.0
     - 59.9
     - 4584.8
     - 58.9
   * - scan, u_slice0 to u_slice1
     - 219.6
     - 165.7
     - 9278.6
     - 165.7
   * - scan, u_slice1 to u_slice2
     - 224.8
     - 142.7
     - 9283.8
     - 142.7
   * - scan, u_slice2 to u_slice3
     - 217.7
     - 121.0
     - 9276.7
     - 121.0
   * - scan, out of u_slice3
     - 269.4
     - 51.0
     - 9328.4
     - 51.0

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
     - 70.2
     - 70.2
     - 457.9
     - 62.1
     - 124.8
     - 124.8
     - 116.2
     - 79.6
   * - u_slice1
     - 124.8
     - 124.8
     - 447.0
     - 62.2
     - 95.3
     - 95.3
     - 116.6
     - 79.6
   * - u_slice2
     - 95.3
     - 95.3
     - 447.3
     - 62.2
     - 60.5
     - 60.5
     - 116.9
     - 79.6
   * - u_slice3
     - 60.5
     - 60.5
     - 447.1
     - 62.2
     - 90.8
     - 90.8
     - 126.9
     - 79.6

Layers of the west leg inside the slices: u_slice0 M3 45%, M2 40%, M4 14%; u_slice1 M3 45%, M2 40%, M4 14%; u_slice2 M3 45%, M2 40%, M4 14%; u_slice3 M3 45%, M2 40%, M4 14%.
Layers of the east leg inside the slices: u_slice0 M4 85%, M3 9%, M2 6%; u_slice1 M4 85%, M3 9%, M2 6%; u_slice2 M4 85%, M3 9%, M2 6%; u_slice3 M4 85%, M3 9%, M2 6%.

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
     - 5
     - 21
     - 12
     - 0
     - none
   * - lane 0, ready, slice 0 to port register
     - 235
     - 265
     - 81
     - 3
     - M2 52%, M3 40%, M4 8%
   * - lane 1, port register to station 1
     - 234
     - 1058
     - 92
     - 21
     - M4 43%, M2 31%, M3 24%, M5 2%
   * - lane 1, ready, station 1 to port register
     - 168
     - 367
     - 192
     - 6
     - M3 41%, M2 35%, M4 22%, M5 1%
   * - lane 1, station 1 to slice 1
     - 7
     - 118
     - 45
     - 3
     - M4 49%, M2 33%, M3 10%, M5 7%
   * - lane 1, ready, slice 1 to station 1
     - 160
     - 929
     - 175
     - 23
     - M4 43%, M2 29%, M3 26%, M5 2%
   * - lane 2, port register to station 1
     - 235
     - 2158
     - 102
     - 33
     - M4 39%, M6 35%, M5 10%, M3 8%, M2 8%
   * - lane 2, ready, station 1 to port register
     - 164
     - 251
     - 118
     - 3
     - M3 44%, M2 41%, M4 15%
   * - lane 2, station 1 to station 2
     - 236
     - 1253
     - 142
     - 21
     - M4 48%, M3 22%, M2 16%, M6 9%, M5 3%, M7 2%
   * - lane 2, ready, station 2 to station 1
     - 161
     - 2040
     - 210
     - 35
     - M4 39%, M6 33%, M3 10%, M5 9%, M2 8%
   * - lane 2, station 2 to slice 2
     - 7
     - 104
     - 50
     - 2
     - M4 43%, M2 41%, M3 9%, M5 7%
   * - lane 2, ready, slice 2 to station 2
     - 162
     - 764
     - 176
     - 16
     - M4 31%, M2 29%, M3 27%, M6 8%, M5 3%, M7 2%
   * - lane 3, port register to station 1
     - 235
     - 1164
     - 93
     - 20
     - M4 63%, M2 19%, M3 10%, M6 8%
   * - lane 3, ready, station 1 to port register
     - 198
     - 336
     - 104
     - 4
     - M2 40%, M3 38%, M4 22%
   * - lane 3, station 1 to station 2
     - 236
     - 2899
     - 130
     - 44
     - M6 46%, M4 23%, M5 15%, M3 10%, M2 7%
   * - lane 3, ready, station 2 to station 1
     - 162
     - 1086
     - 131
     - 21
     - M4 53%, M2 25%, M3 15%, M6 7%
   * - lane 3, station 2 to station 3
     - 236
     - 838
     - 154
     - 9
     - M4 32%, M2 28%, M3 26%, M6 13%
   * - lane 3, ready, station 3 to station 2
     - 161
     - 2569
     - 247
     - 39
     - M6 48%, M4 20%, M5 15%, M3 10%, M2 7%
   * - lane 3, station 3 to slice 3
     - 6
     - 77
     - 41
     - 2
     - M4 67%, M2 21%, M3 7%, M5 6%
   * - lane 3, ready, slice 3 to station 3
     - 162
     - 607
     - 149
     - 9
     - M2 48%, M3 34%, M4 17%
   * - boundary 0, u_slice0 up to merge
     - 157
     - 566
     - 83
     - 5
     - M2 42%, M3 35%, M4 22%
   * - boundary 0, u_slice1 up to merge
     - 215
     - 2988
     - 53
     - 65
     - M4 46%, M6 24%, M2 14%, M5 8%, M3 7%
   * - boundary 0, merge down to u_slice0
     - 42
     - 102
     - 7
     - 0
     - none
   * - boundary 0, merge down to u_slice1
     - 42
     - 509
     - 56
     - 9
     - M4 57%, M6 12%, M5 12%, M2 10%, M3 9%
   * - boundary 1, u_slice1 up to merge
     - 182
     - 567
     - 91
     - 4
     - M2 57%, M3 33%, M4 11%
   * - boundary 1, u_slice2 up to merge
     - 215
     - 3162
     - 68
     - 68
     - M4 41%, M6 31%, M5 12%, M2 9%, M3 6%
   * - boundary 1, merge down to u_slice1
     - 43
     - 276
     - 106
     - 2
     - M6 64%, M4 23%, M3 5%, M2 4%, M5 4%
   * - boundary 1, merge down to u_slice2
     - 42
     - 594
     - 61
     - 11
     - M4 54%, M2 16%, M6 12%, M3 10%, M5 8%
   * - boundary 2, u_slice2 up to merge
     - 183
     - 466
     - 88
     - 4
     - M2 55%, M3 34%, M4 11%
   * - boundary 2, u_slice3 up to merge
     - 215
     - 3123
     - 64
     - 72
     - M4 49%, M6 26%, M5 11%, M2 8%, M3 6%
   * - boundary 2, merge down to u_slice2
     - 42
     - 132
     - 11
     - 0
     - none
   * - boundary 2, merge down to u_slice3
     - 44
     - 769
     - 100
     - 12
     - M4 38%, M6 28%, M5 18%, M2 8%, M3 8%
   * - records 0, u_slice0 to reorder
     - 268
     - 1951
     - 634
     - 17
     - M6 38%, M4 25%, M3 17%, M5 10%, M2 9%, M7 2%
   * - records 0, ready, reorder to u_slice0
     - 3
     - 23
     - 23
     - 1
     - M4 94%, M3 5%
   * - records 1, u_slice1 to reorder
     - 262
     - 1157
     - 398
     - 13
     - M6 29%, M3 25%, M2 21%, M4 18%, M5 4%, M7 3%
   * - records 1, ready, reorder to u_slice1
     - 4
     - 137
     - 137
     - 2
     - M6 65%, M2 22%, M4 10%, M3 2%, M5 1%
   * - records 2, u_slice2 to reorder
     - 261
     - 890
     - 338
     - 11
     - M6 37%, M3 26%, M2 19%, M4 13%, M5 7%
   * - records 2, ready, reorder to u_slice2
     - 3
     - 20
     - 20
     - 0
     - none
   * - records 3, u_slice3 to reorder
     - 258
     - 618
     - 169
     - 8
     - M3 42%, M2 32%, M4 26%
   * - records 3, ready, reorder to u_slice3
     - 2
     - 60
     - 60
     - 1
     - M4 48%, M5 30%, M3 17%, M2 4%
   * - egress, reorder to egress register
     - 463
     - 6644
     - 229
     - 160
     - M3 35%, M6 29%, M5 18%, M4 10%, M2 9%
   * - egress, ready, egress to reorder
     - 444
     - 2082
     - 412
     - 23
     - M3 50%, M2 30%, M4 10%, M5 7%, M6 3%
   * - egress, register to east port
     - 316
     - 3783
     - 87
     - 87
     - M5 41%, M3 35%, M6 14%, M4 5%, M2 3%, M7 2%
   * - egress, east port ready to register
     - 440
     - 1136
     - 200
     - 17
     - M3 47%, M2 21%, M6 16%, M4 8%, M5 8%
   * - ring, west port to west station
     - 129
     - 238
     - 97
     - 2
     - M2 60%, M3 34%, M4 5%
   * - ring, west station to u_slice0
     - 2
     - 17
     - 17
     - 0
     - none
   * - ring, ready, u_slice0 to west station
     - 99
     - 123
     - 48
     - 1
     - M3 51%, M2 33%, M4 16%
   * - ring, u_slice0 to u_slice1
     - 1
     - 11
     - 11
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
     - 11
     - 11
     - 0
     - none
   * - ring, u_slice2 to u_slice3
     - 1
     - 11
     - 11
     - 0
     - none
   * - ring, ready, u_slice3 to u_slice2
     - 1
     - 11
     - 11
     - 0
     - none
   * - ring, u_slice3 to east station
     - 75
     - 153
     - 88
     - 3
     - M3 47%, M4 27%, M2 25%
   * - ring, ready, east station to u_slice3
     - 5
     - 172
     - 172
     - 2
     - M2 60%, M4 20%, M3 20%
   * - ring, east station to east port
     - 56
     - 1448
     - 103
     - 17
     - M6 45%, M4 40%, M5 5%, M3 5%, M2 3%, M7 1%
   * - reset, pipeline to u_slice0
     - 3
     - 18
     - 18
     - 0
     - none
   * - ring reset, pipeline to u_slice0
     - 103
     - 279
     - 204
     - 3
     - M2 60%, M6 15%, M4 15%, M3 9%, M5 1%
   * - reset, pipeline to u_slice1
     - 2
     - 66
     - 66
     - 1
     - M4 70%, M3 29%
   * - ring reset, pipeline to u_slice1
     - 3
     - 69
     - 69
     - 1
     - M4 78%, M3 12%, M2 6%, M5 4%
   * - reset, pipeline to u_slice2
     - 2
     - 56
     - 56
     - 1
     - M4 49%, M2 33%, M3 18%
   * - ring reset, pipeline to u_slice2
     - 3
     - 132
     - 132
     - 2
     - M6 39%, M4 32%, M3 23%, M7 4%, M5 1%
   * - reset, pipeline to u_slice3
     - 3
     - 20
     - 20
     - 0
     - none
   * - ring reset, pipeline to u_slice3
     - 4
     - 177
     - 177
     - 2
     - M6 41%, M2 36%, M4 12%, M3 8%, M5 3%
   * - scan, into u_slice0
     - 9
     - 743
     - 187
     - 5
     - M4 55%, M5 23%, M2 9%, M6 9%, M3 4%
   * - scan, u_slice0 to u_slice1
     - 4
     - 418
     - 109
     - 4
     - M6 89%, M5 7%, M4 3%
   * - scan, u_slice1 to u_slice2
     - 4
     - 436
     - 116
     - 4
     - M6 75%, M4 13%, M5 11%
   * - scan, u_slice2 to u_slice3
     - 4
     - 432
     - 113
     - 4
     - M6 71%, M4 17%, M5 10%, M2 1%
   * - scan, out of u_slice3
     - 5
     - 410
     - 264
     - 5
     - M4 48%, M6 24%, M5 13%, M3 8%, M2 7%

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
     - ``tools/latency.sh``, RTL ``60cdad8``
   * - ingress latency, final netlists
     - 1
     - 2
     - 3
     - 4
     - 4
     - ``tools/latency_netlist.sh``, release 1.3 development build of 0a87f10
   * - round trip of a completing beat, RTL
     - 8
     - 8
     - 8
     - 
     - 9
     - ``tools/latency.sh``, RTL ``60cdad8``
   * - up beat to return, west side, final netlists
     - 14
     - 12
     - 14
     - 
     - none
     - ``tools/latency_netlist.sh``, release 1.3 development build of 0a87f10
   * - up beat to return, east side, final netlists
     - 12
     - 14
     - 12
     - 
     - none
     - ``tools/latency_netlist.sh``, release 1.3 development build of 0a87f10

.. end generated tables
