Release 1.1: the derived output budgets, both revisions again
=============================================================

Release 1.1 ships the base revision and stepping B0 at both levels from the
layouts that the flow of commit ``7d694c9`` builds: the partition of run
``signoff-11``, the top of run ``top-route-12`` and the B0 partition of the
ECO below. It replaces the first candidate of run ``release-2`` (commit
``87384bb``), whose top kept the partition's input budgets but not its output
budgets (run ``top-timing-2``). Commit ``1ce3a6d`` derived the output budgets
from that top (Partition port budgets, section Output budgets from the top),
and commit ``50b147c`` made the boundary check time each output's top side.
All runs below were made in one clone, in a folder of its own, that started
with an empty ``build/``.

The record runs
---------------

``make signoff SIGNOFF_ARGS=--record`` in a clone of ``1ce3a6d`` rebuilt every
level from the RTL. The base levels passed, with the own checks:

.. list-table::
   :header-rows: 1

   * - configuration
     - run
     - last line
   * - ``core_slice``
     - ``signoff-11``
     - ``SIGNOFF PASS core_slice: 28 passed; not applicable: frozen,
       antenna, rebuilt, levels, faults, record``
   * - ``spike_hub``
     - ``top-signoff-6``
     - ``SIGNOFF PASS spike_hub: 29 passed; not applicable: frozen, antenna,
       rebuilt, faults, record``

The B0 steps then stopped: the ECO's own check found that the [frozen]
except list named cells of the earlier base partition (the new base has
other gate names), so the B0 layout was not made and both B0 sign-off runs
failed on missing files. The make was stopped in the B0 own checks.
``make b0-frozen-except`` wrote the list of the 50 cells that the ECO removes
from the new base (commit ``7d694c9``), the clone was brought to that commit,
and the B0 steps of the target were run in it as the target runs them
(``final-spike_hub-b0``, both B0 sign-offs with ``--record``,
``signoff-own-checks-b0``). They passed in 2,268 s:

.. list-table::
   :header-rows: 1

   * - configuration
     - run
     - last line
   * - ``core_slice-b0``
     - ``b0-signoff-3``
     - ``SIGNOFF PASS core_slice-b0: 29 passed; not applicable: antenna,
       rebuilt, levels, faults, record``
   * - ``spike_hub-b0``
     - ``b0-top-signoff-3``
     - ``SIGNOFF PASS spike_hub-b0: 30 passed; not applicable: antenna,
       rebuilt, faults, record``

Figures of the recorded runs, from their reports (``runs/signoff.csv`` holds
them all)::

    core_slice     setup_slack_ns=0.212826 hold_slack_ns=0.01141 ir_drop_pct=0.673
                   power_mw=23.941 cell_area_um2=1376.8 synth_cells=5415
    spike_hub      setup_slack_ns=0.063853 hold_slack_ns=0.013412 ir_drop_pct=1.804
                   power_mw=198.85 cell_area_um2=5510.6 synth_cells=15574
                   all_levels_cells=58855 mutants_percent=90.0
    core_slice-b0  setup_slack_ns=0.075098 hold_slack_ns=0.011483 ir_drop_pct=0.673
                   eco_cells=100 synth_cells=5439
    spike_hub-b0   setup_slack_ns=0.063853 hold_slack_ns=0.013412 ir_drop_pct=1.804
                   power_mw=198.96 all_levels_cells=59047

IR drop, worst cell: ``core_slice`` 0.48% on VDD and 0.67% on VSS;
``spike_hub`` 1.80% on VDD and 1.55% on VSS, both at the clock leaf buffer
``clkbuf_leaf_10_spike_clk`` (112.8, 169.8 um) in the central channel. The
top's worst setup in sign-off is the register path from
``u_output_east/g_mesh.u_credit0/available`` to
``u_input_east/g_vc[1].u_buffer/head_info[0]`` (+63.9 ps); the mesh outputs
meet by +113.8 ps. The flow's final report and flat timing read +46.6 ps at
the same end. The surviving mutants are those of release 1.0.

The top's flow (run ``top-route-12``): the repair after the tree ended with
every end met (worst +33.7 ps; on ``top-route-11`` it stopped at -70.2 ps on
the queues' clock gates), global routing left 22 tracks of overflow, and the
flow inserted 2,879 hold buffers (1,227 after the tree, 1,605 after global
routing, 47 on the routed database), against 2,242 on ``top-route-11``.

Own checks of both revisions, from the same runs:

.. list-table::
   :header-rows: 1

   * - check
     - base
     - B0
   * - scan shift
     - ``core_slice`` 4 chains of 589 and 590 flops, ``spike_hub`` 37 chains
       of 110 to 726 flops, all passed
     - the same
   * - four-state reset
     - 0 outputs and 0 samples with X over 376 cycles in the partition and
       750 at the top
     - the same
   * - flat timing
     - setup +46.6 ps at SS (func), +576.5 ps (shift); hold +33.1 ps at SS,
       +11.9 ps at FF
     - the same
   * - clock skew of ``spike_clk``
     - 26,130 flops, insertion 490.6 / 514.4 / 560.6 ps and spread 70.1 ps
       at SS, 51.0 ps at FF; SRAMs 55.8 to 62.1 ps early at SS
     - spread 69.7 ps at SS, 51.0 ps at FF
   * - partition boundary
     - PASS in both modes at SS and FF: 744 inputs and 696 outputs timed,
       none over its budget or minimum, no driver weaker than the contract,
       no output load over 10 fF (largest 1.40 fF)
     - the same
   * - floorplan and scan targets
     - pass at both levels; 36 ``spike_clk`` chains of 724 to 726 flops
     - the B0 partition's check passes
   * - SLVT share
     - 52 of 7,069 logic cells (0.7%) in the partition, 4,936 of 35,070
       (14.1%) at the top
     - 54 of 7,119 (0.8%), 4,936 of 35,070 (14.1%)

The boundary check's worst output late use at SS: ``u_slice3/core_axon_index[5]``
644.1 ps against 680, ``u_slice7/up_valid`` 567.8 ps and
``u_slice7/cfg_rdata[1]`` 572.3 ps against 620, ``u_slice7/scan_out[1]``
315.8 ps against 352.8. The top now takes more of the tree and table
outputs' budget than the earlier top did (510.6 and 395.4 ps), since its
repair works to the budget views. ``make boundary-fault`` and
``make boundary-output-fault`` were run on these layouts and passed, that is
the check failed on each damaged input (``u_slice1/up_credit`` late by
1,328.5 ps against 400; ``u_slice6/up_valid`` used 1,573.8 ps against 620).

B0 ECO on the partition of ``signoff-11``: 100 cells added, 50 removed, none
moved (at most 300), the [frozen] except list equal to the ECO's report.
The own equivalence check of the ECO (``make equiv-core_slice-b0``: the
routed B0 netlist against the patched RTL, with ``scan_en`` held at 0) was
run in the same clone and proved them equivalent.

Release runs
------------

``make signoff SIGNOFF_ARGS=--release`` in the same clone, on the recorded
layouts (make found every layout up to date and rebuilt only reports),
ended ``signoff: every step passed`` after 4,689 s (78.2 minutes): each
configuration's release run, which compares the figures with
``runs/signoff.csv`` (its record check) and allows nothing open, and every
own check of both revisions with the figures above.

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

Each release run counts one check more than its record run: the record
check applies only where the run does not write the figures. The early
constraint check of the placed partition (``make early-core_slice``) was
also run on the new budgets and passed.

CI
--

``.ci/run`` in a fresh clone of commit ``6abaad1`` with an empty ``HOME``,
with nothing else running on the machine: ``ci: 14 passed, 0 failed``,
``make ci`` 746 s, 12.5 minutes in all, two steps at a time at 7 threads
each.

Hand-off
--------

``make handoff`` in the same clone ended after 119 s with every level
passing: ``handoff base core_slice: PASS``, ``handoff base spike_hub:
PASS``, ``handoff b0 core_slice: PASS``, ``handoff b0 spike_hub: PASS``.
Its timing through the views in the functional mode (setup at SS, hold at
FF): ``core_slice`` +212.4 ps and +11.9 ps, ``spike_hub`` +46.6 ps and
+13.8 ps, B0 ``core_slice`` +61.2 ps and +12.0 ps, B0 ``spike_hub`` as the
base top.

Rule deck draws
---------------

The deck runs on a sample of the die's windows in each run; ``--seed`` draws
others. The draws below ran on the final layouts with ``signoff run
--only drc --seed N``, each with its own ``--out``; the partition's and
the top's seeds 31 and 32 ran beside the other runs at a lower priority.
``flow/drc_windows.py`` places each drawn clip on
the deck's window grid (31 x 31 at the top, 7 x 13 in the partition) and
counts the union.

.. list-table::
   :header-rows: 1

   * - level
     - draws
     - windows drawn (new in each draw)
     - markers judged
   * - ``core_slice``
     - the whole run's (``signoff-11``) and seeds 21 to 23
     - 53 of 91 (36, 11, 3, 3), 58.2%
     - 0 in every draw
   * - ``spike_hub``
     - the whole run's (``top-signoff-6``) and seeds 31 to 37
     - 555 of 961 (193, 86, 64, 55, 48, 39, 42, 28), 57.8%
     - 0 in every draw

Each draw repeats many windows of the earlier ones. Seeds 31 and 32 ran
beside the record and release runs and took over two hours each; seeds 33
to 37 ran side by side after them, on a machine with nothing else to do, in
about 70 minutes. Earlier draws of the top with seeds 33 to 36 and 41 were
stopped unfinished to free the machine for the release and CI runs and are
not counted; the partition's seeds 24 to 26 were not started.

The count was corrected in this release: the first count placed each clip
on 10 um squares from the die's corner by its densest square, which merged
neighbouring windows at the die's far side and moved sparse windows over
the partitions onto their neighbours. Counted again on the first
candidate's layout, its three top draws covered 322 windows, not 288.
