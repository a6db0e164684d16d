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

The tables are those of release 1.3's second release build (``make
signoff`` at ``3ba635f``, runs/release13.rst, Second release build).
No segment misses: the worst is the scan hop from port ``scan_in[0]`` into
``u_slice0`` at +11.3 ps of func setup at SS, after the top's late ECO gave
its port buffer the SLVT flavour (func hold at FF +3.6 ps, shift hold at
FF +3.6 ps, shift setup at SS +4,201.9 ps).
In the first release build, at ``fc96016``, that hop had -8.6 ps.
Release 1.2's tables came from its release build at ``af50a17``, with no
segment missing (func setup at SS +23.2 ps, func hold at FF +9.3 ps).

.. begin generated tables

The tables from here to the end of this section are generated by ``tools/bus_plan.py``
from release 1.3 second release build of 3ba635f, and the RTL of ``3ba635f``. They are not edited by hand.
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
     - 20.0
     - 42.3
     - 9079.0
     - 49.1
   * - lane 0, ready, slice 0 to port register
     - 349.1
     - 58.1
     - 9408.1
     - 58.1
   * - lane 1, port register to station 1
     - 413.7
     - 18.0
     - 9472.7
     - 18.0
   * - lane 1, ready, station 1 to port register
     - 350.1
     - 47.7
     - 9409.1
     - 47.7
   * - lane 1, station 1 to slice 1
     - 49.9
     - 42.4
     - 9108.9
     - 54.1
   * - lane 1, ready, slice 1 to station 1
     - 331.1
     - 63.4
     - 9390.1
     - 63.4
   * - lane 2, port register to station 1
     - 412.6
     - 24.0
     - 9471.6
     - 24.0
   * - lane 2, ready, station 1 to port register
     - 387.1
     - 47.5
     - 9446.1
     - 47.5
   * - lane 2, station 1 to station 2
     - 431.7
     - 23.2
     - 9490.7
     - 23.2
   * - lane 2, ready, station 2 to station 1
     - 293.6
     - 56.9
     - 9352.6
     - 56.9
   * - lane 2, station 2 to slice 2
     - 117.3
     - 18.1
     - 9176.3
     - 19.0
   * - lane 2, ready, slice 2 to station 2
     - 200.7
     - 98.7
     - 9259.7
     - 98.7
   * - lane 3, port register to station 1
     - 425.2
     - 23.2
     - 9484.2
     - 23.2
   * - lane 3, ready, station 1 to port register
     - 349.5
     - 46.1
     - 9408.5
     - 46.1
   * - lane 3, station 1 to station 2
     - 311.0
     - 22.4
     - 9370.0
     - 22.4
   * - lane 3, ready, station 2 to station 1
     - 222.5
     - 45.2
     - 9281.5
     - 45.2
   * - lane 3, station 2 to station 3
     - 449.0
     - 19.6
     - 9508.0
     - 19.6
   * - lane 3, ready, station 3 to station 2
     - 320.7
     - 52.9
     - 9379.7
     - 52.9
   * - lane 3, station 3 to slice 3
     - 117.2
     - 18.7
     - 9176.2
     - 32.5
   * - lane 3, ready, slice 3 to station 3
     - 307.6
     - 65.7
     - 9366.6
     - 65.7
   * - boundary 0, u_slice0 up to merge
     - 290.2
     - 41.9
     - 9349.2
     - 41.9
   * - boundary 0, u_slice1 up to merge
     - 535.7
     - 45.4
     - 9594.7
     - 45.4
   * - boundary 0, merge down to u_slice0
     - 508.3
     - 41.1
     - 9567.3
     - 41.1
   * - boundary 0, merge down to u_slice1
     - 463.9
     - 40.9
     - 9522.9
     - 40.9
   * - boundary 1, u_slice1 up to merge
     - 294.9
     - 38.8
     - 9353.9
     - 38.8
   * - boundary 1, u_slice2 up to merge
     - 499.7
     - 57.7
     - 9558.7
     - 57.7
   * - boundary 1, merge down to u_slice1
     - 509.4
     - 30.0
     - 9568.4
     - 30.0
   * - boundary 1, merge down to u_slice2
     - 520.2
     - 18.1
     - 9579.2
     - 18.1
   * - boundary 2, u_slice2 up to merge
     - 339.6
     - 45.4
     - 9398.6
     - 45.4
   * - boundary 2, u_slice3 up to merge
     - 492.0
     - 64.8
     - 9551.0
     - 64.8
   * - boundary 2, merge down to u_slice2
     - 542.6
     - 23.9
     - 9601.6
     - 23.9
   * - boundary 2, merge down to u_slice3
     - 419.0
     - 46.9
     - 9478.0
     - 46.9
   * - records 0, u_slice0 to reorder
     - 56.1
     - 150.4
     - 9115.1
     - 150.4
   * - records 0, ready, reorder to u_slice0
     - 64.5
     - 206.5
     - 9123.5
     - 206.5
   * - records 1, u_slice1 to reorder
     - 123.5
     - 127.6
     - 9182.5
     - 127.6
   * - records 1, ready, reorder to u_slice1
     - 102.6
     - 178.6
     - 9161.6
     - 178.6
   * - records 2, u_slice2 to reorder
     - 46.0
     - 112.6
     - 9105.0
     - 112.6
   * - records 2, ready, reorder to u_slice2
     - 186.9
     - 97.5
     - 9245.9
     - 97.5
   * - records 3, u_slice3 to reorder
     - 222.3
     - 70.2
     - 9281.3
     - 70.2
   * - records 3, ready, reorder to u_slice3
     - 264.8
     - 46.0
     - 9323.8
     - 46.0
   * - egress, reorder to egress register
     - 178.9
     - 18.5
     - 9237.9
     - 18.5
   * - egress, ready, egress to reorder
     - 105.7
     - 69.5
     - 9164.7
     - 69.5
   * - egress, register to east port
     - 279.1
     - 37.5
     - 4714.7
     - 37.0
   * - egress, east port ready to register
     - 42.6
     - 21.7
     - 4469.7
     - 18.6
   * - ring, west port to west station
     - 4207.9
     - 63.7
     - 4201.9
     - 72.4
   * - ring, west station to u_slice0
     - 9313.7
     - 19.6
     - 9313.7
     - 19.6
   * - ring, ready, u_slice0 to west station
     - 9426.5
     - 63.7
     - 9426.5
     - 63.7
   * - ring, u_slice0 to u_slice1
     - 9226.9
     - 140.2
     - 9226.9
     - 140.2
   * - ring, ready, u_slice1 to u_slice0
     - 9467.3
     - 60.1
     - 9467.3
     - 60.1
   * - ring, u_slice1 to u_slice2
     - 9265.2
     - 99.8
     - 9265.2
     - 99.8
   * - ring, ready, u_slice2 to u_slice1
     - 9413.7
     - 90.8
     - 9413.7
     - 90.8
   * - ring, u_slice2 to u_slice3
     - 9340.9
     - 45.3
     - 9340.9
     - 45.3
   * - ring, ready, u_slice3 to u_slice2
     - 9353.4
     - 154.4
     - 9353.4
     - 154.4
   * - ring, u_slice3 to east station
     - 9241.4
     - 102.4
     - 9241.4
     - 102.4
   * - ring, ready, east station to u_slice3
     - 9189.3
     - 51.1
     - 9189.3
     - 51.1
   * - ring, east station to east port
     - 4765.0
     - 35.5
     - 4762.1
     - 22.7
   * - reset, pipeline to u_slice0
     - 102.1
     - 75.4
     - constant
     - constant
   * - ring reset, pipeline to u_slice0
     - 562.9
     - 111.5
     - constant
     - constant
   * - reset, pipeline to u_slice1
     - 134.9
     - 66.6
     - constant
     - constant
   * - ring reset, pipeline to u_slice1
     - 626.5
     - 101.2
     - constant
     - constant
   * - reset, pipeline to u_slice2
     - 75.0
     - 76.8
     - constant
     - constant
   * - ring reset, pipeline to u_slice2
     - 527.1
     - 151.5
     - constant
     - constant
   * - reset, pipeline to u_slice3
     - 91.6
     - 65.0
     - constant
     - constant
   * - ring reset, pipeline to u_slice3
     - 623.2
     - 78.2
     - constant
     - constant
   * - scan, into u_slice0
     - 11.3
     - 63.6
     - 4533.4
     - 72.3
   * - scan, u_slice0 to u_slice1
     - 230.1
     - 172.1
     - 9289.1
     - 172.1
   * - scan, u_slice1 to u_slice2
     - 259.3
     - 142.5
     - 9318.3
     - 142.5
   * - scan, u_slice2 to u_slice3
     - 225.2
     - 90.7
     - 9284.2
     - 90.7
   * - scan, out of u_slice3
     - 338.7
     - 73.4
     - 9397.7
     - 73.4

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
     - 19.6
     - 19.6
     - 465.3
     - 73.2
     - 140.2
     - 140.2
     - 116.8
     - 82.9
   * - u_slice1
     - 140.2
     - 140.2
     - 460.4
     - 73.6
     - 99.8
     - 99.8
     - 117.4
     - 82.9
   * - u_slice2
     - 99.8
     - 99.8
     - 460.9
     - 73.6
     - 45.3
     - 45.3
     - 116.9
     - 82.9
   * - u_slice3
     - 45.3
     - 45.3
     - 460.3
     - 73.6
     - 102.4
     - 102.4
     - 116.9
     - 82.9

Layers of the west leg inside the slices: u_slice0 M3 48%, M2 38%, M4 14%; u_slice1 M3 48%, M2 38%, M4 14%; u_slice2 M3 48%, M2 38%, M4 14%; u_slice3 M3 46%, M2 37%, M4 16%.
Layers of the east leg inside the slices: u_slice0 M4 86%, M3 9%, M2 5%; u_slice1 M4 86%, M3 9%, M2 5%; u_slice2 M4 89%, M3 7%, M2 4%; u_slice3 M4 86%, M3 9%, M2 5%.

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
     - 6
     - 109
     - 55
     - 3
     - M4 51%, M6 30%, M2 11%, M3 4%, M5 4%
   * - lane 0, ready, slice 0 to port register
     - 237
     - 386
     - 128
     - 6
     - M2 50%, M3 27%, M4 23%
   * - lane 1, port register to station 1
     - 235
     - 982
     - 98
     - 17
     - M2 34%, M4 31%, M3 30%, M6 3%, M5 2%
   * - lane 1, ready, station 1 to port register
     - 181
     - 367
     - 113
     - 7
     - M3 41%, M2 38%, M4 21%
   * - lane 1, station 1 to slice 1
     - 5
     - 50
     - 36
     - 1
     - M6 63%, M4 26%, M5 6%, M2 3%, M3 2%
   * - lane 1, ready, slice 1 to station 1
     - 162
     - 946
     - 136
     - 19
     - M2 35%, M3 32%, M4 29%, M6 3%, M5 2%
   * - lane 2, port register to station 1
     - 235
     - 1801
     - 102
     - 31
     - M4 52%, M3 24%, M2 10%, M6 9%, M5 5%
   * - lane 2, ready, station 1 to port register
     - 166
     - 292
     - 134
     - 5
     - M3 45%, M2 40%, M4 15%
   * - lane 2, station 1 to station 2
     - 233
     - 1394
     - 84
     - 30
     - M4 51%, M3 23%, M2 14%, M5 7%, M6 4%, M7 1%
   * - lane 2, ready, station 2 to station 1
     - 161
     - 1495
     - 193
     - 29
     - M4 48%, M3 24%, M2 13%, M6 10%, M5 5%
   * - lane 2, station 2 to slice 2
     - 5
     - 87
     - 51
     - 2
     - M4 49%, M6 23%, M3 15%, M5 7%, M2 6%
   * - lane 2, ready, slice 2 to station 2
     - 159
     - 358
     - 173
     - 7
     - M3 39%, M2 35%, M4 26%
   * - lane 3, port register to station 1
     - 235
     - 2693
     - 98
     - 42
     - M4 38%, M6 35%, M3 12%, M5 10%, M2 5%
   * - lane 3, ready, station 1 to port register
     - 165
     - 290
     - 138
     - 6
     - M3 45%, M2 39%, M4 16%
   * - lane 3, station 1 to station 2
     - 235
     - 896
     - 148
     - 13
     - M2 40%, M3 29%, M4 28%, M6 3%
   * - lane 3, ready, station 2 to station 1
     - 161
     - 2569
     - 236
     - 43
     - M4 38%, M6 33%, M3 13%, M5 10%, M2 6%
   * - lane 3, station 2 to station 3
     - 235
     - 407
     - 99
     - 2
     - M2 43%, M3 40%, M4 15%, M5 1%
   * - lane 3, ready, station 3 to station 2
     - 161
     - 655
     - 123
     - 12
     - M2 49%, M3 32%, M4 18%
   * - lane 3, station 3 to slice 3
     - 7
     - 75
     - 43
     - 1
     - M4 61%, M5 21%, M3 16%, M2 1%
   * - lane 3, ready, slice 3 to station 3
     - 162
     - 357
     - 120
     - 4
     - M2 44%, M3 34%, M4 22%
   * - boundary 0, u_slice0 up to merge
     - 164
     - 496
     - 97
     - 4
     - M2 54%, M3 34%, M4 10%, M6 1%
   * - boundary 0, u_slice1 up to merge
     - 215
     - 3090
     - 66
     - 71
     - M4 48%, M6 22%, M2 14%, M5 9%, M3 6%
   * - boundary 0, merge down to u_slice0
     - 42
     - 169
     - 40
     - 1
     - M2 92%, M3 8%
   * - boundary 0, merge down to u_slice1
     - 44
     - 581
     - 57
     - 13
     - M4 53%, M2 16%, M3 15%, M5 10%, M6 6%
   * - boundary 1, u_slice1 up to merge
     - 165
     - 650
     - 113
     - 3
     - M2 60%, M3 26%, M4 13%
   * - boundary 1, u_slice2 up to merge
     - 215
     - 2275
     - 69
     - 44
     - M4 39%, M6 37%, M5 12%, M2 8%, M3 4%
   * - boundary 1, merge down to u_slice1
     - 42
     - 205
     - 37
     - 1
     - M4 50%, M5 25%, M3 21%, M2 4%
   * - boundary 1, merge down to u_slice2
     - 43
     - 349
     - 149
     - 1
     - M4 60%, M2 19%, M3 11%, M6 9%, M5 1%
   * - boundary 2, u_slice2 up to merge
     - 177
     - 491
     - 85
     - 4
     - M2 45%, M4 28%, M3 27%
   * - boundary 2, u_slice3 up to merge
     - 215
     - 3556
     - 77
     - 73
     - M4 50%, M6 20%, M5 13%, M2 10%, M3 6%
   * - boundary 2, merge down to u_slice2
     - 42
     - 123
     - 18
     - 0
     - none
   * - boundary 2, merge down to u_slice3
     - 51
     - 1410
     - 109
     - 21
     - M4 49%, M6 27%, M5 12%, M3 6%, M2 6%
   * - records 0, u_slice0 to reorder
     - 255
     - 1688
     - 488
     - 17
     - M6 35%, M4 26%, M3 17%, M2 17%, M5 5%
   * - records 0, ready, reorder to u_slice0
     - 4
     - 412
     - 412
     - 3
     - M6 41%, M4 38%, M5 12%, M3 6%, M7 2%, M2 1%
   * - records 1, u_slice1 to reorder
     - 251
     - 1320
     - 355
     - 14
     - M6 36%, M2 23%, M3 20%, M4 16%, M5 5%
   * - records 1, ready, reorder to u_slice1
     - 4
     - 271
     - 271
     - 2
     - M6 53%, M4 33%, M3 8%, M5 7%
   * - records 2, u_slice2 to reorder
     - 249
     - 1045
     - 350
     - 16
     - M2 31%, M4 29%, M3 22%, M6 17%, M5 1%
   * - records 2, ready, reorder to u_slice2
     - 4
     - 134
     - 134
     - 2
     - M6 83%, M5 9%, M7 6%, M3 2%
   * - records 3, u_slice3 to reorder
     - 246
     - 623
     - 120
     - 9
     - M3 36%, M2 32%, M4 30%
   * - records 3, ready, reorder to u_slice3
     - 3
     - 15
     - 15
     - 0
     - none
   * - egress, reorder to egress register
     - 465
     - 6776
     - 314
     - 176
     - M3 38%, M6 28%, M5 14%, M4 11%, M2 9%
   * - egress, ready, egress to reorder
     - 504
     - 2828
     - 345
     - 37
     - M3 51%, M2 24%, M4 14%, M5 7%, M7 3%, M6 2%
   * - egress, register to east port
     - 314
     - 4064
     - 97
     - 91
     - M5 49%, M3 32%, M6 12%, M4 3%, M2 3%
   * - egress, east port ready to register
     - 424
     - 1025
     - 172
     - 13
     - M3 40%, M2 23%, M6 16%, M4 11%, M5 10%
   * - ring, west port to west station
     - 129
     - 175
     - 63
     - 2
     - M3 58%, M2 30%, M4 12%
   * - ring, west station to u_slice0
     - 2
     - 19
     - 19
     - 0
     - none
   * - ring, ready, u_slice0 to west station
     - 92
     - 123
     - 40
     - 2
     - M3 58%, M2 30%, M4 12%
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
     - 2
     - 21
     - 11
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
     - 188
     - 85
     - 2
     - M6 57%, M3 19%, M2 15%, M4 9%
   * - ring, ready, east station to u_slice3
     - 5
     - 380
     - 380
     - 3
     - M4 58%, M5 13%, M2 11%, M3 10%, M6 9%
   * - ring, east station to east port
     - 51
     - 276
     - 53
     - 4
     - M6 73%, M4 12%, M5 11%, M2 2%, M3 2%
   * - reset, pipeline to u_slice0
     - 3
     - 7
     - 7
     - 0
     - none
   * - ring reset, pipeline to u_slice0
     - 96
     - 289
     - 206
     - 4
     - M4 50%, M6 19%, M3 16%, M2 10%, M5 4%
   * - reset, pipeline to u_slice1
     - 2
     - 17
     - 17
     - 0
     - none
   * - ring reset, pipeline to u_slice1
     - 3
     - 69
     - 69
     - 1
     - M6 77%, M5 15%, M4 8%
   * - reset, pipeline to u_slice2
     - 3
     - 92
     - 92
     - 1
     - M4 47%, M6 35%, M5 12%, M3 7%
   * - ring reset, pipeline to u_slice2
     - 3
     - 152
     - 152
     - 2
     - M4 45%, M6 31%, M5 16%, M3 7%
   * - reset, pipeline to u_slice3
     - 3
     - 44
     - 44
     - 1
     - M6 92%, M4 4%, M5 3%
   * - ring reset, pipeline to u_slice3
     - 4
     - 198
     - 198
     - 1
     - M6 76%, M5 22%, M3 2%
   * - scan, into u_slice0
     - 11
     - 762
     - 207
     - 7
     - M6 39%, M4 18%, M5 17%, M2 14%, M3 11%
   * - scan, u_slice0 to u_slice1
     - 4
     - 417
     - 109
     - 4
     - M6 84%, M4 9%, M5 7%
   * - scan, u_slice1 to u_slice2
     - 4
     - 428
     - 117
     - 4
     - M6 82%, M5 9%, M4 9%
   * - scan, u_slice2 to u_slice3
     - 4
     - 450
     - 117
     - 4
     - M6 60%, M4 15%, M2 10%, M5 10%, M3 4%
   * - scan, out of u_slice3
     - 5
     - 448
     - 251
     - 5
     - M6 37%, M4 33%, M5 13%, M3 10%, M2 8%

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
     - ``tools/latency.sh``, RTL ``3ba635f``
   * - ingress latency, final netlists
     - 1
     - 2
     - 3
     - 4
     - 4
     - ``tools/latency_netlist.sh``, release 1.3 second release build of 3ba635f
   * - round trip of a completing beat, RTL
     - 8
     - 8
     - 8
     - 
     - 9
     - ``tools/latency.sh``, RTL ``3ba635f``
   * - up beat to return, west side, final netlists
     - 14
     - 12
     - 14
     - 
     - none
     - ``tools/latency_netlist.sh``, release 1.3 second release build of 3ba635f
   * - up beat to return, east side, final netlists
     - 12
     - 14
     - 12
     - 
     - none
     - ``tools/latency_netlist.sh``, release 1.3 second release build of 3ba635f

.. end generated tables
