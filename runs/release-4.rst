Release 1.2: the top's recovery, both revisions again
=====================================================

Release 1.2 ships the base revision and stepping B0 at both levels from the
layouts that the flow of commit ``c2cc15d`` builds. Its changes are those of
run record ``top-recovery-1``: hold floors at the partition's outputs, no
noise buffering over the partitions, delay cells for hold, a planned
``scan_en`` tree, the up-tree queues beside their partitions, a tree of
strong buffers with the queues' registers planned early and its buffers kept
apart, and leakage recovery after routing. All runs below were made in one
clone, in a folder of its own, that started with an empty ``build/``.

The record runs
---------------

``make signoff SIGNOFF_ARGS=--record`` in a clone of commit ``97e8956``
rebuilt every level from the RTL. The partition, laid out again under its
hold floors from the same netlist, passed (run ``signoff-12``). The top's
sign-off failed its placement check: ``check_placement: region placement
(665): hold10025, hold10069 and 663 more``. The repairs after the tree had
put hold buffers on the paths into the queues inside the queues' regions,
which did not hold them, and the partial sign-off runs of ``top-recovery-1``
had not run that check. The make was stopped there. Commit ``c2cc15d``
removes the queues' regions at the start of the tree stage, once they have
steered the placement; the clone was brought to it and ``make signoff
SIGNOFF_ARGS=--record`` was run again in it. The partition was up to date and
was signed off again; the top was laid out again from the tree stage, and
everything after it ran as the target runs it. This second pass passed end
to end:

.. list-table::
   :header-rows: 1

   * - configuration
     - run
     - last line
   * - ``core_slice``
     - ``signoff-12``
     - ``SIGNOFF PASS core_slice: 28 passed; not applicable: frozen,
       antenna, rebuilt, levels, faults, record``
   * - ``spike_hub``
     - ``top-signoff-7``
     - ``SIGNOFF PASS spike_hub: 29 passed; not applicable: frozen, antenna,
       rebuilt, faults, record``
   * - ``core_slice-b0``
     - ``b0-signoff-4``
     - ``SIGNOFF PASS core_slice-b0: 29 passed; not applicable: antenna,
       rebuilt, levels, faults, record``
   * - ``spike_hub-b0``
     - ``b0-top-signoff-4``
     - ``SIGNOFF PASS spike_hub-b0: 30 passed; not applicable: antenna,
       rebuilt, faults, record``

Every own check of both revisions passed in the same make. The clock tree
without the regions came out with 24.7 ps of skew at the tree stage, against
43 ps to 84 ps with them (``top-recovery-1``).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (``release-3``)
     - release 1.2
   * - ``core_slice`` setup at SS, hold at FF
     - +212.8 ps, +11.4 ps
     - +212.9 ps, +11.9 ps
   * - ``spike_hub`` setup at SS, hold at FF
     - +63.9 ps, +13.4 ps
     - +44.6 ps, +13.7 ps
   * - ``core_slice-b0`` setup, hold
     - +75.1 ps, +11.5 ps
     - +79.1 ps, +12.0 ps
   * - ``spike_hub-b0`` setup, hold
     - +63.9 ps, +13.4 ps
     - +44.6 ps, +13.7 ps
   * - B0 ECO
     - 100 cells added, 50 removed, none moved
     - 97 cells added, 50 removed, none moved
   * - the top's cell area, wire length
     - 5,510.6 um2, 440,449 um
     - 4,847.9 um2, 562,720 um
   * - power, workload at TT
     - 198.85 mW
     - 199.55 mW
   * - static drop, top's cells
     - 1.80% ``VDD``, 1.55% ``VSS``
     - 1.11% ``VDD``, 1.26% ``VSS``
   * - static drop, partition
     - 0.48% ``VDD``, 0.67% ``VSS``
     - 0.52% ``VDD``, 0.68% ``VSS``
   * - flat timing, func, setup at SS, hold at FF
     - +46.6 ps, +11.9 ps
     - +39.4 ps, +12.5 ps
   * - ``scan_en`` in flat timing (``transition``), setup at SS, hold at SS
       and FF
     - +7,393.0 ps, +184.5 ps, +67.4 ps
     - +8,566.3 ps, +221.1 ps, +128.4 ps
   * - clock skew of ``spike_clk`` (flat, spread over flops at SS, FF)
     - 69.7 ps, 51.0 ps
     - 78.0 ps, 52.8 ps

The top's cells by origin (``make cell-accounting`` on the final database of
this clone; counts, then um2):

.. code-block:: text

   placed logic cells                        15717   3638.4    25458   4617.5    26241   4733.3    27744   4847.9    27744   4847.9
     less tie cells                          15560   3631.6    25306   4610.8    26089   4726.6    27592   4841.3    27592   4841.3
   SLVT share of placed logic cells                    0.2%              2.8%              6.4%              7.9%              1.6%
   setup and design repair                       0      0.0     7444    671.8     6933    505.7     7023    512.0     7023    512.0
   hold buffers                                  0      0.0        0      0.0      653     45.8     2094    158.2     2094    158.2

The columns are floorplan, placement, tree, global route and routed
database. Hold buffers by class at the routed database: 397 mesh input port
to register, 742 partition pin to register D (the queues), 407 register to
register SI, 42 partition pin to register SI, 168 partition pin to top
output port, 123 top input port to partition pin, 161 logic to register D, 54
other. Power of the top's own cells on the workload at TT: 7.350 mW, with a
leakage of 26 uW (SLVT 12.3, LVT 9.5, RVT 3.9 uW), against 7.321 mW and 85 uW
in release 1.1.

The release runs
----------------

``make signoff SIGNOFF_ARGS=--release`` in the same clone, on the recorded
layouts, passed end to end in 4,158 s (69.3 minutes), with every own check of
both revisions:

.. list-table::
   :header-rows: 1

   * - configuration
     - last line
   * - ``core_slice``
     - ``SIGNOFF PASS core_slice: 29 passed; not applicable: frozen,
       antenna, rebuilt, levels, faults``
   * - ``spike_hub``
     - ``SIGNOFF PASS spike_hub: 30 passed; not applicable: frozen, antenna,
       rebuilt, faults``
   * - ``core_slice-b0``
     - ``SIGNOFF PASS core_slice-b0: 30 passed; not applicable: antenna,
       rebuilt, levels, faults``
   * - ``spike_hub-b0``
     - ``SIGNOFF PASS spike_hub-b0: 31 passed; not applicable: antenna,
       rebuilt, faults``

The target writes the partition's views anew, so it laid the top out again
from its floorplan; the top's figures (setup +44.6 ps, hold +13.7 ps, cell
area 4,847.9 um2, wire length 562,720 um) equal the record's. The second
record pass took 4,248 s (70.8 minutes) with the partition already built.
``make handoff`` in the same clone then passed at every level in 75 s
(``handoff base core_slice``, ``base spike_hub``, ``b0 core_slice`` and
``b0 spike_hub``: PASS).

CI (``.ci/run`` in a fresh clone of commit ``97e8956`` with an empty
``HOME``) passed its 14 steps in 914 s while the record run's first pass ran
beside it.

What was not checked
--------------------

The partial sign-off runs of ``top-recovery-1`` left out the placement
check, which is how the regions' fault reached the record run. The top's
growth in wire length (28%) was not split by net class.
