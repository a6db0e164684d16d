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

The tables are those of the final clean rebuild (runs/clean_rebuild.rst):
one ``make signoff`` at commit ``ee74caf`` from an empty build folder.
No segment misses, and the flat run has no negative slack in either mode
at either corner (``tools/flat_timing.sh``: func setup at SS +6.6 ps,
func hold at FF +10.0 ps, shift hold at FF +6.1 ps).

.. begin generated tables

The tables from here to the end of this section are generated by ``tools/bus_plan.py``
from final clean rebuild (make signoff at commit ee74caf from an empty build folder), and the RTL of ``ca1d04c``. They are not edited by hand.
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
     - 81.7
     - 39.9
     - 9140.7
     - 39.9
   * - lane 0, ready, slice 0 to port register
     - 421.5
     - 71.0
     - 9480.5
     - 71.0
   * - lane 1, port register to station 1
     - 453.4
     - 28.8
     - 9512.4
     - 28.8
   * - lane 1, ready, station 1 to port register
     - 399.5
     - 46.6
     - 9458.5
     - 46.6
   * - lane 1, station 1 to slice 1
     - 117.3
     - 37.5
     - 9176.3
     - 37.5
   * - lane 1, ready, slice 1 to station 1
     - 256.0
     - 82.4
     - 9315.0
     - 82.4
   * - lane 2, port register to station 1
     - 405.2
     - 18.8
     - 9464.2
     - 18.8
   * - lane 2, ready, station 1 to port register
     - 473.3
     - 47.2
     - 9532.3
     - 47.2
   * - lane 2, station 1 to station 2
     - 452.9
     - 22.7
     - 9511.9
     - 22.7
   * - lane 2, ready, station 2 to station 1
     - 423.3
     - 65.5
     - 9482.3
     - 65.5
   * - lane 2, station 2 to slice 2
     - 35.1
     - 40.7
     - 9094.1
     - 40.7
   * - lane 2, ready, slice 2 to station 2
     - 332.2
     - 79.9
     - 9391.2
     - 79.9
   * - lane 3, port register to station 1
     - 442.4
     - 18.7
     - 9501.4
     - 18.7
   * - lane 3, ready, station 1 to port register
     - 451.9
     - 64.1
     - 9510.9
     - 64.1
   * - lane 3, station 1 to station 2
     - 391.9
     - 26.2
     - 9450.9
     - 26.2
   * - lane 3, ready, station 2 to station 1
     - 221.7
     - 51.6
     - 9280.7
     - 51.6
   * - lane 3, station 2 to station 3
     - 346.1
     - 30.6
     - 9405.1
     - 30.6
   * - lane 3, ready, station 3 to station 2
     - 197.6
     - 42.4
     - 9256.6
     - 42.4
   * - lane 3, station 3 to slice 3
     - 74.9
     - 47.0
     - 9133.9
     - 47.0
   * - lane 3, ready, slice 3 to station 3
     - 298.4
     - 86.9
     - 9357.4
     - 86.9
   * - boundary 0, u_slice0 up to merge
     - 301.6
     - 40.0
     - 9360.6
     - 40.0
   * - boundary 0, u_slice1 up to merge
     - 531.2
     - 44.0
     - 9590.2
     - 44.0
   * - boundary 0, merge down to u_slice0
     - 432.7
     - 46.9
     - 9491.7
     - 46.9
   * - boundary 0, merge down to u_slice1
     - 446.1
     - 66.8
     - 9505.1
     - 66.8
   * - boundary 1, u_slice1 up to merge
     - 282.2
     - 29.5
     - 9341.2
     - 29.5
   * - boundary 1, u_slice2 up to merge
     - 543.5
     - 30.4
     - 9602.5
     - 30.4
   * - boundary 1, merge down to u_slice1
     - 427.4
     - 45.1
     - 9486.4
     - 45.1
   * - boundary 1, merge down to u_slice2
     - 397.6
     - 68.0
     - 9456.6
     - 68.0
   * - boundary 2, u_slice2 up to merge
     - 248.7
     - 21.4
     - 9307.7
     - 21.4
   * - boundary 2, u_slice3 up to merge
     - 504.0
     - 35.6
     - 9563.0
     - 35.6
   * - boundary 2, merge down to u_slice2
     - 431.6
     - 70.1
     - 9490.6
     - 70.1
   * - boundary 2, merge down to u_slice3
     - 425.6
     - 78.6
     - 9484.6
     - 78.6
   * - records 0, u_slice0 to reorder
     - 89.7
     - 116.2
     - 9148.7
     - 116.2
   * - records 0, ready, reorder to u_slice0
     - 207.0
     - 98.5
     - 9266.0
     - 98.5
   * - records 1, u_slice1 to reorder
     - 44.2
     - 88.7
     - 9103.2
     - 88.7
   * - records 1, ready, reorder to u_slice1
     - 207.5
     - 111.1
     - 9266.5
     - 111.1
   * - records 2, u_slice2 to reorder
     - 49.1
     - 84.4
     - 9108.1
     - 84.4
   * - records 2, ready, reorder to u_slice2
     - 233.9
     - 102.3
     - 9292.9
     - 102.3
   * - records 3, u_slice3 to reorder
     - 171.2
     - 46.6
     - 9230.2
     - 46.6
   * - records 3, ready, reorder to u_slice3
     - 247.1
     - 91.4
     - 9306.1
     - 91.4
   * - egress, reorder to egress register
     - 30.9
     - 10.5
     - 9089.9
     - 10.5
   * - egress, ready, egress to reorder
     - 50.4
     - 73.7
     - 9109.4
     - 73.7
   * - egress, register to east port
     - 281.6
     - 48.7
     - 4713.8
     - 48.5
   * - egress, east port ready to register
     - 28.8
     - 14.7
     - 4458.5
     - 10.8
   * - ring, west port to west station
     - 4276.1
     - 55.0
     - 4294.7
     - 47.5
   * - ring, west station to u_slice0
     - 9281.5
     - 60.1
     - 9281.5
     - 60.1
   * - ring, ready, u_slice0 to west station
     - 9401.4
     - 64.2
     - 9401.4
     - 64.2
   * - ring, u_slice0 to u_slice1
     - 9264.6
     - 116.7
     - 9264.6
     - 116.7
   * - ring, ready, u_slice1 to u_slice0
     - 9451.8
     - 83.2
     - 9451.8
     - 83.2
   * - ring, u_slice1 to u_slice2
     - 9292.7
     - 78.9
     - 9292.7
     - 78.9
   * - ring, ready, u_slice2 to u_slice1
     - 9392.8
     - 100.7
     - 9392.8
     - 100.7
   * - ring, u_slice2 to u_slice3
     - 9345.3
     - 56.0
     - 9345.3
     - 56.0
   * - ring, ready, u_slice3 to u_slice2
     - 9366.2
     - 143.3
     - 9366.2
     - 143.3
   * - ring, u_slice3 to east station
     - 9247.4
     - 76.3
     - 9247.4
     - 76.3
   * - ring, ready, east station to u_slice3
     - 9459.3
     - 77.8
     - 9459.3
     - 77.8
   * - ring, east station to east port
     - 4785.8
     - 46.7
     - 4756.8
     - 49.3
   * - reset, pipeline to u_slice0
     - 70.5
     - 83.5
     - constant
     - constant
   * - ring reset, pipeline to u_slice0
     - 566.9
     - 106.6
     - constant
     - constant
   * - reset, pipeline to u_slice1
     - 38.8
     - 91.8
     - constant
     - constant
   * - ring reset, pipeline to u_slice1
     - 656.2
     - 81.9
     - constant
     - constant
   * - reset, pipeline to u_slice2
     - 110.4
     - 77.4
     - constant
     - constant
   * - ring reset, pipeline to u_slice2
     - 583.8
     - 88.3
     - constant
     - constant
   * - reset, pipeline to u_slice3
     - 95.7
     - 85.0
     - constant
     - constant
   * - ring reset, pipeline to u_slice3
     - 516.4
     - 143.0
     - constant
     - constant
   * - scan, into u_slice0
     - 6.6
     - 72.1
     - 4531.3
     - 64.6
   * - scan, u_slice0 to u_slice1
     - 417.8
     - 111.7
     - 9476.8
     - 111.7
   * - scan, u_slice1 to u_slice2
     - 388.0
     - 108.8
     - 9447.0
     - 108.8
   * - scan, u_slice2 to u_slice3
     - 373.6
     - 86.1
     - 9432.6
     - 86.1
   * - scan, out of u_slice3
     - 632.6
     - 30.7
     - 9691.6
     - 30.7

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
     - 464.7
     - 81.7
     - 116.7
     - 116.7
     - 119.6
     - 49.9
   * - u_slice1
     - 116.7
     - 116.7
     - 446.6
     - 82.5
     - 78.9
     - 78.9
     - 120.3
     - 49.9
   * - u_slice2
     - 78.9
     - 78.9
     - 446.2
     - 82.5
     - 56.0
     - 56.0
     - 120.1
     - 49.9
   * - u_slice3
     - 56.0
     - 56.0
     - 446.9
     - 82.5
     - 76.3
     - 76.3
     - 110.2
     - 49.9

Layers of the west leg inside the slices: u_slice0 M2 41%, M3 40%, M4 19%; u_slice1 M3 40%, M2 34%, M4 26%; u_slice2 M3 40%, M2 34%, M4 26%; u_slice3 M3 40%, M2 34%, M4 26%.
Layers of the east leg inside the slices: u_slice0 M2 79%, M3 14%, M4 6%; u_slice1 M2 79%, M3 14%, M4 6%; u_slice2 M2 79%, M3 14%, M4 6%; u_slice3 M2 79%, M3 14%, M4 6%.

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
     - 27
     - 18
     - 0
     - none
   * - lane 0, ready, slice 0 to port register
     - 238
     - 354
     - 91
     - 6
     - M2 38%, M6 27%, M3 24%, M4 11%
   * - lane 1, port register to station 1
     - 234
     - 824
     - 90
     - 6
     - M4 46%, M3 27%, M2 26%
   * - lane 1, ready, station 1 to port register
     - 175
     - 293
     - 93
     - 4
     - M2 42%, M3 37%, M4 17%, M5 3%
   * - lane 1, station 1 to slice 1
     - 6
     - 47
     - 24
     - 1
     - M2 70%, M3 16%, M4 14%
   * - lane 1, ready, slice 1 to station 1
     - 160
     - 654
     - 155
     - 7
     - M2 34%, M3 34%, M4 31%
   * - lane 2, port register to station 1
     - 237
     - 1591
     - 147
     - 24
     - M4 44%, M6 21%, M2 17%, M3 16%, M5 3%
   * - lane 2, ready, station 1 to port register
     - 166
     - 377
     - 182
     - 3
     - M4 34%, M2 26%, M3 24%, M6 14%, M5 1%
   * - lane 2, station 1 to station 2
     - 235
     - 555
     - 95
     - 3
     - M3 38%, M2 36%, M4 26%
   * - lane 2, ready, station 2 to station 1
     - 161
     - 1091
     - 157
     - 16
     - M4 45%, M6 25%, M2 13%, M3 13%, M5 4%
   * - lane 2, station 2 to slice 2
     - 4
     - 89
     - 65
     - 2
     - M4 54%, M3 31%, M2 12%, M6 2%
   * - lane 2, ready, slice 2 to station 2
     - 162
     - 463
     - 95
     - 5
     - M3 40%, M2 38%, M4 21%
   * - lane 3, port register to station 1
     - 237
     - 1354
     - 152
     - 20
     - M4 56%, M2 16%, M3 12%, M6 8%, M5 7%
   * - lane 3, ready, station 1 to port register
     - 158
     - 353
     - 113
     - 5
     - M2 43%, M3 33%, M6 12%, M4 11%
   * - lane 3, station 1 to station 2
     - 235
     - 2683
     - 156
     - 41
     - M3 28%, M4 25%, M6 21%, M2 20%, M5 7%
   * - lane 3, ready, station 2 to station 1
     - 162
     - 1050
     - 198
     - 22
     - M4 57%, M2 23%, M3 17%, M6 2%, M5 2%
   * - lane 3, station 2 to station 3
     - 236
     - 955
     - 137
     - 10
     - M4 31%, M2 21%, M3 21%, M6 17%, M5 10%
   * - lane 3, ready, station 3 to station 2
     - 164
     - 2243
     - 340
     - 36
     - M3 32%, M6 22%, M2 21%, M4 18%, M5 7%
   * - lane 3, station 3 to slice 3
     - 4
     - 55
     - 29
     - 1
     - M4 59%, M3 24%, M2 15%, M5 2%
   * - lane 3, ready, slice 3 to station 3
     - 163
     - 572
     - 99
     - 7
     - M3 39%, M2 31%, M4 28%, M5 1%
   * - boundary 0, u_slice0 up to merge
     - 171
     - 415
     - 98
     - 4
     - M2 52%, M3 43%, M4 4%, M5 1%
   * - boundary 0, u_slice1 up to merge
     - 215
     - 2644
     - 58
     - 61
     - M4 44%, M6 27%, M2 14%, M3 8%, M5 7%
   * - boundary 0, merge down to u_slice0
     - 52
     - 1556
     - 86
     - 25
     - M4 44%, M3 16%, M6 15%, M5 15%, M2 9%, M7 2%
   * - boundary 0, merge down to u_slice1
     - 52
     - 1586
     - 86
     - 26
     - M4 43%, M3 16%, M6 15%, M5 14%, M2 10%, M7 2%
   * - boundary 1, u_slice1 up to merge
     - 161
     - 559
     - 95
     - 7
     - M2 38%, M3 36%, M4 24%
   * - boundary 1, u_slice2 up to merge
     - 215
     - 2750
     - 66
     - 65
     - M4 49%, M6 21%, M2 10%, M3 10%, M5 10%
   * - boundary 1, merge down to u_slice1
     - 52
     - 1571
     - 81
     - 26
     - M4 47%, M5 18%, M3 14%, M6 11%, M2 8%, M7 3%
   * - boundary 1, merge down to u_slice2
     - 52
     - 1574
     - 81
     - 26
     - M4 47%, M5 18%, M3 14%, M6 11%, M2 8%, M7 3%
   * - boundary 2, u_slice2 up to merge
     - 148
     - 616
     - 92
     - 5
     - M2 62%, M3 33%, M4 5%
   * - boundary 2, u_slice3 up to merge
     - 215
     - 3559
     - 80
     - 73
     - M4 45%, M6 23%, M5 12%, M2 11%, M3 9%
   * - boundary 2, merge down to u_slice2
     - 52
     - 1900
     - 133
     - 25
     - M4 28%, M5 23%, M6 17%, M3 17%, M2 10%, M7 4%
   * - boundary 2, merge down to u_slice3
     - 52
     - 1923
     - 133
     - 26
     - M4 29%, M5 23%, M3 17%, M6 17%, M2 10%, M7 4%
   * - records 0, u_slice0 to reorder
     - 322
     - 1825
     - 541
     - 20
     - M4 33%, M3 25%, M6 19%, M2 18%, M5 3%, M7 1%
   * - records 0, ready, reorder to u_slice0
     - 3
     - 25
     - 25
     - 1
     - M2 75%, M4 13%, M3 12%
   * - records 1, u_slice1 to reorder
     - 307
     - 1508
     - 360
     - 18
     - M4 28%, M3 25%, M6 21%, M2 19%, M5 7%
   * - records 1, ready, reorder to u_slice1
     - 3
     - 55
     - 55
     - 1
     - M2 66%, M4 22%, M3 11%
   * - records 2, u_slice2 to reorder
     - 316
     - 1119
     - 372
     - 12
     - M4 44%, M3 24%, M2 20%, M6 10%, M5 2%
   * - records 2, ready, reorder to u_slice2
     - 3
     - 18
     - 18
     - 0
     - none
   * - records 3, u_slice3 to reorder
     - 312
     - 652
     - 250
     - 10
     - M3 42%, M2 38%, M4 20%
   * - records 3, ready, reorder to u_slice3
     - 3
     - 10
     - 10
     - 0
     - none
   * - egress, reorder to egress register
     - 433
     - 7748
     - 351
     - 186
     - M3 40%, M6 26%, M5 25%, M2 5%, M4 5%
   * - egress, ready, egress to reorder
     - 500
     - 2298
     - 351
     - 31
     - M3 55%, M2 27%, M4 11%, M5 6%, M6 1%
   * - egress, register to east port
     - 395
     - 5521
     - 100
     - 102
     - M5 43%, M6 24%, M3 16%, M4 7%, M7 6%, M2 4%
   * - egress, east port ready to register
     - 428
     - 1415
     - 227
     - 20
     - M3 40%, M2 20%, M6 19%, M4 15%, M5 5%
   * - ring, west port to west station
     - 124
     - 154
     - 63
     - 1
     - M3 50%, M2 39%, M4 10%
   * - ring, west station to u_slice0
     - 2
     - 23
     - 23
     - 0
     - none
   * - ring, ready, u_slice0 to west station
     - 95
     - 121
     - 49
     - 1
     - M3 50%, M2 39%, M4 10%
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
     - 10
     - 10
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
     - 77
     - 192
     - 131
     - 4
     - M6 50%, M3 29%, M2 18%, M4 3%
   * - ring, ready, east station to u_slice3
     - 2
     - 47
     - 47
     - 1
     - M6 88%, M4 7%, M2 3%, M3 2%, M5 1%
   * - ring, east station to east port
     - 52
     - 288
     - 112
     - 2
     - M4 85%, M3 14%, M2 2%
   * - reset, pipeline to u_slice0
     - 3
     - 24
     - 24
     - 1
     - M2 96%, M3 4%
   * - ring reset, pipeline to u_slice0
     - 98
     - 257
     - 186
     - 2
     - M6 44%, M4 28%, M3 12%, M2 12%, M5 5%
   * - reset, pipeline to u_slice1
     - 49
     - 248
     - 225
     - 4
     - M2 43%, M3 29%, M4 20%, M5 4%, M6 4%
   * - ring reset, pipeline to u_slice1
     - 3
     - 39
     - 39
     - 1
     - M4 89%, M3 9%, M5 2%
   * - reset, pipeline to u_slice2
     - 2
     - 36
     - 36
     - 1
     - M4 85%, M3 14%
   * - ring reset, pipeline to u_slice2
     - 3
     - 78
     - 78
     - 1
     - M6 95%, M5 4%
   * - reset, pipeline to u_slice3
     - 37
     - 117
     - 103
     - 3
     - M3 43%, M2 35%, M4 19%, M5 3%
   * - ring reset, pipeline to u_slice3
     - 4
     - 217
     - 217
     - 1
     - M4 63%, M5 15%, M2 12%, M3 7%, M6 3%
   * - scan, into u_slice0
     - 9
     - 771
     - 201
     - 9
     - M6 39%, M4 22%, M5 13%, M3 12%, M2 7%, M7 6%
   * - scan, u_slice0 to u_slice1
     - 4
     - 432
     - 119
     - 4
     - M6 81%, M5 12%, M4 6%
   * - scan, u_slice1 to u_slice2
     - 4
     - 446
     - 116
     - 4
     - M6 39%, M4 38%, M5 9%, M2 8%, M7 3%, M3 3%
   * - scan, u_slice2 to u_slice3
     - 4
     - 519
     - 158
     - 4
     - M6 48%, M4 24%, M5 22%, M7 4%, M2 1%, M3 1%
   * - scan, out of u_slice3
     - 7
     - 344
     - 156
     - 5
     - M6 53%, M2 14%, M5 14%, M3 11%, M4 9%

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
     - ``tools/latency_netlist.sh``, final clean rebuild (make signoff at commit ee74caf from an empty build folder)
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
     - ``tools/latency_netlist.sh``, final clean rebuild (make signoff at commit ee74caf from an empty build folder)

.. end generated tables
