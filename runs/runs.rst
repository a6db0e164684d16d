Runs
====

One row for each run that decided something.
Timing is at the slow corner (SS, 0.63 V, 100 C) with placement parasitics
and ideal clocks, against the committed SDC of ``func`` mode, from the
report that ``make slice-place`` and ``make top-place`` write
(``build/LEVEL/placed.rpt``).
Overflow and DRC counts need global and detailed routing, which no run has
reached yet.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - RTL
     - stage
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells
     - area
   * - place-1
     - ``tve_slice``
     - working copy of 17:08, before ``a0215df``
     - global placement
     - -376.7
     - -17,363
     - 22.0
     - not routed
     - not routed
     - 34,010
     - not recorded
   * - place-2
     - ``tve_slice``
     - ``a0215df`` (RTL unchanged to ``7eac2dd``)
     - detailed placement
     - +32.8
     - 0
     - 22.0
     - not routed
     - not routed
     - 36,098
     - 85.1 x 170.2 um, 52.1% utilization
   * - place-2
     - ``tve_top``
     - ``a0215df``
     - detailed placement
     - -31.4
     - -303
     - 21.9
     - not routed
     - not routed
     - 26,768 with 4 slices and 5 memories
     - 425.5 x 227.7 um, 68% utilization

   * - place-3
     - ``tve_slice``
     - ``ca1d04c``
     - detailed placement
     - +63.8
     - 0
     - 22.7
     - not routed
     - not routed
     - 36,189
     - 52% utilization
   * - place-3
     - ``tve_top``
     - ``ca1d04c``
     - detailed placement
     - +0.1
     - 0
     - 21.8
     - not routed
     - not routed
     - 26,768 with 4 slices and 5 memories
     - 68% utilization

Place-3 is a clean rebuild (``make clean-slice clean-top``, then
``make top-place``) on 8 threads.

Records of each decisive run are in ``runs/trial_netlist.rst``.
