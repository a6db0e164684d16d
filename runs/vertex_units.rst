Vertex units
============

``VERTEX_UNITS`` (U) sets how many vertex units the slice's retire path
has.
The requirement plans U = 2 and accepts 1 to 3, and the slice retires a node
every max(8, 12/U) cycles.
The slice was synthesized at each of the three values on the frozen RTL
(``ca1d04c``) with the flow's own slice synthesis:

.. code-block:: text

   tools/synth_units.py 1 /var/cache/banteng-tve/sizes/u1 --threads 1
   tools/synth_units.py 2 /var/cache/banteng-tve/sizes/u2
   tools/synth_units.py 3 /var/cache/banteng-tve/sizes/u3 --threads 1

The script runs ``make slice-synth`` into the given build folder with
``VERILOG_TOP_PARAMS`` set, so every other setting is that of
``flow/tve_slice/config.mk``.
It then counts the ``tve_vertex_unit`` instances in the elaborated design
and stops unless there are exactly U, and it stops when the listed cells do
not add up to the report's total.
Both stops were seen once: asking for U = 3 from the U = 2 build
(``--report-only``) gave ``2 vertex units elaborated, 3 asked for``, and a
copy of the U = 2 report with the ``XOR2x2_ASAP7_75t_R`` line removed gave
``35718 cells listed against 36189 in the total``.

The U = 2 run reproduces the synthesis of the flow's own build of
``ca1d04c`` (36,189 cells, as in place-3), down to the database hash that
ORFS prints:

.. code-block:: text

   u1   34886 7.23E+03 cells    1_synth  16  746  2073f24b2f931418b69c
   u2   36189 7.37E+03 cells    1_synth  13  748  cc78ba59bc42d3d2bbee
   u3   38633 7.65E+03 cells    1_synth  12  755  386bb0c062133ab4247a

Results
-------

.. list-table::
   :header-rows: 1

   * - cells
     - U = 1
     - U = 2
     - U = 3
   * - flops
     - 5,143
     - 5,256
     - 5,375
   * - clock gates
     - 27
     - 27
     - 27
   * - buffers
     - 4,981
     - 5,213
     - 5,395
   * - inverters
     - 2,791
     - 2,920
     - 2,993
   * - other logic and tie cells
     - 21,936
     - 22,765
     - 24,835
   * - SRAM macros
     - 8
     - 8
     - 8
   * - total
     - 34,886
     - 36,189
     - 38,633
   * - against U = 2
     - -1,303 (-3.6%)
     -
     - +2,444 (+6.8%)
   * - counted by the ``size`` check (no buffers, ties or macros)
     - 29,896
     - 30,967
     - 33,229
   * - standard-cell area (um2)
     - 4,345.55
     - 4,485.86
     - 4,770.34
   * - flop area (um2)
     - 1,499.70
     - 1,532.65
     - 1,567.35
   * - outline by ``flow/floorplan.py`` (um)
     - 84.24 x 168.48
     - 85.104 x 170.208
     - 86.4 x 172.8
   * - die area (um2)
     - 14,193
     - 14,485
     - 14,930
   * - cycles a node at retire
     - 12
     - 8
     - 8

The standard-cell area is the report's chip area less the eight SRAMs at
their Liberty area (2,880.87 um2).
At U = 2 it equals the area that the floorplan stage summed from the cell
outlines (4,485.86 um2).
The outlines were computed by ``flow/floorplan.py`` from these areas with
the slice's floorplan settings (54%, 1:2, 1.08 um margin).
No floorplan or placement was run at U = 1 or U = 3.

Decision
--------

U moves the slice by more than a few hundred cells.
One unit fewer saves 1,303 cells and one more adds 2,444.
The trial netlist record put a unit at a few hundred cells, which was low:
besides its two-stage divider, every unit has its own select of one of the
twelve 32-bit entries read for the node.

U stays at 2.
At U = 1 the retire of a node takes 12 cycles instead of 8, so every strip
whose nodes average fewer than 12 points runs slower, for a saving of 3.6%
of the cells and 0.86 um of slice width.
U = 3 gains no rate, because the eight accesses a node in each edge-table
bank already set the retire at 8 cycles, and its outline of 14,930 um2 is
over the slice's outline goal of 14,500 um2.
Neither value brings the slice near the requirement's estimate of 24,000
cells.

Not run
-------

Only synthesis was run at U = 1 and U = 3.
The bench, timing and the ``size`` check of ``signoff`` were not run on
those netlists, and the rate at U = 1 follows from the retire rule of the
specification, not from a simulation.
