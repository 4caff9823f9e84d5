Run release-6: release 1.4 from a clean checkout
================================================

Release 1.4 ships the base revision, stepping B0 and stepping B1 at both
levels from the layouts that the flow of commit ``5bf7c13`` builds. It
differs from release 1.3 in B1 alone: the own-cluster flag's spare flop is
stitched into partition chain 2 by B1's metal change, and the scan checks
exempt only untaken spare flops (run ``eco-b1-2``). The figures of the six
configurations were recorded before this run on layouts of the same flow:
the base and B0 records are those of release 1.3, whose layouts this flow
builds unchanged, and the B1 partition and top were recorded by whole runs
with ``--record`` (run ``eco-b1-2``).

What was run
------------

In a fresh clone of commit ``5bf7c13`` with an empty ``build/`` (a link to
an empty folder), four threads for the layout tools and eight for sign-off:

.. code-block:: text

   make signoff RUN=release-6 SIGNOFF_ARGS="--release -j 8"
   make handoff RUN=release-6

The make passed end to end in one pass, in 150.0 minutes (8,998 s, from the
empty ``build/`` to the spare inventory):

.. list-table::
   :header-rows: 1

   * - configuration
     - last line of its ``--release`` run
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
   * - ``core_slice-b1``
     - ``SIGNOFF PASS core_slice-b1: 30 passed; not applicable: antenna,
       rebuilt, levels, faults``
   * - ``spike_hub-b1``
     - ``SIGNOFF PASS spike_hub-b1: 31 passed; not applicable: antenna,
       rebuilt, faults``

The record check passed in every run, so every figure lies within the
record's tolerance. The own checks of all three revisions passed
(``signoff-own-checks``, ``signoff-own-checks-b0`` and
``signoff-own-checks-b1``, the last with B1's equivalence proof, equal in
42 s, and the check that B1's top is B0's), and so did ``make
spare-inventory``. The chain traces of the scan shift tests read:

.. code-block:: text

   base and B0, partition: scan chains: 4 chains, 2359 scan flops, lengths 589 to 590, 12 untaken spare flops off the chains
   base and B0, top:       scan chains: 37 chains, 26240 scan flops, lengths 110 to 726, 111 untaken spare flops off the chains
   B1, partition:          scan chains: 4 chains, 2360 scan flops, lengths 589 to 591, 11 untaken spare flops off the chains
   B1, top:                scan chains: 37 chains, 26248 scan flops, lengths 110 to 727, 103 untaken spare flops off the chains

.. code-block:: text

   core_slice base: complete, 12 groups, 240 cells, 0 used
   spike_hub base: complete, 15 groups, 300 cells, 0 used
   core_slice b0: complete, 12 groups, 240 cells, 0 used
   spike_hub b0: complete, 15 groups, 300 cells, 0 used
   core_slice b1: complete, 12 groups, 240 cells, 18 used
   spike_hub b1: complete, 15 groups, 300 cells, 0 used
   spare inventory: 0 failures, written to build/spares/inventory.rst
   signoff: every step passed

``make handoff RUN=release-6`` then wrote the views of all three revisions.
Every file line of every manifest names run ``release-6`` with the make
target or sign-off run that made the file, from the provenance record beside
it::

    hand-off of core_slice, revision b1
    written by run release-6 (handoff-b1-core_slice, commit 5bf7c13, 2026-12-23 15:10 UTC)
    layout: run release-6 (build/b1/final/core_slice.def, commit 5bf7c13, 2026-12-23 14:22 UTC), from build/b1/final/core_slice.def
    sign-off: run release-6 (signoff core_slice-b1, commit 5bf7c13, 2026-12-23 14:30 UTC), build/signoff/core_slice-b1, verdict PASS, ...
    timing of the hand-off views:
      core_slice func fast: setup 324.9 ps not judged, hold 12.2 ps met

Each of the six levels' hand-off ended with ``PASS`` (``handoff b1
core_slice: PASS, build/handoff/b1/core_slice`` and so on).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - B0
     - B1
   * - setup at SS, partition
     - +184.9 ps
     - +85.2 ps
     - +81.4 ps
   * - hold at FF, partition
     - +14.3 ps
     - +14.3 ps
     - +11.7 ps
   * - setup at SS, top
     - +34.2 ps
     - +34.2 ps
     - +34.2 ps
   * - hold at FF, top
     - +14.6 ps
     - +14.6 ps
     - +14.6 ps
   * - static drop, partition (VDD, VSS)
     - 0.60%, 0.73%
     - 0.60%, 0.73%
     - 0.60%, 0.73%
   * - static drop, top (VDD, VSS)
     - 1.13%, 1.86%
     - 1.13%, 1.86%
     - 1.13%, 1.86%
   * - longest scan chain, partition and top
     - 590, 726 flops
     - 590, 726 flops
     - 591, 727 flops
   * - ECO cells (goal)
     -
     - 100 (at most 300)
     - 0 added, moved or resized (at most 0)

The figures are those of the record runs, which this run matched; the scan
chains are those traced in this run.
