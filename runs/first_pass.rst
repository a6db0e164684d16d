First pass to GDS
=================

These runs took both levels from the trial netlist through scan, clock
trees, routing and GDS, and ran ``signoff`` on all of it.
The RTL is that of ``ca1d04c`` in every run.
All runs use 8 or 10 threads on 15 cores, except where the table says 4.

Scan and the first slice route (route-1)
----------------------------------------

Placement with scan reported the ``scan_en`` tree as the worst path, at
-32 ps.
The flow left ``scan_en`` free so that shift paths get hold repair, and so
timed it against the 941 ps clock:

.. code-block:: text

   u_edge_table.u_east.walk_cell[3]$_SDFF_PN0_/SE (SDFHx1_ASAP7_75t_L)  855.79  887.81  -32.03 (VIOLATED)

``scan_en`` changes only while the shift clock runs, so the flow SDC now
drops its setup check (the sign-off modes hold it by case analysis) and
placement met timing with 48 ps to spare.

Route-1 of ``tve_slice`` kept 4 violations through the detailed router's
last iterations, all of one kind:

.. code-block:: text

   violation type: Metal Spacing
     srcs: inst:u_edge_table.g_bank\[0\].u_bank.u_ram net:u_edge_table.g_bank\[1\].u_bank.rdata\[0\]
     bbox = (9.9860, 63.6000) - (10.0100, 63.6480) on Layer M4

The pin ``rd_out[0]`` of ``fakeram7_256x34`` lies 48 nm above the bank's
lower edge, and the banks of each column were abutted, so that pin sat
within M4 spacing of the obstruction of the bank below.
The banks now stand 1.2 um apart (``flow/tve_slice/macros.tcl``), and the
top's two reorder banks likewise (``flow/tve_top/macros.tcl``).

``signoff`` on route-1 also found a 15.4 ps setup miss at SS on a clock
gate's enable, a shift-mode feedthrough from ``rst_n`` to ``pt_ready``
(a combinational path cannot fit two port budgets of 50%), and unlisted
crossings and reserved port bits.
The shift SDCs now hold both resets inactive, and the crossings and
reserved bits are listed with their reasons.
The setup miss led to the ECO stage (``flow/scripts/eco.tcl``), which moves
cells on the worst routed paths to a faster threshold flavour.
The flavours share footprint and pins, so no wire changes.
A first version re-routed the touched nets incrementally; its detailed
route crashed (``checkConnectivity break`` on nets it had not touched,
then a segmentation fault) and was replaced.
A second version wrote the database after extraction, which dropped 6 of
the router's M2 patches and failed ``lvs`` (gds/wires); the swaps are now
chosen in one session and applied to a fresh copy of the routed database
by ``flow/scripts/eco_apply.tcl``.

Slice route-2
-------------

Route-2 (flow of ``f9b0e68``, ECO of the current flow) routed clean:

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - clock tree
     - 2,735 hold buffers, setup met
   * - global route
     - no overflow, 26.6% of the resources, setup +0.5 ps, 334 hold buffers
   * - detailed route
     - 0 violations, 51 minutes on 4 threads
   * - ECO
     - setup -2.6 ps to +12.0 ps, 40 cells to a faster flavour, hold +10.1 ps
   * - ``signoff``
     - every check passes but ``ir``

The static drop misses its 0.5% share by six times:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 868 s
           fail drop/VSS: 1.6796 % (at most 0.5), 11.8 mV at clkbuf_leaf_0_clk (59.616, 145.8)
           fail drop/VDD: 3.0946 % (at most 0.5), 21.7 mV at clkbuf_leaf_0_clk (59.616, 145.53)

Of the 85,054 supply pins, 135 on VDD and 152 on VSS are over 0.5%, and all
of them lie within 3 um of that clock buffer and ``delaybuf_3_clk``, in the
channel between the east pending bank and the east bank column.
Elsewhere the drop stays below 3.5 mV.
The rails in that channel reach the M5 straps through few via stacks while
the clock tree's leaf and delay buffers draw most current there, so the
next grid gives the channel straps of its own, or the tree keeps its
buffers out of it.

Top route-1
-----------

The first top run placed and routed against the views of slice route-1.

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - clock tree
     - 3,071 hold buffers, setup -114.8 ps on the ``rst_n`` bound
   * - global route
     - no overflow, 7.4% of the resources
   * - detailed route
     - 1 violation, the reorder banks' ``rd_out[0]`` as in the slice
   * - ECO
     - setup -35.4 ps to +4.5 ps (124 cells), hold -53.2 ps to -38.6 ps

The ``rst_n`` bound of 941 ps counted the mean clock arrival of 534 ps into
the input delay; the bound is now one clock period beyond the 471 ps
outside budget (1,412 ps).

``signoff`` on this top with the views of route-2 failed ``macros`` and
``lvs``: the slice's pins had moved by 96 nm between the two slice runs,
because the pin placer sets each pin within its group's span from the
placement.
The top was therefore rebuilt against route-2 (top route-2), and that run
was stopped at global route.
Its hold repair there made no progress for over 20 minutes on one scan
input:

.. code-block:: text

      970 |       4 |     118 |            0 |    +0.3% | -77.872 | -2356.206 | u_reorder.g_fifo[0].u_fifo.write_address[5]$_SDFFE_PN0P_/SI
     1010 |       4 |     181 |            0 |    +0.3% | -77.872 | -2356.221 | u_reorder.g_fifo[0].u_fifo.write_address[5]$_SDFFE_PN0P_/SI

The top of this pass is therefore route-1, checked by ``signoff`` with the
views and GDS of slice route-1 that it was built against (``make
slice-views`` of route-1, kept beside the build), while the slice's own
sign-off is route-2.
The next pass builds both from one slice run.

``signoff`` on top route-1 (views of slice route-1) passes placement,
grid, macros, lvs, drc, crossings, structure, power (55.2 mW), gatesim,
bench, coverage, mutants and the constraint checks, and fails these:

.. code-block:: text

   fail setup/func/SS: -0.001029 ns (at least 0), pt_valid[0] to u_ingress.started[6]$_SDFFE_PN0P_/D
   fail hold/func/FF: -0.031676 ns (at least 0), scan_in[2] to u_reorder.g_fifo[3].u_fifo.read_address[3]$_SDFFE_PN0P_/SI
   fail slew/func/FF: 37 pins over; worst _27424_/B 0.3456 ns (at most 0.32)
   fail port_skew/func/SS/clk: 0.050489 ns (at most 0.04705), u_ingress.leader[0]$_SDFF_PN0_/CLK at 0.3556, mean 0.4061
   fail slew/func/TT: 119.48 ps (at most 60), u_west_station.out_valid$_SDFFE_PN0P_/CLK; 53 of 4631 pins over
   fail drop/VDD: 2.8294 % (at most 2.5), 19.8 mV at u_merge0.u_table.u_rf (99.22, 25.584)
   fail drop/VSS: 3.6539 % (at most 2.5), 25.6 mV at u_merge1.u_table.u_rf (194.692, 25.2)
   fail macros: 4 of 1304 macro inputs differ from the synthesised netlist: u_slice0/scan_in[0], ...

The last line is the top's own chain stages, which the stitch puts ahead
of ``u_slice0``'s scan inputs; ``[[inserted]]`` names only ports, so the
next pass puts them after ``u_slice3`` instead.
The first ``rtl`` run also found 4,602 registers' next states different,
because synthesis had merged the five equal reset pipelines and renamed a
few registers; with those listed under ``[[retimed]]`` only the scan inputs
and one undecided register that follows from them remain.

Flat timing of route-1
----------------------

``tools/flat_timing.sh`` on top route-1 before its ECO with slice route-1
(both levels' netlists and SPEF) failed:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - skew on the worst paths (ps)
   * - func
     - SS
     - -116.4
     - -17,300
     - +10.7
     - -212 to +238
   * - func
     - FF
     - +109.3
     - 0
     - -7.0
     - -140 to +121
   * - shift
     - SS
     - +4,130
     - 0
     - -220.7
     - -282 to +320
   * - shift
     - FF
     - +4,506
     - 0
     - -158.3
     - -189 to +205

After the top's ECO, the same check on top route-1 with slice route-1 (the
pair as built) gave func SS setup -109.7 ps (TNS -13.3 ns), func FF hold
-16.9 ps, and shift hold -166.0 ps at SS and -140.6 ps at FF.

The top's tree delivers the clock to each slice's ``clk`` pin at about the
arrival of the top's own registers (503 ps against 512 ps at SS after the
tree), so the slices' registers see it their own insertion delay later
(241 ps).
The tree builder was given the slices' insertion delay in their Liberty
views (``max_clock_tree_path``) and did not balance it.
In shift mode the slices' ``ring_clk`` tree (68 ps) meets the ``clk`` tree
at the ring station's crossings, where the top's single ``scan_clk`` makes
them a hold check of one clock.
Those registers take SI while shifting, or are synchronizer first stages in
no chain, so the paths carry nothing that shift uses; the slice's shift SDC
says so for its two clocks, and the flat check keeps them until the top's
SDC can name the two trees.

What was not run or not judged
------------------------------

The top's ``drc`` ran the deck on 198 of the die's 989 windows, as
``signoff`` does at this size, and passed them; the other windows were not
checked.
``levels`` fails at the top because no passing slice run judged the GDS
that the top holds.
``make signoff`` and ``make handoff`` were not run end to end in this pass:
the runs above were made stage by stage (``make slice-route``, ``make
top-route``, ``make route-finish-LEVEL``, ``make slice-views``), and the
hand-off views were not collected.

