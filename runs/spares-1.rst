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
timing (``build/core_slice/final_timing_*.txt``).

The whole sign-off of this layout (``signoff run signoff/core_slice.toml``,
eight threads, without ``--record``) passed 28 checks, among them
equivalence, RTL, structure, crossings, placement, DRC, LVS, IR, gate-level
simulation and mutants, with the spare cells in and no entry for them. It
failed only the record check, since two figures moved against release 1.2::

    fail cell_area_um2: 1434.7, recorded as 1377.7 (within 27.6)
    fail setup_slack_ns: 0.18494, recorded as 0.21285 (within 0.0235)
    SIGNOFF FAIL core_slice (not signed off): 28 passed; failed: record

The cell area grows by 57.0 um2, of which the spares are 29.4 um2; the rest
was not split. The worst setup path in sign-off is not the filter's compare
but the input ``core_axon_ready`` (0.65 ns budget) into
``u_axon_queue/storage[1][10]``, with +184.9 ps. It runs through five
gates of the axon queue, none a spare, so the loss is taken to come from a
different placement and clock tree of the queue; this was not confirmed by
comparing with release 1.2's path, whose layout is not built on this
machine. The record was not written again.
