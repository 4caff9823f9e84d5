Run spares-1: the base partition laid out with spare cells
===========================================================

The base partition ``core_slice`` was laid out again from the release 1.2
netlist at commit ``64e3503``, with twelve spare groups placed and fixed
after the tap cells (``make abstract-core_slice``, four threads). The groups
hold 240 cells and 29.4 um2: in each, a tie cell, two INVx2, an INVx4, a
BUFx2, a BUFx4, two NAND2x1, two NOR2x1, two AOI21x1, an OAI21x1, an AOI22x1,
an OAI22x1, an XOR2x1, two XNOR2x1, a BUFx6f and an SDFHx1 on ``spike_clk``.
The two groups at the tag macros' read pins are LVT, the ten on the 20 um
grid RVT.

The first attempt stopped at the placement check: the twelve spare flops lay
outside the chains and their tied scan enables were counted against
``scan_en``. The floorplan checks now count spare flops apart and require
every input but the clock to be tied; the second attempt ran to the routed
abstract and timing views.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (``signoff-12``)
     - with spares (this run, flow timing)
   * - setup, ``func``, SS
     - +212.9 ps
     - +180.0 ps
   * - hold, ``func``, FF
     - +11.9 ps
     - +12.4 ps
   * - setup, ``shift``, SS
     -
     - +6,432.1 ps
   * - scan chains
     - 589 to 590 flops
     - 589 to 590 flops, 12 spare flops off the chains

The release 1.2 figures are sign-off's, those of this run the flow's final
timing (``build/core_slice/final_timing_*.txt``). The setup loss of about
33 ps was not analysed: the path, and whether the groups at the tag macros
displaced logic of the compare, were not read. The partition's sign-off on
this layout was started but its result is not part of this record.
