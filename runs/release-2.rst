Release 1.1: one make signoff from a clean checkout, then the release runs
==========================================================================

Release 1.1 ships the base revision and stepping B0 at both levels from the
layouts that the flow of commit ``87384bb`` builds: the partition of run
``signoff-10``, the top of run ``top-route-11`` and the B0 partition of the
ECO below. The runs were made in a clone of that commit in a folder of its
own, with an empty ``build/``.

The make signoff
----------------

``make signoff SIGNOFF_ARGS=--record`` rebuilt every level from the RTL,
ran the whole sign-off of each configuration with ``--record`` (which wrote
their figures to ``runs/signoff.csv``), the own checks of both revisions,
and the B0 ECO. It ended ``signoff: every step passed`` after 5419 s
(90.3 minutes). The machine also ran two draws of the top's rule
deck for part of that time (section Rule deck draws), so the time is longer
than on a quiet machine.

.. list-table::
   :header-rows: 1

   * - configuration
     - run
     - last line
   * - ``core_slice``
     - ``signoff-10``
     - ``SIGNOFF PASS core_slice: 28 passed; not applicable: frozen,
       antenna, rebuilt, levels, faults, record``
   * - ``spike_hub``
     - ``top-signoff-5``
     - ``SIGNOFF PASS spike_hub: 29 passed; not applicable: frozen, antenna,
       rebuilt, faults, record``
   * - ``core_slice-b0``
     - ``b0-signoff-2``
     - ``SIGNOFF PASS core_slice-b0: 29 passed; not applicable: antenna,
       rebuilt, levels, faults, record``
   * - ``spike_hub-b0``
     - ``b0-top-signoff-2``
     - ``SIGNOFF PASS spike_hub-b0: 30 passed; not applicable: antenna,
       rebuilt, faults, record``

Figures of the recorded runs, from their reports::

    core_slice     setup_slack_ns=0.16264 hold_slack_ns=0.013407 ir_drop_pct=0.619
                   power_mw=23.958 cell_area_um2=1382.2 synth_cells=5416
    spike_hub      setup_slack_ns=0.033901 hold_slack_ns=0.013184 ir_drop_pct=1.379
                   power_mw=199.47 cell_area_um2=5625.9 synth_cells=15551
                   all_levels_cells=58840 mutants_percent=90.0
    core_slice-b0  setup_slack_ns=0.086393 hold_slack_ns=0.013407 ir_drop_pct=0.619
                   eco_cells=101 synth_cells=5445
    spike_hub-b0   setup_slack_ns=0.033901 hold_slack_ns=0.013184 ir_drop_pct=1.379
                   power_mw=199.57 all_levels_cells=59072

IR drop, worst cell: ``core_slice`` 0.43% on VDD and 0.62% on VSS;
``spike_hub`` 1.38% on VDD (``load_slew19110``, 143.5 144.5 um) and 1.13%
on VSS. The surviving mutants are those of release 1.0: one in the partition
(``u_table_port.write`` inverted) and three in the top (the reset constant
of ``table_port.v``, ``u_bridge.accept`` stuck at 1, the axon output
register's reset).

Own checks, base revision, from the same run:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - scan shift
     - ``core_slice`` 4 chains of 589 and 590 flops, ``spike_hub`` 37 chains
       of 110 to 726 flops, all passed
   * - four-state reset
     - 0 outputs and 0 samples with X over 750 cycles at the top
   * - flat timing
     - setup +17.1 ps at SS (func), +626.6 ps (shift); hold +23.3 ps at SS,
       +13.6 ps at FF
   * - clock skew of ``spike_clk``
     - 26,130 flops, insertion 496.3 / 531.4 / 558.4 ps and spread 62.2 ps
       at SS, 38.6 ps at FF; SRAMs 51.0 to 59.3 ps early
   * - partition boundary
     - PASS in both modes at SS and FF: 744 inputs timed, none late or
       early, no driver weaker than the contract, none of 696 output loads
       over 10 fF
   * - floorplan and scan targets
     - pass at both levels; 36 ``spike_clk`` chains of 724 to 726 flops
   * - SLVT share
     - 50 of 7,174 logic cells (0.7%) in the partition, 6,234 of 34,509
       (18.1%) at the top

B0 ECO on the partition of ``signoff-10``: 101 cells added, 55 removed,
none moved (at most 300), the [frozen] except list equal to the ECO's
report. The B0 own checks of the same run passed: scan shift through 4
and 37 chains, four-state reset (0 outputs and 0 samples with X over 376
and 750 cycles), flat timing (setup +17.1 ps at SS, hold +13.4 ps at FF),
clock skew, the boundary check at every copy, the floorplan check of the B0
partition and the SLVT share (53 of 7,220 and 6,234 of 34,509 logic cells).

Two earlier tries of this run did not pass and were stopped: on commit
``8eb1287`` sign-off's reader refused the netlist of the top (a net and an
instance of one name, fixed in ``c0df13f``), and on ``c0df13f`` the top's IR
check failed at 2.104% in the central channel (fixed in ``87384bb``; Run
top-route-5). Both stopped before B0.

Release runs
------------

Each configuration then ran ``signoff run signoff/NAME.toml --release`` in
the same clone, one at a time, each with its own ``--out`` under
``build/signoff/release``. The release run compares the figures with
``runs/signoff.csv`` and allows nothing open.

.. list-table::
   :header-rows: 1

   * - configuration
     - last line
     - time
   * - ``core_slice``
     - ``SIGNOFF PASS core_slice: 29 passed; not applicable: frozen,
       antenna, rebuilt, levels, faults``
     - 275 s
   * - ``spike_hub``
     - ``SIGNOFF PASS spike_hub: 30 passed; not applicable: frozen, antenna,
       rebuilt, faults``
     - 1,688 s
   * - ``core_slice-b0``
     - ``SIGNOFF PASS core_slice-b0: 30 passed; not applicable: antenna,
       rebuilt, levels, faults``
     - 290 s
   * - ``spike_hub-b0``
     - not finished at this commit
     -

Each release run counts one check more than its record run: the record
check, which compares the figures with ``runs/signoff.csv``, applies only
where the run does not write them.

Hand-off
--------

``make handoff`` in the same clone ended after 85 s with every level
passing: ``handoff base core_slice: PASS``, ``handoff base spike_hub:
PASS``, ``handoff b0 core_slice: PASS``, ``handoff b0 spike_hub: PASS``.
Its timing through the views in the functional mode (setup at SS, hold at
FF): ``core_slice`` +153.6 ps and +13.6 ps, ``spike_hub`` +17.1 ps and
+13.6 ps, B0 ``core_slice`` +71.1 ps and +13.4 ps, B0 ``spike_hub`` as the
base top.

Rule deck draws
---------------

The rule deck runs on a sample of windows in each run; ``--seed`` draws
others. The draws below ran on the final layouts with ``signoff run
--only drc --seed N``, each with its own ``--out``; the share is counted by
``flow/drc_windows.py`` from the windows that each draw wrote.

.. list-table::
   :header-rows: 1

   * - level
     - draws
     - windows drawn
     - markers judged
   * - ``core_slice``
     - the whole run's (``signoff-10``) and seeds 21 to 24
     - 47 of 91 (52%)
     - 0 in every draw
   * - ``spike_hub``
     - the whole run's (``top-signoff-5``) and seeds 31 and 32
     - 288 of 961 (30%)
     - 0 in every draw

Three draws of the top drew 170, 172 and 176 windows and 288 together: each
new draw repeats more of the earlier ones, and half of the die was not
reached in this release. Two more draws (seeds 33 and 34) were started at
the end and are not counted here.

The partition's draws ran on the DEF of ``signoff-10`` (sha256 beginning
``7b003acc``), the top's on that of ``top-route-11`` (``6ef285ff``), which
the clean run rebuilt byte for byte.

CI
--

``.ci/run`` in a fresh clone of commit ``8eb1287`` with an empty ``HOME``:
14 steps passed, ``make ci`` 900 s, 15.0 minutes in all, two steps at a time
at 7 threads each, while a ``make signoff`` ran beside it. The steps that CI
runs are not changed by the later commits of this release, which touch the
top's layout scripts only.
