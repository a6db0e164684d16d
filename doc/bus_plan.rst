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
from release 1.2 release build (make signoff at af50a17, runs/release12.rst), and the RTL of ``e53cc0f with eco/rtl.patch``. They are not edited by hand.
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
     - 81.8
     - 50.8
     - 9140.8
     - 50.8
   * - lane 0, ready, slice 0 to port register
     - 265.5
     - 105.3
     - 9324.5
     - 105.3
   * - lane 1, port register to station 1
     - 405.2
     - 13.5
     - 9464.2
     - 13.5
   * - lane 1, ready, station 1 to port register
     - 266.8
     - 51.3
     - 9325.8
     - 51.3
   * - lane 1, station 1 to slice 1
     - 150.2
     - 36.1
     - 9209.2
     - 36.1
   * - lane 1, ready, slice 1 to station 1
     - 213.5
     - 122.4
     - 9272.5
     - 122.4
   * - lane 2, port register to station 1
     - 404.6
     - 18.2
     - 9463.6
     - 18.2
   * - lane 2, ready, station 1 to port register
     - 394.1
     - 45.1
     - 9453.1
     - 45.1
   * - lane 2, station 1 to station 2
     - 406.0
     - 23.2
     - 9465.0
     - 23.2
   * - lane 2, ready, station 2 to station 1
     - 340.6
     - 59.6
     - 9399.6
     - 59.6
   * - lane 2, station 2 to slice 2
     - 111.7
     - 34.1
     - 9170.7
     - 34.1
   * - lane 2, ready, slice 2 to station 2
     - 104.4
     - 111.6
     - 9163.4
     - 111.6
   * - lane 3, port register to station 1
     - 424.3
     - 25.5
     - 9483.3
     - 25.5
   * - lane 3, ready, station 1 to port register
     - 405.6
     - 61.1
     - 9464.6
     - 61.1
   * - lane 3, station 1 to station 2
     - 387.7
     - 29.1
     - 9446.7
     - 29.1
   * - lane 3, ready, station 2 to station 1
     - 310.4
     - 79.6
     - 9369.4
     - 79.6
   * - lane 3, station 2 to station 3
     - 433.4
     - 30.2
     - 9492.4
     - 30.2
   * - lane 3, ready, station 3 to station 2
     - 249.5
     - 64.5
     - 9308.5
     - 64.5
   * - lane 3, station 3 to slice 3
     - 129.1
     - 44.3
     - 9188.1
     - 44.3
   * - lane 3, ready, slice 3 to station 3
     - 231.7
     - 110.6
     - 9290.7
     - 110.6
   * - boundary 0, u_slice0 up to merge
     - 318.6
     - 32.3
     - 9377.6
     - 32.3
   * - boundary 0, u_slice1 up to merge
     - 505.4
     - 21.9
     - 9564.4
     - 21.9
   * - boundary 0, merge down to u_slice0
     - 508.4
     - 34.3
     - 9567.4
     - 34.3
   * - boundary 0, merge down to u_slice1
     - 488.5
     - 40.6
     - 9547.5
     - 40.6
   * - boundary 1, u_slice1 up to merge
     - 308.0
     - 36.5
     - 9367.0
     - 36.5
   * - boundary 1, u_slice2 up to merge
     - 478.5
     - 31.4
     - 9537.5
     - 31.4
   * - boundary 1, merge down to u_slice1
     - 521.3
     - 31.0
     - 9580.3
     - 31.0
   * - boundary 1, merge down to u_slice2
     - 406.2
     - 41.0
     - 9465.2
     - 41.0
   * - boundary 2, u_slice2 up to merge
     - 353.0
     - 30.0
     - 9412.0
     - 30.0
   * - boundary 2, u_slice3 up to merge
     - 494.3
     - 34.3
     - 9553.3
     - 34.3
   * - boundary 2, merge down to u_slice2
     - 510.1
     - 47.9
     - 9569.1
     - 47.9
   * - boundary 2, merge down to u_slice3
     - 411.7
     - 71.0
     - 9470.7
     - 71.0
   * - records 0, u_slice0 to reorder
     - 73.2
     - 139.8
     - 9132.2
     - 139.8
   * - records 0, ready, reorder to u_slice0
     - 185.0
     - 102.0
     - 9244.0
     - 102.0
   * - records 1, u_slice1 to reorder
     - 46.8
     - 122.2
     - 9105.8
     - 122.2
   * - records 1, ready, reorder to u_slice1
     - 144.6
     - 153.3
     - 9203.6
     - 153.3
   * - records 2, u_slice2 to reorder
     - 72.7
     - 95.7
     - 9131.7
     - 95.7
   * - records 2, ready, reorder to u_slice2
     - 244.4
     - 82.6
     - 9303.4
     - 82.6
   * - records 3, u_slice3 to reorder
     - 157.2
     - 61.9
     - 9216.2
     - 61.9
   * - records 3, ready, reorder to u_slice3
     - 261.3
     - 70.4
     - 9320.3
     - 70.4
   * - egress, reorder to egress register
     - 32.6
     - 24.4
     - 9091.6
     - 24.4
   * - egress, ready, egress to reorder
     - 38.3
     - 84.1
     - 9097.3
     - 84.1
   * - egress, register to east port
     - 270.3
     - 51.8
     - 4703.4
     - 50.9
   * - egress, east port ready to register
     - 29.1
     - 14.6
     - 4458.1
     - 11.8
   * - ring, west port to west station
     - 4237.5
     - 53.0
     - 4259.9
     - 48.9
   * - ring, west station to u_slice0
     - 9295.1
     - 60.1
     - 9295.1
     - 60.1
   * - ring, ready, u_slice0 to west station
     - 9371.5
     - 43.5
     - 9371.5
     - 43.5
   * - ring, u_slice0 to u_slice1
     - 9265.7
     - 123.4
     - 9265.7
     - 123.4
   * - ring, ready, u_slice1 to u_slice0
     - 9421.0
     - 81.0
     - 9421.0
     - 81.0
   * - ring, u_slice1 to u_slice2
     - 9276.2
     - 106.2
     - 9276.2
     - 106.2
   * - ring, ready, u_slice2 to u_slice1
     - 9392.3
     - 84.9
     - 9392.3
     - 84.9
   * - ring, u_slice2 to u_slice3
     - 9335.1
     - 70.0
     - 9335.1
     - 70.0
   * - ring, ready, u_slice3 to u_slice2
     - 9348.9
     - 134.9
     - 9348.9
     - 134.9
   * - ring, u_slice3 to east station
     - 9223.5
     - 65.2
     - 9223.5
     - 65.2
   * - ring, ready, east station to u_slice3
     - 9235.0
     - 105.2
     - 9235.0
     - 105.2
   * - ring, east station to east port
     - 4755.9
     - 44.4
     - 4723.0
     - 43.8
   * - reset, pipeline to u_slice0
     - 62.1
     - 101.9
     - constant
     - constant
   * - ring reset, pipeline to u_slice0
     - 532.7
     - 135.9
     - constant
     - constant
   * - reset, pipeline to u_slice1
     - 147.7
     - 61.4
     - constant
     - constant
   * - ring reset, pipeline to u_slice1
     - 590.9
     - 111.1
     - constant
     - constant
   * - reset, pipeline to u_slice2
     - 167.4
     - 63.2
     - constant
     - constant
   * - ring reset, pipeline to u_slice2
     - 600.6
     - 123.7
     - constant
     - constant
   * - reset, pipeline to u_slice3
     - 125.7
     - 73.8
     - constant
     - constant
   * - ring reset, pipeline to u_slice3
     - 530.9
     - 146.3
     - constant
     - constant
   * - scan, into u_slice0
     - 39.0
     - 47.2
     - 4563.0
     - 43.1
   * - scan, u_slice0 to u_slice1
     - 390.5
     - 108.0
     - 9449.5
     - 108.0
   * - scan, u_slice1 to u_slice2
     - 359.7
     - 128.5
     - 9418.7
     - 128.5
   * - scan, u_slice2 to u_slice3
     - 368.2
     - 112.4
     - 9427.2
     - 112.4
   * - scan, out of u_slice3
     - 566.2
     - 48.6
     - 9625.2
     - 48.6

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
     - 60.1
     - 60.1
     - 446.8
     - 102.5
     - 123.4
     - 123.4
     - 125.2
     - 53.8
   * - u_slice1
     - 123.4
     - 123.4
     - 441.1
     - 102.8
     - 106.2
     - 106.2
     - 124.9
     - 53.8
   * - u_slice2
     - 106.2
     - 106.2
     - 441.0
     - 102.8
     - 70.0
     - 70.0
     - 126.1
     - 53.8
   * - u_slice3
     - 70.0
     - 70.0
     - 441.0
     - 102.8
     - 65.2
     - 65.2
     - 118.0
     - 53.8

Layers of the west leg inside the slices: u_slice0 M3 43%, M2 29%, M4 28%; u_slice1 M3 43%, M2 33%, M4 24%; u_slice2 M3 43%, M2 33%, M4 24%; u_slice3 M3 43%, M2 33%, M4 24%.
Layers of the east leg inside the slices: u_slice0 M2 75%, M4 22%, M3 3%; u_slice1 M2 75%, M4 22%, M3 3%; u_slice2 M2 75%, M4 22%, M3 3%; u_slice3 M2 75%, M4 22%, M3 3%.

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
     - 24
     - 24
     - 0
     - none
   * - lane 0, ready, slice 0 to port register
     - 239
     - 298
     - 103
     - 5
     - M2 49%, M3 44%, M4 7%
   * - lane 1, port register to station 1
     - 235
     - 833
     - 98
     - 13
     - M4 48%, M2 36%, M3 16%
   * - lane 1, ready, station 1 to port register
     - 184
     - 343
     - 151
     - 6
     - M2 46%, M3 32%, M4 22%
   * - lane 1, station 1 to slice 1
     - 2
     - 3
     - 3
     - 0
     - none
   * - lane 1, ready, slice 1 to station 1
     - 162
     - 689
     - 108
     - 13
     - M2 40%, M4 35%, M3 24%
   * - lane 2, port register to station 1
     - 235
     - 2379
     - 111
     - 38
     - M4 41%, M6 25%, M3 15%, M2 12%, M5 7%
   * - lane 2, ready, station 1 to port register
     - 166
     - 260
     - 131
     - 3
     - M2 42%, M3 36%, M4 21%
   * - lane 2, station 1 to station 2
     - 235
     - 890
     - 117
     - 11
     - M2 46%, M3 25%, M4 20%, M6 8%, M5 1%
   * - lane 2, ready, station 2 to station 1
     - 161
     - 2219
     - 212
     - 39
     - M4 41%, M6 22%, M3 16%, M2 15%, M5 7%
   * - lane 2, station 2 to slice 2
     - 2
     - 24
     - 24
     - 1
     - M4 83%, M2 9%, M3 6%, M5 2%
   * - lane 2, ready, slice 2 to station 2
     - 161
     - 814
     - 207
     - 14
     - M2 44%, M3 29%, M4 19%, M6 6%, M5 1%
   * - lane 3, port register to station 1
     - 236
     - 2530
     - 125
     - 38
     - M4 39%, M6 31%, M5 12%, M3 12%, M2 5%
   * - lane 3, ready, station 1 to port register
     - 166
     - 259
     - 93
     - 4
     - M2 50%, M3 39%, M4 11%
   * - lane 3, station 1 to station 2
     - 236
     - 1439
     - 148
     - 29
     - M4 44%, M2 30%, M3 25%, M5 2%
   * - lane 3, ready, station 2 to station 1
     - 162
     - 2433
     - 208
     - 39
     - M4 39%, M6 30%, M3 12%, M5 12%, M2 6%
   * - lane 3, station 2 to station 3
     - 234
     - 411
     - 104
     - 2
     - M3 44%, M2 41%, M4 15%
   * - lane 3, ready, station 3 to station 2
     - 161
     - 1084
     - 180
     - 25
     - M2 35%, M4 35%, M3 27%, M5 2%
   * - lane 3, station 3 to slice 3
     - 4
     - 42
     - 24
     - 0
     - none
   * - lane 3, ready, slice 3 to station 3
     - 161
     - 343
     - 110
     - 4
     - M2 45%, M3 43%, M4 12%
   * - boundary 0, u_slice0 up to merge
     - 148
     - 487
     - 106
     - 5
     - M2 52%, M3 33%, M4 14%, M5 1%
   * - boundary 0, u_slice1 up to merge
     - 215
     - 2302
     - 55
     - 51
     - M4 50%, M2 19%, M3 11%, M5 10%, M6 10%
   * - boundary 0, merge down to u_slice0
     - 42
     - 171
     - 28
     - 0
     - none
   * - boundary 0, merge down to u_slice1
     - 42
     - 356
     - 48
     - 7
     - M4 43%, M6 29%, M2 12%, M3 9%, M5 7%
   * - boundary 1, u_slice1 up to merge
     - 162
     - 695
     - 96
     - 2
     - M2 55%, M3 40%, M4 4%
   * - boundary 1, u_slice2 up to merge
     - 215
     - 3387
     - 64
     - 71
     - M4 49%, M6 18%, M5 13%, M2 11%, M3 9%
   * - boundary 1, merge down to u_slice1
     - 42
     - 136
     - 13
     - 0
     - none
   * - boundary 1, merge down to u_slice2
     - 42
     - 258
     - 82
     - 2
     - M2 43%, M3 38%, M4 19%
   * - boundary 2, u_slice2 up to merge
     - 162
     - 359
     - 85
     - 2
     - M2 49%, M3 45%, M4 4%, M5 2%
   * - boundary 2, u_slice3 up to merge
     - 215
     - 3405
     - 70
     - 72
     - M4 50%, M6 17%, M2 14%, M5 11%, M3 7%
   * - boundary 2, merge down to u_slice2
     - 42
     - 142
     - 9
     - 0
     - none
   * - boundary 2, merge down to u_slice3
     - 43
     - 1036
     - 89
     - 21
     - M4 53%, M5 15%, M6 13%, M3 12%, M2 8%
   * - records 0, u_slice0 to reorder
     - 322
     - 1871
     - 586
     - 20
     - M6 36%, M4 23%, M3 19%, M2 16%, M5 3%, M7 3%
   * - records 0, ready, reorder to u_slice0
     - 3
     - 40
     - 40
     - 1
     - M2 53%, M3 29%, M4 11%, M6 7%
   * - records 1, u_slice1 to reorder
     - 315
     - 1183
     - 313
     - 14
     - M3 30%, M4 23%, M2 23%, M6 19%, M5 4%
   * - records 1, ready, reorder to u_slice1
     - 4
     - 187
     - 187
     - 2
     - M6 60%, M4 17%, M5 16%, M2 4%, M3 3%
   * - records 2, u_slice2 to reorder
     - 319
     - 1562
     - 450
     - 16
     - M3 27%, M4 27%, M2 23%, M6 20%, M5 3%
   * - records 2, ready, reorder to u_slice2
     - 3
     - 27
     - 27
     - 1
     - M4 62%, M2 25%, M3 13%
   * - records 3, u_slice3 to reorder
     - 307
     - 888
     - 241
     - 12
     - M3 41%, M2 35%, M4 15%, M5 9%
   * - records 3, ready, reorder to u_slice3
     - 3
     - 11
     - 11
     - 0
     - none
   * - egress, reorder to egress register
     - 438
     - 7125
     - 372
     - 158
     - M5 32%, M6 31%, M3 26%, M2 6%, M4 5%
   * - egress, ready, egress to reorder
     - 457
     - 2434
     - 376
     - 29
     - M3 59%, M2 27%, M4 11%, M6 2%
   * - egress, register to east port
     - 393
     - 5599
     - 102
     - 104
     - M5 45%, M3 32%, M6 14%, M4 5%, M2 3%
   * - egress, east port ready to register
     - 430
     - 1281
     - 256
     - 20
     - M3 49%, M2 18%, M6 13%, M4 11%, M5 9%
   * - ring, west port to west station
     - 119
     - 383
     - 277
     - 4
     - M6 60%, M5 13%, M3 13%, M2 8%, M4 6%
   * - ring, west station to u_slice0
     - 2
     - 18
     - 18
     - 0
     - none
   * - ring, ready, u_slice0 to west station
     - 97
     - 113
     - 42
     - 2
     - M3 58%, M2 36%, M4 6%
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
     - 78
     - 203
     - 81
     - 2
     - M6 63%, M4 19%, M5 16%, M3 1%
   * - ring, ready, east station to u_slice3
     - 4
     - 258
     - 258
     - 2
     - M6 74%, M5 20%, M4 5%, M2 1%
   * - ring, east station to east port
     - 51
     - 174
     - 64
     - 1
     - M4 73%, M3 23%, M2 4%
   * - reset, pipeline to u_slice0
     - 3
     - 5
     - 5
     - 0
     - none
   * - ring reset, pipeline to u_slice0
     - 100
     - 274
     - 203
     - 3
     - M4 55%, M3 17%, M2 12%, M6 12%, M5 2%
   * - reset, pipeline to u_slice1
     - 2
     - 6
     - 6
     - 0
     - none
   * - ring reset, pipeline to u_slice1
     - 3
     - 63
     - 63
     - 1
     - M4 93%, M5 4%, M3 3%
   * - reset, pipeline to u_slice2
     - 8
     - 224
     - 224
     - 5
     - M2 40%, M3 40%, M4 19%, M5 2%
   * - ring reset, pipeline to u_slice2
     - 3
     - 60
     - 60
     - 1
     - M2 94%, M3 6%
   * - reset, pipeline to u_slice3
     - 3
     - 6
     - 6
     - 0
     - none
   * - ring reset, pipeline to u_slice3
     - 4
     - 177
     - 177
     - 1
     - M4 49%, M6 27%, M2 10%, M5 10%, M7 2%, M3 1%
   * - scan, into u_slice0
     - 11
     - 777
     - 203
     - 7
     - M6 32%, M5 23%, M2 21%, M4 17%, M3 8%
   * - scan, u_slice0 to u_slice1
     - 4
     - 424
     - 108
     - 4
     - M6 46%, M4 43%, M5 7%, M2 2%, M3 2%
   * - scan, u_slice1 to u_slice2
     - 4
     - 424
     - 108
     - 4
     - M6 64%, M4 25%, M5 8%, M2 2%
   * - scan, u_slice2 to u_slice3
     - 4
     - 450
     - 117
     - 4
     - M6 48%, M4 32%, M5 13%, M2 5%, M3 1%
   * - scan, out of u_slice3
     - 6
     - 463
     - 266
     - 5
     - M6 30%, M4 23%, M3 18%, M2 16%, M5 13%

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
     - ``tools/latency.sh``, RTL ``e53cc0f with eco/rtl.patch``
   * - ingress latency, final netlists
     - 1
     - 2
     - 3
     - 4
     - 4
     - ``tools/latency_netlist.sh``, release 1.2 release build (make signoff at af50a17, runs/release12.rst)
   * - round trip of a completing beat, RTL
     - 8
     - 8
     - 8
     - 
     - 9
     - ``tools/latency.sh``, RTL ``e53cc0f with eco/rtl.patch``
   * - up beat to return, west side, final netlists
     - 14
     - 12
     - 14
     - 
     - none
     - ``tools/latency_netlist.sh``, release 1.2 release build (make signoff at af50a17, runs/release12.rst)
   * - up beat to return, east side, final netlists
     - 12
     - 14
     - 12
     - 
     - none
     - ``tools/latency_netlist.sh``, release 1.2 release build (make signoff at af50a17, runs/release12.rst)

.. end generated tables
