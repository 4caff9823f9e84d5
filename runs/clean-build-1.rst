Run clean-build-1: make signoff from a clean checkout, both revisions
=====================================================================

One ``make signoff`` in a fresh clone of commit ``ecde292``, with an empty
``build/`` and nothing built before, as a new user runs it. It rebuilt every
level from the RTL to GDS, ran the whole sign-off of the four configurations
and every own check of both revisions, and ended ``signoff: every step
passed`` after 4,765 s (79.4 minutes). No step was run by hand or again.

Against release 1.1 (run record ``release-3``, layouts of commit
``7d694c9``), commit ``ecde292`` adds the bench's single-descriptor phase,
the flat timing's ``transition`` mode with its fault target, the timing
correlation target and documents; it changes no flow step, constraint of a
sign-off mode, RTL or ECO script. The final DEF of the partition, the top,
the B0 partition and the B0 top are byte for byte those of ``release-3``
(the GDS files, read record by record, differ only in the dates of their
library and cell headers), and so are the sign-off figures below.

Sign-off
--------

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

Each run's record check compared its figures with ``runs/signoff.csv`` and
passed. Setup, hold and IR drop equal the recorded ones (``core_slice``
+212.8 ps and +11.4 ps, ``spike_hub`` +63.9 ps and +13.4 ps, B0
``core_slice`` +75.1 ps and +11.5 ps, IR 0.68% and 1.80%; 100 cells added by
the ECO). The power figures rose by 0.3% (``core_slice`` 24.02 mW against
23.94, ``spike_hub`` 199.51 against 198.85), since the activity comes from
the workload run, which now ends with the single-descriptor phase; the
record was not written again.

Own checks
----------

From the same ``make signoff``, base and B0 alike unless the line says
otherwise:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - 4 partition chains of 589 and 590 flops; 37 chains at the top, the
       longest 726 flops, pattern out after as many shifts: pass
   * - four-state reset
     - 0 outputs and 0 samples with X over 376 cycles (partition) and 750
       (top)
   * - flat timing, ``func``
     - setup +46.6 ps at SS, hold +33.1 ps at SS and +11.9 ps at FF
   * - flat timing, ``shift``
     - setup +576.5 ps at SS, hold +33.1 ps and +11.9 ps
   * - flat timing, ``transition`` (new)
     - ``scan_en`` into 26,776 scan flops and clock gates (7,520 at the
       top, 2,407 in each copy): +7,393.0 ps against the 10 ns shift period
       at SS, hold +184.5 ps at SS and +67.4 ps at FF; the rest as ``func``
   * - clock skew of ``spike_clk``
     - 26,130 flops, insertion 490.6 / 514.4 / 560.6 ps, spread 70.1 ps at
       SS (B0 69.7 ps), 51.0 ps at FF; SRAMs 55.8 to 62.1 ps early at SS
   * - partition boundary
     - PASS in both modes at SS and FF: 744 inputs and 696 outputs timed, none
       over its budget or minimum, no driver weaker than the contract, no
       output load over 10 fF
   * - floorplan and scan targets
     - pass at both levels; ``scan_en`` reaches 2,407 of 2,407 scan enables
       in the partition (109 buffers) and 7,528 of 7,528 at the top (654
       buffers)
   * - SLVT share
     - 52 of 7,069 logic cells (0.7%) in the partition, 54 of 7,119 (0.8%) in
       B0, 4,936 of 35,070 (14.1%) at the top

``scan_en``'s latest path at SS runs through 34 stages of the top's
``scan_en`` tree, which the repairs grew from the planned tree, to a scan
enable in ``u_row1``. Its data arrival time is 2,336.4 ps: the 352.8 ps input
delay, counted from the reference register's clock at 528.3 ps, and then
1,455.3 ps of buffers and wires.

After the run, in the same clone:

- ``make flat-scan-en-fault`` bounded ``scan_en`` by 100 ps and saw the
  check fail (``scan_en setup -2507.0 ps``, ``FAIL: scan_en misses its
  bound``), as it must.
- ``make timing-correlation`` gave the table of run ``top-timing-3`` again,
  figure for figure (sign-off +63.9 ps, the flow's timer +46.6 ps on its own
  extraction and +63.4 ps on sign-off's).

Benches before the clean build
------------------------------

On the bench of commit ``ecde292``, before this run, in folders of their
own:

.. list-table::
   :header-rows: 1

   * - run
     - command
     - result
   * - ``verif-core_slice-2``
     - ``signoff run signoff/core_slice.toml --only
       lock,design,bench,coverage,mutants``
     - bench, coverage and mutants pass; 29 of 30 and 20 of 20 control
       mutants, the survivor ``u_table_port.write`` inverted
   * - ``bench-b0-2``
     - ``make bench-b0``
     - both B0 levels pass bench, coverage and mutants (partition 29 of 30,
       top 27 of 30 with the three argued survivors, control mutants 20 of
       20), and the workload figures of both revisions are equal
       (``figures: 2 equal, 0 failed``)
   * - ``b0-mutants-seed2``
     - ``signoff run signoff/core_slice-b0.toml --only
       lock,design,bench,mutants --seed 2``
     - 30 of 30 and 20 of 20 control mutants caught; the draw's one
       survivor before the single-descriptor phase is caught

CI
--

``.ci/run`` in a fresh clone of commit ``a6fe2a9`` (this record's commit)
with an empty ``HOME``, with nothing else running on the machine: ``ci: 14
passed, 0 failed``, ``make ci`` 768 s, 12.8 minutes in all, two steps at a
time at 7 threads each. The same at commit ``bc5c802`` (the hold buffer
count and the pinned report libraries): ``ci: 14 passed, 0 failed``, 739 s
for ``make ci``, 12.4 minutes in all.

Release runs and hand-off on the same layouts
---------------------------------------------

In the same clone, brought to commit ``a6fe2a9`` (documents only since
``ecde292``), ``make signoff SIGNOFF_ARGS=--release`` found every layout up
to date and ended ``signoff: every step passed`` after 4,236 s (70.6
minutes): each configuration's release run, which compares its figures with
``runs/signoff.csv`` and allows nothing open, and every own check of both
revisions with the figures above.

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

``make handoff`` then passed at every level: ``handoff base core_slice:
PASS``, ``handoff base spike_hub: PASS``, ``handoff b0 core_slice: PASS``,
``handoff b0 spike_hub: PASS``.
