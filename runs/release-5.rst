Run release-5: release 1.3 from a clean checkout
================================================

Release 1.3 ships the base revision, stepping B0 and stepping B1 at both
levels from the layouts that the flow of commit ``47fdfbf`` builds. The
figures of the six configurations were recorded before this run, on layouts
of the same flow built in the working tree: the base partition and the base
top by whole sign-off runs with ``--record`` (runs ``spares-2`` and
``top-spares-2``), the B0 and B1 partitions by whole runs with ``--record``
(SIGNOFF PASS, 29 checks each), and the B0 and B1 tops by runs of the checks
that give the main figures (``bench``, ``size``, ``placement``, ``routing``,
``power``, ``slack``, ``exceptions``, ``constrained``), their power after
the partitions' whole runs, since the top's power takes each partition's
from its run.

The first attempt, ``make signoff RUN=release-5 SIGNOFF_ARGS="--record
--release -j 8"`` at commit ``776c500``, stopped after 191 s at the first
sign-off run::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The records were then written as above, and the run was made again.

What was run
------------

In a fresh clone of commit ``47fdfbf`` with an empty ``build/`` (a link to
an empty folder), four threads for the layout tools and eight for sign-off:

.. code-block:: text

   make signoff RUN=release-5 SIGNOFF_ARGS="--release -j 8"
   make handoff RUN=release-5

The make passed end to end in one pass, in 141.6 minutes (8,495 s, from the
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

The record check passed in every run, so every figure lies within 2% of
the record (a slack within 2% of the period). The own checks of all three
revisions passed (``signoff-own-checks``, ``signoff-own-checks-b0`` and
``signoff-own-checks-b1``, the last with B1's equivalence proof and the
check that B1's top is B0's), and so did ``make spare-inventory``:

.. code-block:: text

   core_slice base: complete, 12 groups, 240 cells, 0 used
   spike_hub base: complete, 15 groups, 300 cells, 0 used
   core_slice b0: complete, 12 groups, 240 cells, 0 used
   spike_hub b0: complete, 15 groups, 300 cells, 0 used
   core_slice b1: complete, 12 groups, 240 cells, 18 used
   spike_hub b1: complete, 15 groups, 300 cells, 0 used
   spare inventory: 0 failures, written to build/spares/inventory.rst
   signoff: every step passed

``make handoff RUN=release-5`` then wrote the views of all three revisions.
Every line of every manifest names run ``release-5`` with the make target or
sign-off run that made the file, from the provenance record beside it::

    hand-off of core_slice, revision b1
    written by run release-5 (handoff-b1-core_slice, commit 47fdfbf, 2026-12-23 01:19 UTC)
    layout: run release-5 (build/b1/final/core_slice.def, commit 47fdfbf, 2026-12-23 00:31 UTC), from build/b1/final/core_slice.def
    sign-off: run release-5 (signoff core_slice-b1, commit 47fdfbf, 2026-12-23 00:38 UTC), build/signoff/core_slice-b1, verdict PASS, ir pass; ...

Each of the six levels' hand-off ended with ``PASS`` (``handoff base
core_slice: PASS`` and so on), with every setup and hold of its views met at
SS and FF in both modes.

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
     - +85.8 ps
   * - hold at FF, partition
     - +14.3 ps
     - +14.3 ps
     - +14.3 ps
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
   * - cell area, partition and top
     - 1,434.7 um2, 4,912.2 um2
     - 1,440.0 um2, 4,912.2 um2
     - 1,440.0 um2, 4,912.2 um2
   * - wire length, partition and top
     - 70,908 um, 570,530 um
     - 71,723 um, 570,530 um
     - 71,919 um, 570,530 um
   * - ECO cells (goal)
     - 
     - 100 (at most 300)
     - 0 added, moved or resized (at most 0)

The figures are those of the record runs, which this run matched.

The masks that B1 changes, from ``build/b1/eco/masks.txt`` of this run
(``eco/b1/masks.py``, B1's GDS and DEF against B0's)::

    placed cells: 27106 in B0, 27106 in B1, the same
    cell drawings: 138 compared, 0 differ
    layers that differ: M1 drawing, M2 drawing, V1 drawing, V2 drawing, M3 drawing, V3 drawing, M4 drawing, V4 drawing, M5 drawing
    nets: 7655 in B0, 7673 in B1, 18 added, 0 removed, 19 rerouted
    PASS: only the top cell's own wiring differs

What was not run
----------------

The B0 and B1 tops were recorded by runs of the checks that give the main
figures, not by whole runs with ``--record``; their whole runs are the
``--release`` runs here. CI was not run at ``47fdfbf`` itself. It passed at ``b4cb3c8`` (17
steps, 1,016 s, beside a layout run) and at ``0ec6134``, the commit that
records this run (17 steps, 1,067 s on a quiet machine).
