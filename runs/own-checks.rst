Own checks on the final layouts
===============================

The project's own checks were run with ``make -k signoff-own-checks`` on the
base layouts of runs ``route-4`` (partition) and ``top-route-3`` (top), the
layouts of the sign-off runs ``signoff-7`` and ``top-signoff-4``, and with
``make -k signoff-own-checks-b0`` on the B0 layouts of run ``eco-b0-2``, the
layouts of the sign-off runs ``b0-signoff-1`` and ``b0-top-signoff-1``. Both
ended with every check passing.

.. list-table::
   :header-rows: 1

   * - check
     - base
     - B0
   * - scan shift, partition (``scan-core_slice``)
     - 4 chains of 589 to 590 flops: 4 passed
     - the same 4 chains (no flop added): 4 passed
   * - scan shift, top (``scan-spike_hub``)
     - 37 chains, 110 to 1,815 flops, 26,240 scan flops: 37 passed
     - 37 passed
   * - four-state reset (``xprop``, RTL)
     - no output unknown after reset: 376 cycles of the partition, 750 of
       the top, with traffic
     - the same, on the patched sources
   * - flat timing (``flat-timing``), func
     - setup +24.2 ps at SS, hold +22.9 ps at SS and +10.5 ps at FF
     - setup +24.8 ps at SS, hold +10.5 ps at FF
   * - flat timing, shift
     - setup +707.8 ps at SS, hold +10.5 ps at FF
     - the same
   * - clock skew and insertion (``clock-skew``), ``spike_clk``
     - insertion 458.0 / 480.2 / 498.9 ps (min, mean, max) at SS, spread
       40.9 ps; 251.6 / 264.5 / 276.7 ps at FF, spread 25.1 ps; the 32 SRAMs
       60.3 to 62.0 ps early at SS and 32.9 to 33.8 ps at FF
     - the same tree
   * - clock skew and insertion, ``fabric_clk``
     - insertion 94.1 / 95.5 / 96.3 ps at SS, spread 2.2 ps
     - the same tree
   * - SLVT share (``threshold-final``)
     - 46 of 7,126 logic cells (0.6%) in the partition, 3,139 of 33,018
       (9.5%) in the top
     - 50 of 7,169 (0.7%) in the partition
   * - floorplan and scan targets (``check-core_slice``, ``check-spike_hub``)
     - every target passes (168 items)
     - every partition target passes on a copy of the routed DEF without
       fill and signal wiring, utilization 51.8%

Flat timing reads each partition's netlist and parasitics at all eight
instances and pairs them with the top's layout by the digests that the top's
floorplan recorded; the B0 top's record is written when the B0 partition is
merged. The worst flat setup paths end at the top's own mesh output ports
(``east_out_flit[5]`` at +24.2 ps, then south outputs), timed with the flow's
parasitics, while the top's sign-off run reports +80.4 ps as its worst setup
with its own extraction; the difference on those ports was not analysed.
The scan tests shift without delays and check the shift path only.
