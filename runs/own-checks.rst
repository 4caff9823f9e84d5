Own checks on the final layouts
===============================

The project's own checks were run on the final layouts of runs ``route-3``
(partition) and ``top-route-1`` (top), the layouts of the sign-off runs
``signoff-4`` and ``top-signoff-2``.

.. list-table::
   :header-rows: 1

   * - check
     - target
     - result
   * - scan shift, partition
     - ``scan-core_slice``
     - 4 chains of 589 to 590 flops, each pattern out after exactly its
       length in shifts (chain 0 inverted, the others true): 4 passed
   * - scan shift, top
     - ``scan-spike_hub``
     - 37 chains: the 32 partition chains, chains 32 to 35 of 1,814 to 1,815
       flops and chain 36 (``fabric_clk``) of 110 flops: 37 passed
   * - four-state reset, both levels (RTL)
     - ``xprop``
     - no control output unknown after reset (376 cycles of the partition,
       750 of the top, with traffic)
   * - flat timing
     - ``flat-timing``
     - func setup +52.7 ps at SS, hold +12.3 ps at FF, shift setup +589.9 ps
       (run record ``flat-timing``)
   * - SLVT share
     - ``threshold-final``
     - 57 of 7,107 logic cells (0.8%) in the partition, 3,777 of 36,903
       (10.2%) in the top
   * - floorplan, partition and top
     - ``check-core_slice``, ``check-spike_hub``
     - every target passes on the placed layouts of the same runs

The scan tests shift without delays and check the shift path only. The flat
timing relies on file dates to pair the partition's netlist with the top's
layout it was built against.
