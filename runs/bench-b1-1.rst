Run bench-b1-1: benches, coverage and mutants of stepping B1
============================================================

The B1 benches of commit ``a8aa783`` were run on the B1 RTL patch of commit
``ce30b87``, which forms the own-cluster flag in the lookup cycle and
registers it beside the probe. The copy in ``build/b1/src`` was checked
against both commits before the run was recorded. The commands ran one
after the other, the sign-off runs at 8 threads and the simulator at 4::

    make bench-b1 SIGNOFF_THREADS=8
    make bench-b1-figures SIGNOFF_THREADS=8
    make bench-b1-fault
    make bench-b1-sim

Both levels passed every check that ``make bench-b1`` runs::

    PASS  bench        15 of 15 items passed, 53 s
    PASS  coverage     3 of 3 items passed, 53 s
    PASS  mutants      2 of 2 items passed, 98 s
    SIGNOFF PARTIAL core_slice-b1 (not signed off): 5 passed; ...
    PASS  bench        16 of 16 items passed, 152 s
    PASS  coverage     3 of 3 items passed, 152 s
    PASS  mutants      2 of 2 items passed, 434 s
    SIGNOFF PARTIAL spike_hub-b1 (not signed off): 5 passed; ...

.. list-table::
   :header-rows: 1

   * - target
     - result
     - wall time
   * - ``bench-b1``
     - both levels pass; partition 29 of 30 and 20 of 20 control mutants,
       hub 27 of 30 and 20 of 20, with B0's survivors
     - 540 s
   * - ``bench-b1-figures``
     - ``figures: 2 equal, 0 failed`` at each level
     - 204 s
   * - ``bench-b1-fault``
     - every check failed on its bad input, the 15 damaged filters among
       them
     - 18 s
   * - ``bench-b1-sim``
     - the B1 tests pass on the RTL of each revision with the model at that
       revision
     - 10 s

Layout runs of other work shared the machine, so the times are upper
figures. Earlier runs of the same benches on interim forms of the B1 patch,
with less other work on the machine, took 87 s for the partition and 374 s
for the hub.

The partition was then drawn again with ``signoff run -j 8
signoff/core_slice-b1.toml --only lock,design,bench,mutants --seed N``:

.. list-table::
   :header-rows: 1

   * - seed
     - mutants, all
     - control
     - survivor
   * - 2
     - 30 of 30
     - 20 of 20
     -
   * - 3
     - 30 of 30
     - 20 of 20
     -
   * - 4
     - 30 of 30
     - 19 of 20
     - ``u_table_port.start`` inverted for ``write_upper``
   * - 5
     - 30 of 30
     - 20 of 20
     -
   * - 6
     - 29 of 30
     - 20 of 20
     - ``~|remaining`` stuck at 0 in ``u_egress_expand.head_pop``

The only mutant of these draws on the changed compare, ``entry_cluster ==
probe_source[14:11]`` stuck at 1 in way 1 (``--seed 6``), was caught by
``test=drops``. Both survivors are argued in Verification, section Stepping
B1.

Not run: ``make ci``, so CI's time with the two B1 steps was not measured.
