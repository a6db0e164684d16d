Bus plan
========

The long buses of Banteng-TVE run along the south spine and over the slices.
Each is registered at both ends and, where it crosses a slice boundary, at a
station in the spine below the channel.
The layers are those assigned to each level: M4 and M6 along the spine, M5
and M7 into the slice pins, M4 inside a slice for the ring feedthrough.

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
``tools/latency.sh`` measures both on the whole design, probing the port,
station and slice registers during four full frames on all four lanes:

.. list-table::
   :header-rows: 1

   * - figure
     - lane or boundary 0
     - 1
     - 2
     - 3
     - bound
   * - ingress latency (cycles)
     - 1
     - 2
     - 3
     - 4
     - 4
   * - merge round trip (cycles)
     - 8
     - 8
     - 8
     -
     - 9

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

Flat slack per segment
----------------------

Flat slack comes from ``tools/flat_timing.sh``, which reads each level's
final netlist and each slice's parasitics by instance.
Its run on top route-1 (after its ECO) with slice route-1
(``runs/first_pass.rst``) gave -109.7 ps of setup at SS in ``func`` over
the whole design, with clock skew of up to 216 ps between the top's and the slices' registers, and so
says little about each segment's own budget.
The script reports the worst paths and their skew but no figure for each
segment, so the table gives the segments and the budgets they are held to
at each level.

.. list-table::
   :header-rows: 1

   * - segment
     - slice budget
     - top budget
     - flat slack
   * - ingress station to slice lane register
     - 25% of ``clk`` into the slice
     - 75% from the station register
     - not measured
   * - slice up register to merge input register
     - 20% out of the slice
     - 80% to the merge register
     - not measured
   * - merge return register to slice down register
     - 60% into the slice
     - 40% from the return register
     - not measured
   * - slice record register to reorder input register
     - 40% out of the slice
     - 60% to the reorder register
     - not measured
   * - ring station to ring station
     - 50% of ``ring_clk``
     - 50% of ``ring_clk``
     - not measured
