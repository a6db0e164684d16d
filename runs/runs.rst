Runs
====

One row for each run that decided something.
For placement runs, timing is at the slow corner (SS, 0.63 V, 100 C) with
placement parasitics and ideal clocks, against the committed SDC of
``func`` mode, from the report that ``make slice-place`` and ``make
top-place`` write (``build/LEVEL/placed.rpt``).
For routed runs it is the worst over every mode and corner that ``signoff``
gives, with extracted parasitics; DRC counts the detailed router's markers.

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
   * - route-1
     - ``tve_slice``
     - ``ca1d04c``, flow ``1d12439``
     - GDS, no ECO
     - -15.4 (func), -288 (shift, since fixed in the SDC)
     - not recorded
     - +10.2
     - 0
     - 4
     - 36,182
     - 58.0% utilization
   * - route-2
     - ``tve_slice``
     - ``ca1d04c``, flow ``000d1c0``
     - GDS, ECO
     - +12.0
     - 0
     - +10.1
     - 0
     - 0
     - 36,156
     - 58.0% utilization
   * - route-1
     - ``tve_top``
     - ``ca1d04c``, flow ``1d12439``, ECO of ``000d1c0``
     - GDS, ECO
     - -1.0 (func SS, one endpoint)
     - -1.0
     - -31.7 (func FF), -40.1 (shift FF)
     - 0
     - 1
     - 29,226 placed, 26,759 synthesized
     - 425.5 x 227.7 um, 69.2% utilization
   * - route-2
     - ``tve_top``
     - ``ca1d04c``, flow ``000d1c0``
     - stopped in global route
     - -19.2 after the tree
     - not recorded
     - -77.9 at global route, not converging
     - not reached
     - not reached
     - not recorded
     - 69% utilization placed

   * - route-3
     - ``tve_slice``
     - ``ca1d04c``, flow ``cedae22``
     - GDS, ECO
     - +20.2
     - 0
     - +3.0
     - 0
     - 0
     - 36,181 synthesized
     - 85.1 x 170.2 um, 58.0% utilization
   * - route-4
     - ``tve_slice``
     - ``ca1d04c``, flow ``be007f2`` (M5 straps every 2.7 um)
     - GDS, ECO
     - +15.5
     - 0
     - +2.1
     - 0
     - 0
     - 36,181 synthesized
     - 85.1 x 170.2 um
   * - route-3
     - ``tve_top``
     - ``ca1d04c``, flow ``9a22e32``
     - GDS, ECO
     - +28.3
     - 0
     - -2.9 (func FF), -32.4 (shift output hold FF)
     - 0
     - 0
     - 30,212 placed, 26,759 synthesized
     - 425.5 x 227.7 um, 69.3% utilization
   * - clean rebuild
     - ``tve_slice``
     - ``ca1d04c``, flow ``9f8b9fe``
     - GDS, ECO
     - +19.8
     - 0
     - +10.7
     - 0
     - 0
     - 36,181 synthesized
     - 85.1 x 170.2 um, 58.0% utilization
   * - clean rebuild, fourth pass
     - ``tve_top``
     - ``ca1d04c``, flow ``bda521d``
     - GDS, ECOs
     - +11.0
     - 0
     - +7.7
     - 0
     - 0
     - 27,234 synthesized
     - 425.5 x 227.7 um
   * - final clean rebuild
     - ``tve_slice``
     - ``ca1d04c``, flow ``bda521d``, ``make signoff`` at ``ee74caf``
     - GDS, ECO
     - +19.8
     - 0
     - +10.7
     - 0
     - 0
     - 36,181 synthesized
     - 85.1 x 170.2 um, 58.0% utilization
   * - final clean rebuild
     - ``tve_top``
     - ``ca1d04c``, flow ``bda521d``, ``make signoff`` at ``ee74caf``
     - GDS, ECOs
     - +11.0
     - 0
     - +7.7
     - 0
     - 0
     - 27,234 synthesized
     - 425.5 x 227.7 um, 69.5% utilization
   * - release 1.1 placement
     - ``tve_slice``
     - ``9548131``, ``make top-synth SLICE_VIEWS=placed`` at ``7f614de``
     - detailed placement, 4 threads
     - +23.2
     - 0
     - +17.4
     - not routed
     - not routed
     - 39,485 synthesized
     - 86.8 x 173.7 um, 56% at synthesis
   * - release 1.1 placement
     - ``tve_top``
     - ``9548131``, ``make top-place SLICE_VIEWS=placed`` at ``710869f``
     - detailed placement, 4 threads, slice views from placement
     - +28.8
     - 0
     - +30.4
     - not routed
     - not routed
     - 29,449 synthesized
     - 432.4 x 231.1 um, 69% at synthesis
   * - release 1.1 first layout pass
     - ``tve_slice``
     - ``e53cc0f``, ``make signoff`` at ``f5579b7``, then ``make
       signoff-slice`` at ``35660e1`` (both 8 threads, same result)
     - detailed route, ECO; stopped in the hold ECO (DRT-1231)
     - +23.9 after the threshold swaps (global route parasitics of the
       ECO)
     - 0
     - -3.4
     - 0
     - 0 after detailed routing
     - 39,485 synthesized
     - 86.8 x 173.7 um
   * - release 1.1 second layout pass
     - ``tve_slice``
     - ``e53cc0f``, flow ``3b923f9``, restarted at the ECO stages (8 threads)
     - routed, hold ECO retried after DRT-1231, ``signoff``
     - +24.5
     - 0
     - +10.3
     - 0
     - 0
     - 39,840 synthesized (``signoff``), 40,067 placed
     - 87.3 x 174.5 um, 58.3% utilization
   * - release 1.1 second layout pass, first top
     - ``tve_top``
     - ``e53cc0f``, flow ``3b923f9`` with ``eco_skew.tcl``, routed slice views
       (8 threads)
     - routed, ``signoff``; flat timing failed (func SS setup -18.5 ps,
       shift FF hold -4.0 ps)
     - +13.5
     - 0
     - +4.2
     - 0
     - 0
     - 29,449 synthesized
     - 100,720 um2
   * - release 1.1 second layout pass, second top
     - ``tve_top``
     - ``e53cc0f``, flow ``d31bba2``, restarted at the clock tree (8 threads)
     - routed, ``signoff`` (clock pin slew failed at TT); flat timing passed
     - +10.0
     - 0
     - +9.6
     - 0
     - 0
     - 29,449 synthesized
     - 100,720 um2
   * - release 1.1 clean rebuild
     - ``tve_slice``
     - ``e53cc0f``, ``make signoff`` at ``bf8bfda`` from an empty build folder (8 threads)
     - routed, ``signoff``: open only on the listed outline goal
     - +24.5
     - 0
     - +10.3
     - 0
     - 0
     - 40,067 placed
     - 15,230 um2
   * - release 1.1 clean rebuild
     - ``tve_top``
     - ``e53cc0f``, ``make signoff`` at ``bf8bfda`` from an empty build folder (8 threads)
     - routed, ``signoff``: record failed (1.0's figures), then open only on the listed goal and levels after ``--record``; flat timing passed
     - +18.6
     - 0
     - +10.0
     - 0
     - 0
     - 33,349 placed
     - 100,718 um2
   * - release 1.1 release build
     - ``tve_slice``
     - ``e53cc0f``, ``make signoff`` at ``9e82a43`` from an empty build folder (8 threads)
     - routed, ``signoff``: open only on the listed outline goal; every figure as in the clean rebuild
     - +24.5
     - 0
     - +10.3
     - 0
     - 0
     - 40,067 placed
     - 15,230 um2
   * - release 1.1 release build
     - ``tve_top``
     - ``e53cc0f``, ``make signoff`` at ``9e82a43`` from an empty build folder (8 threads)
     - routed, ``signoff``: open only on the listed goal and ``levels``, ``record`` passed; flat timing passed; every figure as in the clean rebuild
     - +18.6
     - 0
     - +10.0
     - 0
     - 0
     - 33,349 placed
     - 100,718 um2
   * - release 1.1 sign-off build
     - ``tve_slice``
     - ``e53cc0f``, ``make signoff`` at ``4f9b760`` (goals restated) from an empty build folder (8 threads)
     - routed, ``signoff``: ``SIGNOFF PASS``, also with ``--release``; every figure as in the release build
     - +24.5
     - 0
     - +10.3
     - 0
     - 0
     - 40,067 placed
     - 15,230 um2
   * - release 1.1 sign-off build
     - ``tve_top``
     - ``e53cc0f``, ``make signoff`` at ``4f9b760`` (goals restated) from an empty build folder (8 threads)
     - routed, ``signoff``: ``SIGNOFF PASS``, also with ``--release``; flat timing and the other own checks passed; every figure as in the release build
     - +18.6
     - 0
     - +10.0
     - 0
     - 0
     - 33,349 placed
     - 100,718 um2
   * - release 1.2 base
     - ``tve_slice``
     - ``e53cc0f``; spares added to release 1.1's sign-off build (development build, ``f6321b9``)
     - routed, ``signoff`` with the base configuration: ``SIGNOFF PASS``
     - +23.5
     - 0
     - +10.4
     - 0
     - 0
     - 40,520 placed
     - 15,230 um2
   * - release 1.2 base, first
     - ``tve_top``
     - ``e53cc0f``; spares added with the chains balanced
     - routed, ``signoff``: ``clocks`` failed, 61.1 ps of clock slew at TT on one spare flop (limit 60); run stopped
     - +18.6
     - 0
     - +9.3
     - 0
     - 0
     - 33,713 placed
     - 100,718 um2
   * - release 1.2 base
     - ``tve_top``
     - ``e53cc0f``; spares on their cheapest chain links (``f6321b9``)
     - routed, ``signoff`` with the base configuration: ``SIGNOFF PASS``
     - +18.6
     - 0
     - +9.3
     - 0
     - 0
     - 33,713 placed
     - 100,718 um2
   * - release 1.2 ECO
     - ``tve_slice``
     - ``e53cc0f`` with ``eco/rtl.patch``, metal-only on the base's spares (``f6321b9``)
     - routed, ``signoff`` with the ECO configuration: ``SIGNOFF PASS``; ``[frozen]`` base layers, pins and outline unchanged, 0 cells added, 86 nets routed again
     - +22.2
     - 0
     - +10.2
     - 0
     - 0
     - 40,520 placed
     - 15,230 um2
   * - release 1.2 ECO
     - ``tve_top``
     - the base top with the patched slice's views (``f6321b9``)
     - routed, ``signoff`` with the ECO configuration: ``SIGNOFF OPEN``, open only ``[frozen]`` and its two goals (``tool:`` rows); the database equals the base's
     - +18.6
     - 0
     - +9.3
     - 0
     - 0
     - 33,713 placed
     - 100,718 um2
   * - release 1.2 release build
     - ``tve_slice``
     - ``e53cc0f`` with ``eco/rtl.patch``; ``make signoff`` at ``af50a17`` from an empty build folder (8 threads), which built release 1.1, the 1.2 base and the ECO
     - routed, ``signoff`` with the ECO configuration: ``SIGNOFF PASS``, also with ``--release``; ``[frozen]`` base layers, pins and outline unchanged, 0 cells added, 86 nets routed again; the own checks passed
     - +22.2
     - 0
     - +10.2
     - 0
     - 0
     - 40,520 placed
     - 15,230 um2
   * - release 1.2 release build
     - ``tve_top``
     - as above; the base top with the patched slice's views
     - routed, ``signoff`` with the ECO configuration: ``SIGNOFF PASS``, also with ``--release``; ``[frozen]`` against the base written as DEF: base layers, pins, outline and netlist unchanged, 0 cells added, 0 nets routed again
     - +18.6
     - 0
     - +9.3
     - 0
     - 0
     - 33,713 placed
     - 100,718 um2
   * - release 1.3 top cells
     - ``tve_top``
     - ``d5977a6``, ``make top-place SLICE_VIEWS=placed`` (4 threads)
     - detailed placement, slice views from placement
     - +59.1
     - 0
     - +22.4
     - not routed
     - not routed
     - 27,658 synthesized
     - 432.4 x 231.1 um, 69% at synthesis
   * - release 1.3 development build
     - ``tve_slice``
     - ``60cdad8`` (RTL freeze 1.3); ``make signoff`` at ``95e38d4`` in the development build (8 threads), spares made in placement
     - routed, ``signoff``: ``SIGNOFF FAIL`` on ``record`` alone (release 1.2's figures); ``--record`` then ``SIGNOFF PASS``; the own checks passed
     - +14.5
     - 0
     - +10.3
     - 0
     - 0
     - 39,558 synthesized
     - 15,230 um2
   * - release 1.3 development build
     - ``tve_top``
     - as above
     - routed, ``signoff``: ``SIGNOFF FAIL`` on ``record``, ``structure`` and ``crossings`` (configuration, fixed since) and ``clocks`` (clock pin slew 73.4 ps at seven ``ring_clk`` pins, open)
     - +14.4
     - 0
     - +9.7
     - 0
     - 0
     - 27,682 synthesized
     - 100,718 um2
   * - release 1.3 top, ring tree fix
     - ``tve_top``
     - ``05fd7db``, ``make top-route`` in the development build (8 threads), from placement; hold ECO route retried once (DRT-1231)
     - routed, ``signoff --only clocks,timing``: clocks pass (clock pin slew met); ``electrical`` fails on ``pt_valid[3]``'s 228 um port net (331.6 ps at SS)
     - +13.8
     - 0
     - +10.1
     - not read
     - not read
     - 27,682 synthesized
     - 100,718 um2
   * - release 1.3 top, repeaters ahead of hold repair
     - ``tve_top``
     - ``127e86a``, ``make top-route`` (finish only, 8 threads); four repeaters; hold ECO route retried once
     - routed, ``signoff --only clocks,timing``: ``electrical`` passes, ``slack`` fails (a 126 ps delay cell on ``pt_valid[3]``)
     - -2.6
     - -4.7
     - +10.1
     - not read
     - not read
     - 27,682 synthesized
     - 100,718 um2
   * - release 1.3 top, repeaters after hold repair
     - ``tve_top``
     - ``0a87f10``, ``make top-route`` (finish only, 8 threads); four repeaters; hold ECO route retried once
     - routed, ``make signoff-top``: ``SIGNOFF PASS tve_top`` (30 passed); the own checks pass
     - +12.7
     - 0
     - +10.1
     - 0
     - 0
     - 27,682 synthesized
     - 100,718 um2
   * - release 1.3 release build
     - ``tve_slice``
     - ``fc96016``, ``make signoff NUM_CORES=8`` in a fresh clone with an empty build folder; hold ECO route in one attempt
     - routed, ``signoff``: ``SIGNOFF PASS``; ``--release`` at ``4ba0916``: ``SIGNOFF PASS`` (29 passed)
     - +15.5
     - 0
     - +10.4
     - 0
     - 0
     - 39,884 synthesized
     - 15,230 um2
   * - release 1.3 release build
     - ``tve_top``
     - as above; one slew repeater; hold ECO route retried once (DRT-1231)
     - routed, ``signoff``: ``SIGNOFF FAIL`` on ``record`` alone (excepted endpoints 56 against 54); ``--record --only exceptions``, then ``--release`` at ``4ba0916``: ``SIGNOFF PASS`` (30 passed); own flat timing fails (-8.6 ps, ``scan_in[0]`` into ``u_slice0``)
     - +13.8
     - 0
     - +3.6
     - 0
     - 0
     - 27,531 synthesized
     - 100,718 um2
   * - release 1.3 top, flat rounds on a copy of the release build
     - ``tve_top``
     - ``3ba635f``, ``make top-route`` (finish only, 8 threads) on a copy of the release build's folder; one flat swap (``input606``)
     - routed, own ``tools/flat_timing.sh``: ``FLAT TIMING PASS`` (func SS setup +11.3 ps); ``signoff`` without the slice's run: ``levels`` and ``record`` (power without the slices) fail, as expected
     - +13.8
     - 0
     - +3.6
     - 0
     - 0
     - 27,531 synthesized
     - 100,718 um2
   * - release 1.3 second release build
     - ``tve_slice``
     - ``3ba635f``, ``make signoff NUM_CORES=8`` in a fresh clone with an empty build folder; hold ECO route in one attempt
     - routed, ``signoff``: ``SIGNOFF PASS``; ``--release`` at ``1a361aa``: ``SIGNOFF PASS`` (29 passed)
     - +15.5
     - 0
     - +10.4
     - 0
     - 0
     - 39,884 synthesized
     - 15,230 um2
   * - release 1.3 second release build
     - ``tve_top``
     - as above; one slew repeater; hold ECO route retried once (DRT-1231); one flat swap in the late ECO
     - routed, ``signoff``: ``SIGNOFF PASS`` (29 passed); ``--release`` at ``1a361aa``: ``SIGNOFF PASS`` (30 passed); the own checks pass (flat timing +11.3 ps)
     - +13.8
     - 0
     - +3.6
     - 0
     - 0
     - 27,531 synthesized
     - 100,718 um2
   * - release 1.3 third release build
     - ``tve_slice``
     - ``0c9678b`` (the frame-end mend), ``make signoff NUM_CORES=8`` in a fresh clone with an empty build folder; hold ECO route retried once (DRT-1231)
     - routed, ``signoff``: ``SIGNOFF PASS`` (28 passed); ``--release`` at ``5be9221``: ``SIGNOFF PASS`` (29 passed)
     - +20.1
     - 0
     - +8.7
     - 0
     - 0
     - 39,770 synthesized
     - 15,230 um2
   * - release 1.3 third release build
     - ``tve_top``
     - as above; hold ECO route in one attempt; two slew repeaters; 9 flat swaps in the late ECO
     - routed, ``signoff``: ``SIGNOFF PASS`` (29 passed); ``--release`` at ``5be9221``: ``SIGNOFF PASS`` (30 passed); own checks pass but the spares check, whose trace stopped at a delay cell on ``scan_en``; ``make signoff`` at ``5be9221`` on the same build, no stage redone: exit 0; flat timing +11.3 ps
     - +19.6
     - 0
     - +8.6
     - 0
     - 0
     - 27,531 synthesized
     - 100,718 um2

Place-3 is a clean rebuild (``make clean-slice clean-top``, then
``make top-place``) on 8 threads.

Records of each decisive run are in ``runs/trial_netlist.rst`` (placement),
``runs/first_pass.rst``, ``runs/closure.rst`` and ``runs/clean_rebuild.rst``
(routing and sign-off; the last holds release 1.0's clean rebuild, four
passes of the top, and its final clean rebuild, whose figures the README
gives for release 1.0),
``runs/bench_checks.rst`` (bench assertions, mutants, the ``tve_rec_out``
proof), ``runs/release11_rtl.rst`` (the RTL of release 1.1, its checks, its
layout passes, its clean rebuild and its sign-off build, whose figures the
README gives for release 1.1), ``runs/sparse_rate.rst`` (the sparse-node
rate and the three attempts on the surface target) and
``runs/vertex_units.rst`` (synthesis at ``VERTEX_UNITS`` 1, 2 and 3),
``runs/release12.rst`` (release 1.2's amendment, copy, base, patch and ECO
sign-off in the development build, and its release build, whose figures the
README gives for release 1.2), ``runs/top_cells.rst`` (the top's cell
count for release 1.3) and ``runs/spares13.rst`` (release 1.3's spare
cells in the placement flow, both levels placed with and without them).

RTL freeze
----------

Release 1.1's RTL is frozen at ``e53cc0f`` (``runs/release11_rtl.rst``).
The two placements above ran on ``9548131``, whose RTL differs from it only
in how the live plane-edge map's bits are written.
What follows is the freeze of release 1.0.

The RTL is frozen at ``ca1d04c``, on which every run of the first pass was
made.
Those runs called for no change to the RTL: their misses lie in the clock
tree, the grid, the scan stitch order and the shift-mode constraints.
Coverage then stood at 99.7% of lines and 99.7% of branches at the top and
99.6% and 99.6% in the slice (``signoff --only coverage``), and CI runs the
coverage check on every landing from ``000d1c0`` on.
A later change to ``rtl/`` needs a reason from a report, a review or a
failing test.
One weakness stays in the frozen RTL: the slice's ``pt_ready`` depends on
``rst_n`` through logic (``tve_lane_in``), so the top's reset pipeline
reaches the ingress through the slice in one cycle.
It fits the slice's port budgets, and was not among the 20 worst setup
paths of any group in the flat SS report of the first pass; with the clock
balanced across the levels it is the worst flat path of top route-3 with
slice route-4 (-51.9 ps at SS, ``u_clock_reset.g_pipeline[3].main_stage[3]``
through ``u_slice3/rst_n`` and ``u_slice3/pt_ready`` to the lane 3 ingress
registers).

