Top cell count, release 1.3
===========================

The top's own logic stood at 29,779 standard cells when synthesized from
the sources at ``b1e3b4a``, over the locked ``cells`` value of 28,000
(``top_cells`` in ``signoff/pending``).
Release 1.1's netlist, which release 1.2's top keeps, has 29,449.
The work below brings the count to 27,658 with the flow's synthesis
settings unchanged and no function cut.

Count
-----

The count is every standard cell of ``build/tve_top/synth.v``, buffers,
inverters and ties included, without the four slices and the five SRAMs.
It is the figure ``synth_cells`` that ``signoff run signoff/tve_top.toml
--only size`` reports, and it was read after each ``make top-synth
SLICE_VIEWS=placed NUM_CORES=4``.
With the placed slice's views the count of ``b1e3b4a`` equals release
1.2's figure, which came from the routed slice's views (29,779).

The breakdown by kind and by instance is ``doc/area_top.rst.part``, which
``make area-top SLICE_VIEWS=placed`` writes.
Before any change the reorder held 11,303 of the 32,036 cells of the
synthesis that keeps every module, each merge table 4,339, the ingress
5,487 and the egress 1,450.
Most of the reorder's 1,739 flops and 2,442 bits of multiplexers are the
entry, head and next registers of its four slice queues, 128 bits wide
each.

Changes
-------

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - cells
     - removed
   * - ``8f7e22a``
     - reserved record bits and the segment's type and parity no longer
       stored in the reorder
     - 29,779 to 27,845
     - 374 flops, 1,171 logic cells, 361 buffers, 28 inverters
   * - ``d5977a6``
     - one type bit stored in the reorder
     - 27,845 to 27,658
     - 12 flops, 83 logic cells, 40 buffers, 52 inverters

A slice sends bits 61:51 of every record, and bits 49:48 of a segment
record, as 0.
The reorder copied them through its entry register, the bank and its two
head registers, and the egress through its output and skid registers.
The segment record's type is always 2 and its frame parity is that of the
node record sent just before it, so those three bits were kept twice.
The reorder now writes 0 to these bits of the bank, its registers for them
have no reader, and the egress sends the reserved bits as 0 and takes the
segment's type and parity from the node.
Every output beat is the same bit for bit.

A reorder entry holds either a node record (type 1) or a frame-end marker
(type 3), so bit 62 is 1 in every entry.
The reorder now stores only bit 63 of the type and tells a node from a
frame end by it, and the egress sends type 1 for every beat that is not a
frame end, as before.

Candidates not taken
--------------------

.. list-table::
   :header-rows: 1

   * - candidate
     - cells
     - why not
   * - multiples of the count in the merge tables' vertex units formed after
       the divider register instead of before it (``divide_triple``,
       ``divide_fivefold``, ``divide_sevenfold``)
     - +58, measured on ``8f7e22a`` (222 flops fewer, 280 more logic,
       buffers and inverters)
     - the adders in front of the comparators cost more than the flops;
       ``[[retimed]]`` in ``signoff/tve_top.common.toml`` also names three
       of those registers
   * - reorder fill count ``stored`` taken from the pointers with a wrap bit
     - +256, measured on ``8f7e22a``
     - costs more than the counter; ``tb/tve_meeting_count.sv`` also reads
       ``stored``
   * - one compare for each pair of head keys in the reorder
     - 0
     - synthesis already shares it: the 24 compares of the reorder map to
       18 adders, one for each of the 6 pairs of head keys and 12 for the
       bounds
   * - reorder's next-entry register, whose row the bank still holds
     - about 800 or more (400 flops and their multiplexers), estimated
       from the first change, which removed 1,934 cells with 374 flops
     - the next row would be read in the cycle of the pop, which puts the
       bank's read data in front of the key compares, and it comes a cycle
       late whenever the bank's even slice reads in the same cycle, so the
       pop spacing and the output rate change
   * - egress skid register
     - about 250 (about 100 flops and their multiplexers), estimated
     - without it the egress takes a beat only into an empty output
       register, so ``rec_valid`` falls for a cycle after every stall, or
       ``rec_ready`` reaches the reorder's pop through logic
   * - merge tables' positions, ``oldest`` and ``limit`` narrower than 10
       bits, or a smaller group map of the release walker
     - not measured
     - changes the pairing, limit and release rules, which must be changed
       in ``model/murphi/exchange.m`` and ``merge_pipeline.m`` first; the
       ceiling was met without them

Checks
------

On the sources of each change, with 4 threads:

.. list-table::
   :header-rows: 1

   * - check
     - ``8f7e22a``
     - ``d5977a6``
   * - ``signoff run signoff/tve_top.toml --only size``
     - pass, ``synth_cells`` 27,845
     - pass, ``synth_cells`` 27,658
   * - ``python3 -m pytest -q model/test_model.py``
     - 34 passed
     - 34 passed
   * - ``signoff run signoff/tve_top.toml --only design,bench,coverage,mutants -j 4``
     - pass, mutants caught 28 of 30 and 17 of 20 in control logic
     - pass, mutants caught 28 of 30 and 17 of 20 in control logic
   * - ``tools/bench_checks.sh``
     - pass
     - pass
   * - ``tools/latency.sh``
     - pass, ingress latency 1 to 4, round trip at most 8
     - pass, ingress latency 1 to 4, round trip at most 8
   * - ``tools/reset_x_check.sh``
     - pass
     - pass
   * - ``python3 tools/meeting_count.py``
     - pass
     - pass

The bench figures are those of release 1.2 (``bench_cycles`` 4,215,
1.097 points a cycle on ``+test=large``, 1.444 on ``+test=surface``).
Both mutant runs leave the same five survivors, all in the slice's files
(``tve_centroid``, ``tve_edge_final``, ``tve_plane_sequencer``,
``tve_lane_in``, ``tve_edge_table``), within the bars of 26 of 30 and 14
of 20.
No mutant was drawn in the lines these changes touch, nor with
``--seed 2`` at ``d5977a6``, whose draw passes as well (26 of 30, 18 of 20).
That draw leaves six survivors: five in the slice's files and
``u_merge1.u_table.ren`` stuck at 1, an extra read of the merge table that
no output uses, which the proof did not decide.
Three mutants of the changed lines, made by hand, fail all twelve bench
runs with an output beat mismatch: the node's frame parity dropped from
the reorder's entry, the segment's parity inverted in the egress, and the
node told from a frame end by bit 62.
``signoff run signoff/tve_top.toml --only gatesim -j 4`` at ``d5977a6``
passes all twelve runs on the synthesized netlist, from three random
starts and from all ones.
The merge tables and the plane sequencers are unchanged, so the Murphi
models were not run again.

Placement
---------

``make top-place SLICE_VIEWS=placed NUM_CORES=4`` at ``d5977a6`` gives the
same die as release 1.1's placement (432.4 x 231.1 um, which the slice row
sets), with every setup and hold path met at the slow corner.

.. list-table::
   :header-rows: 1

   * - placement
     - cells
     - setup WNS (ps)
     - hold WNS (ps)
   * - release 1.1, ``9548131``
     - 29,449
     - +28.8
     - +30.4
   * - ``d5977a6``
     - 27,658
     - +59.1
     - +22.4

The worst setup path now runs from a slice's ``rec_data`` into the entry
register of ``u_reorder.g_fifo[3]``.

Not checked
-----------

The top was not routed with these sources, so the sign-off checks on its
final netlist and layout (``equiv``, ``rtl``, ``structure``, ``crossings``
and the rest) have not run.
``gatesim`` ends in an error for the same reason: its half on the final
netlist finds no ``build/tve_top/final.odb``, so the check fails as a
whole although every run on the synthesized netlist passes.
The ``crossings`` entry for ``u_slice*.rec_data`` in
``signoff/tve_top.common.toml`` says that the reorder's registers capture
the constant bits 61:51; no register of the top reads those bits now, and
the entry's reason needs rewording when the configuration is next changed.
