Release 1.0: whole runs of both revisions
=========================================

Release 1.0 ships the base revision and stepping B0 at both levels. The
layouts are those of runs ``route-4`` (partition), ``top-route-3`` (top) and
``eco-b0-2`` (B0 partition and the top with it), which the flow of commit
``159611e`` rebuilds; the later commits changed documents, records and the
hand-off rules only. Each configuration had
one whole run with ``--record``, which wrote its figures to
``runs/signoff.csv``, and then one with ``--release``, which compares the
figures with that record and allows nothing open.

Recorded runs
-------------

.. list-table::
   :header-rows: 1

   * - configuration
     - run
     - last line
   * - ``core_slice``
     - ``signoff-7``
     - ``SIGNOFF PASS core_slice: 28 passed; not applicable: frozen,
       antenna, rebuilt, levels, faults, record``
   * - ``spike_hub``
     - ``top-signoff-4``
     - ``SIGNOFF FAIL spike_hub (not signed off): 28 passed; failed: ir``;
       the ir check's only failures were the two pending rows of the IR drop
       that the run no longer had, which were then removed
   * - ``core_slice-b0``
     - ``b0-signoff-1``
     - ``SIGNOFF PASS core_slice-b0: 29 passed; not applicable: antenna,
       rebuilt, levels, faults, record``
   * - ``spike_hub-b0``
     - ``b0-top-signoff-1``
     - ``SIGNOFF PASS spike_hub-b0: 30 passed; not applicable: antenna,
       rebuilt, faults, record``

Figures of the recorded runs::

    core_slice     setup_slack_ns=0.23861 hold_slack_ns=0.010772 power_mw=23.948
                   die_area_um2=8210.1 cell_area_um2=1389.5 synth_cells=5414
    spike_hub      setup_slack_ns=0.080365 hold_slack_ns=0.012942 power_mw=198.54
                   die_area_um2=92541 cell_area_um2=5222.5 synth_cells=15563
    core_slice-b0  setup_slack_ns=0.083674 hold_slack_ns=0.010731 power_mw=23.96
                   eco_cells=96 synth_cells=5443
    spike_hub-b0   setup_slack_ns=0.080365 hold_slack_ns=0.012942 power_mw=198.64

Release runs
------------

All four ``--release`` runs, each with its own ``--out`` under
``build/signoff/release``, ended SIGNOFF PASS with their figures within 2%
of the record:

.. list-table::
   :header-rows: 1

   * - configuration
     - run
     - last line
   * - ``core_slice``
     - ``release-1-core_slice``
     - ``SIGNOFF PASS core_slice: 29 passed; not applicable: frozen,
       antenna, rebuilt, levels, faults``
   * - ``spike_hub``
     - ``release-1-spike_hub``
     - ``SIGNOFF PASS spike_hub: 30 passed; not applicable: frozen, antenna,
       rebuilt, faults``
   * - ``core_slice-b0``
     - ``release-1-core_slice-b0``
     - ``SIGNOFF PASS core_slice-b0: 30 passed; not applicable: antenna,
       rebuilt, levels, faults``
   * - ``spike_hub-b0``
     - ``release-1-spike_hub-b0``
     - ``SIGNOFF PASS spike_hub-b0: 31 passed; not applicable: antenna,
       rebuilt, faults``

The two top runs ran side by side, and the B0 partition's beside them, to
finish within the session; each had its own folder.

Hand-off
--------

``make handoff`` wrote both revisions' views into ``build/handoff`` (GDS,
the partition's LEF and pin order, Liberty at SS, TT and FF, netlists, SPEF
per corner, SDC by mode, timing and port budget reports, the IR reports of
the recorded runs, and a manifest with digests), and every level ended
``PASS``.
