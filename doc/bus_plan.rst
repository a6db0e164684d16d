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

The tables are those of release 1.1's sign-off build (runs/release11_rtl.rst,
Sign-off build): one ``make signoff`` at commit ``4f9b760`` from an empty
build folder, RTL ``e53cc0f``.
Regenerated there, they differ from those of the release build at
``9e82a43`` only in the run's name.
No segment misses, and the flat run has no negative slack in either mode
at either corner (``tools/flat_timing.sh``: func setup at SS +23.3 ps,
func hold at FF +10.0 ps, shift hold at FF +9.7 ps).
Release 1.0's tables came from its final clean rebuild at ``ee74caf``
(runs/clean_rebuild.rst).

.. begin generated tables

The tables from here to the end of this section are generated by ``tools/bus_plan.py``
from release 1.1 sign-off build (make signoff at 4f9b760 from an empty build folder), and the RTL of ``e53cc0f``. They are not edited by hand.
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
     - 84.9
     - 51.1
     - 9143.9
     - 51.1
   * - lane 0, ready, slice 0 to port register
     - 308.3
     - 86.4
     - 9367.3
     - 86.4
   * - lane 1, port register to station 1
     - 405.2
     - 13.5
     - 9464.2
     - 13.5
   * - lane 1, ready, station 1 to port register
     - 266.5
     - 51.3
     - 9325.5
     - 51.3
   * - lane 1, station 1 to slice 1
     - 154.9
     - 36.2
     - 9213.9
     - 36.2
   * - lane 1, ready, slice 1 to station 1
     - 257.1
     - 103.5
     - 9316.1
     - 103.5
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
     - 117.0
     - 34.4
     - 9176.0
     - 34.4
   * - lane 2, ready, slice 2 to station 2
     - 148.1
     - 92.8
     - 9207.1
     - 92.8
   * - lane 3, port register to station 1
     - 425.2
     - 25.5
     - 9484.2
     - 25.5
   * - lane 3, ready, station 1 to port register
     - 406.4
     - 61.1
     - 9465.4
     - 61.1
   * - lane 3, station 1 to station 2
     - 387.6
     - 29.0
     - 9446.6
     - 29.0
   * - lane 3, ready, station 2 to station 1
     - 309.4
     - 79.6
     - 9368.4
     - 79.6
   * - lane 3, station 2 to station 3
     - 432.7
     - 29.9
     - 9491.7
     - 29.9
   * - lane 3, ready, station 3 to station 2
     - 250.6
     - 64.6
     - 9309.6
     - 64.6
   * - lane 3, station 3 to slice 3
     - 132.0
     - 44.6
     - 9191.0
     - 44.6
   * - lane 3, ready, slice 3 to station 3
     - 275.5
     - 90.9
     - 9334.5
     - 90.9
   * - boundary 0, u_slice0 up to merge
     - 319.9
     - 32.3
     - 9378.9
     - 32.3
   * - boundary 0, u_slice1 up to merge
     - 507.3
     - 21.7
     - 9566.3
     - 21.7
   * - boundary 0, merge down to u_slice0
     - 508.2
     - 34.6
     - 9567.2
     - 34.6
   * - boundary 0, merge down to u_slice1
     - 490.5
     - 40.7
     - 9549.5
     - 40.7
   * - boundary 1, u_slice1 up to merge
     - 309.4
     - 36.5
     - 9368.4
     - 36.5
   * - boundary 1, u_slice2 up to merge
     - 480.4
     - 30.3
     - 9539.4
     - 30.3
   * - boundary 1, merge down to u_slice1
     - 521.2
     - 32.2
     - 9580.2
     - 32.2
   * - boundary 1, merge down to u_slice2
     - 406.9
     - 41.0
     - 9465.9
     - 41.0
   * - boundary 2, u_slice2 up to merge
     - 355.2
     - 29.1
     - 9414.2
     - 29.1
   * - boundary 2, u_slice3 up to merge
     - 497.0
     - 32.9
     - 9556.0
     - 32.9
   * - boundary 2, merge down to u_slice2
     - 509.1
     - 48.8
     - 9568.1
     - 48.8
   * - boundary 2, merge down to u_slice3
     - 409.7
     - 71.8
     - 9468.7
     - 71.8
   * - records 0, u_slice0 to reorder
     - 73.9
     - 138.9
     - 9132.9
     - 138.9
   * - records 0, ready, reorder to u_slice0
     - 184.9
     - 102.1
     - 9243.9
     - 102.1
   * - records 1, u_slice1 to reorder
     - 47.5
     - 121.3
     - 9106.5
     - 121.3
   * - records 1, ready, reorder to u_slice1
     - 143.5
     - 154.1
     - 9202.5
     - 154.1
   * - records 2, u_slice2 to reorder
     - 73.4
     - 94.9
     - 9132.4
     - 94.9
   * - records 2, ready, reorder to u_slice2
     - 243.4
     - 83.4
     - 9302.4
     - 83.4
   * - records 3, u_slice3 to reorder
     - 157.9
     - 61.1
     - 9216.9
     - 61.1
   * - records 3, ready, reorder to u_slice3
     - 260.5
     - 71.0
     - 9319.5
     - 71.0
   * - egress, reorder to egress register
     - 30.9
     - 24.2
     - 9089.9
     - 24.2
   * - egress, ready, egress to reorder
     - 37.8
     - 84.2
     - 9096.8
     - 84.2
   * - egress, register to east port
     - 269.2
     - 52.3
     - 4703.5
     - 52.7
   * - egress, east port ready to register
     - 30.0
     - 13.7
     - 4457.8
     - 9.7
   * - ring, west port to west station
     - 4237.1
     - 53.0
     - 4257.9
     - 48.2
   * - ring, west station to u_slice0
     - 9297.2
     - 59.6
     - 9297.2
     - 59.6
   * - ring, ready, u_slice0 to west station
     - 9382.4
     - 41.6
     - 9382.4
     - 41.6
   * - ring, u_slice0 to u_slice1
     - 9269.2
     - 122.1
     - 9269.2
     - 122.1
   * - ring, ready, u_slice1 to u_slice0
     - 9433.8
     - 79.8
     - 9433.8
     - 79.8
   * - ring, u_slice1 to u_slice2
     - 9279.6
     - 105.4
     - 9279.6
     - 105.4
   * - ring, ready, u_slice2 to u_slice1
     - 9405.2
     - 83.6
     - 9405.2
     - 83.6
   * - ring, u_slice2 to u_slice3
     - 9338.5
     - 68.7
     - 9338.5
     - 68.7
   * - ring, ready, u_slice3 to u_slice2
     - 9361.6
     - 133.7
     - 9361.6
     - 133.7
   * - ring, u_slice3 to east station
     - 9226.8
     - 65.4
     - 9226.8
     - 65.4
   * - ring, ready, east station to u_slice3
     - 9235.4
     - 106.2
     - 9235.4
     - 106.2
   * - ring, east station to east port
     - 4756.4
     - 44.0
     - 4725.2
     - 44.0
   * - reset, pipeline to u_slice0
     - 63.7
     - 100.2
     - constant
     - constant
   * - ring reset, pipeline to u_slice0
     - 532.9
     - 135.4
     - constant
     - constant
   * - reset, pipeline to u_slice1
     - 146.4
     - 61.5
     - constant
     - constant
   * - ring reset, pipeline to u_slice1
     - 590.9
     - 110.6
     - constant
     - constant
   * - reset, pipeline to u_slice2
     - 166.1
     - 63.2
     - constant
     - constant
   * - ring reset, pipeline to u_slice2
     - 600.6
     - 123.3
     - constant
     - constant
   * - reset, pipeline to u_slice3
     - 124.1
     - 74.1
     - constant
     - constant
   * - ring reset, pipeline to u_slice3
     - 531.3
     - 145.8
     - constant
     - constant
   * - scan, into u_slice0
     - 39.2
     - 46.8
     - 4562.1
     - 42.0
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
     - 367.9
     - 112.3
     - 9426.9
     - 112.3
   * - scan, out of u_slice3
     - 567.0
     - 49.2
     - 9626.0
     - 49.2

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
     - 59.6
     - 59.6
     - 446.4
     - 102.6
     - 122.1
     - 122.1
     - 124.1
     - 53.8
   * - u_slice1
     - 122.1
     - 122.1
     - 440.7
     - 102.9
     - 105.4
     - 105.4
     - 123.8
     - 53.8
   * - u_slice2
     - 105.4
     - 105.4
     - 440.6
     - 102.9
     - 68.7
     - 68.7
     - 125.1
     - 53.8
   * - u_slice3
     - 68.7
     - 68.7
     - 440.7
     - 102.9
     - 65.4
     - 65.4
     - 116.8
     - 53.8

Layers of the west leg inside the slices: u_slice0 M3 45%, M2 31%, M4 23%; u_slice1 M3 45%, M2 36%, M4 19%; u_slice2 M3 45%, M2 36%, M4 19%; u_slice3 M3 45%, M2 36%, M4 19%.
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
     - 4
     - 40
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
     - 4
     - 14
     - 11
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
     - 4
     - 53
     - 30
     - 2
     - M4 76%, M2 15%, M3 8%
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
     - 6
     - 94
     - 52
     - 1
     - M3 52%, M2 45%, M4 2%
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
     - 436
     - 7030
     - 372
     - 156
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
     - ``tools/latency.sh``, RTL ``e53cc0f``
   * - ingress latency, final netlists
     - 1
     - 2
     - 3
     - 4
     - 4
     - ``tools/latency_netlist.sh``, release 1.1 sign-off build (make signoff at 4f9b760 from an empty build folder)
   * - round trip of a completing beat, RTL
     - 8
     - 8
     - 8
     - 
     - 9
     - ``tools/latency.sh``, RTL ``e53cc0f``
   * - up beat to return, west side, final netlists
     - 14
     - 12
     - 14
     - 
     - none
     - ``tools/latency_netlist.sh``, release 1.1 sign-off build (make signoff at 4f9b760 from an empty build folder)
   * - up beat to return, east side, final netlists
     - 12
     - 14
     - 12
     - 
     - none
     - ``tools/latency_netlist.sh``, release 1.1 sign-off build (make signoff at 4f9b760 from an empty build folder)

.. end generated tables
