Run place-48: egress queue of 48, placed
========================================

The first synthesis, at the default ``EGRESS_DEPTH`` of 32, counted 4,611
cells for the partition, far below the statement's estimate of 21,000.
``EGRESS_DEPTH`` was set to 48, the top of its range, and the partition was
synthesized, floorplanned and placed again with
``make -f flow/flow.mk place-core_slice``.

Synthesis counts
----------------

Cells and registers by unit, as synthesis writes them (before the scan swap,
the tree and repair). The area includes the SRAMs, two each in
``u_egress_lookup`` and ``u_ingress_filter``.

.. list-table::
   :header-rows: 1

   * - unit
     - cells, depth 32
     - registers, depth 32
     - area um2, depth 32
     - cells, depth 48
     - registers, depth 48
     - area um2, depth 48
   * - (top)
     - 285
     - 1
     - 18.8
     - 299
     - 1
     - 19.7
   * - ``u_axon_queue``
     - 253
     - 67
     - 36.3
     - 253
     - 67
     - 36.2
   * - ``u_egress_expand``
     - 144
     - 39
     - 25.2
     - 140
     - 39
     - 24.9
   * - ``u_egress_lookup``
     - 825
     - 259
     - 1,535.2
     - 815
     - 259
     - 1,534.9
   * - ``u_egress_queue``
     - 1,290
     - 1,108
     - 343.6
     - 1,882
     - 1,652
     - 508.7
   * - ``u_ingress_filter``
     - 325
     - 57
     - 1,453.7
     - 328
     - 57
     - 1,453.8
   * - ``u_ingress_queue``
     - 515
     - 155
     - 74.6
     - 514
     - 155
     - 74.7
   * - ``u_table_port``
     - 331
     - 90
     - 55.2
     - 330
     - 90
     - 55.2
   * - ``u_up_port``
     - 643
     - 39
     - 93.5
     - 857
     - 39
     - 126.9
   * - total
     - 4,611
     - 1,815
     - 3,636.0
     - 5,418
     - 2,359
     - 3,835.0

The sixteen more queue entries add 544 registers and 807 cells, nearly all in
``u_egress_queue`` and in the output multiplexer of ``u_up_port``.

Placement
---------

.. list-table::
   :header-rows: 1

   * - figure
     - depth 32
     - depth 48
   * - core outline
     - 61.614 x 124.200 um
     - 63.666 x 128.520 um
   * - logic column between the SRAMs
     - 28.17 um
     - 30.23 um
   * - scan flops, chains
     - 1,815, four of 453 to 454
     - 2,359, four of 589 to 590
   * - placed cells (taps and SRAMs aside)
     -
     - 5,970
   * - utilization (cells, taps and SRAMs over the core)
     -
     - 50.0%
   * - worst setup slack, SS, ideal clock
     - +193.2 ps
     - +225.8 ps
   * - worst hold slack, SS, ideal clock
     - +17.1 ps
     - +15.7 ps

The outline is derived from the measured area at 52% with 10% growth, so the
partition grew with the queue and stays at its planned density. Every
floorplan check passed (pin sides, SRAM orientation and grid, chains, scan
enable tree, layers up to M5).

Planned size
------------

Even at the top of its range the partition is about a quarter of the
statement's estimate, so the estimate is corrected and nothing is padded.
The planned size of the partition is now 5,400 synthesized cells, or about
7,200 placed cells with the clock tree and hold buffers (run ``route-1``) and
1,268 taps. The specification's limit of 42,000 cells is an upper bound and is met.
The early abstract (``abstract-placed-core_slice``) was written from this
placement for the top's floorplan.
