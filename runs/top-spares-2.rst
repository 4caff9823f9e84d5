Run top-spares-2: the base top routed with spare groups
=======================================================

The base top was laid out with the fifteen spare groups of run
``top-spares-1`` and the partition of run ``spares-2`` (``make
final-spike_hub``, four threads), at commit ``55330ab``, and signed off whole with ``--record``
(``signoff run -j 8 signoff/spike_hub.toml --record``): SIGNOFF PASS, 29
checks passed.

The first attempt stopped in the clock tree stage. The scan restitch removes
buffers and inverters that drive nothing after it has moved the chains, and
it took the spare inverters and buffers for such cells::

    [ERROR ODB-0362] Attempt to destroy dont_touch instance spare_cross_south_invx2_0

The restitch now leaves dont-touch repeaters alone, and the second attempt
ran to the routed top. The partition's flow has no restitch, so the same
fault did not show there.

Against release 1.2
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (``top-signoff-7``)
     - with spares (this run)
   * - setup slack, SS
     - +44.6 ps
     - +34.2 ps
   * - hold slack, FF
     - +13.7 ps
     - +14.6 ps
   * - hold buffers (``make cell-accounting``)
     - 2,094
     - 1,743
   * - SLVT share of logic cells
     - 1.6% (449 of 27,592)
     - 1.8% (505 of 27,956)
   * - static drop, VDD and VSS
     - 1.11%, 1.26%
     - 1.13%, 1.86% (limit 2%)
   * - wire length
     - 562,723 um
     - 570,530 um
   * - cell area
     - 
     - 4,912.2 um2, 300 spare cells of 36.7 um2 among them

Setup. The worst path is again in a row's select of the queue heads, from
``u_row1/u_arbiter/mask[1]`` to ``u_row1/row_flit[3]``, through eleven
buffers across the die. The flow's own final timing reads +40.6 ps, 1.2 ps
better than release 1.2's +39.4 ps, so the loss is in sign-off's reading of
that path with its own extraction and OCV. The eleven middle-channel groups
stand where the placer spreads the row arbiters and registers (run
``top-spares-1``), and the row's arbiter and register nets are 2,214 um
longer. No path was repaired for this run.

Static drop. The worst VSS drop, 13.1 mV, is at ``clkbuf_4_5_0_spike_clk``
(152.3, 185.8 um). Fifteen clock buffers of the tree's middle levels,
BUFx12f to BUFx16f, stand in two rows at 185.5 and 185.8 um between 143.3 and
152.3 um, right above the north cross group (143.8 to 152.9 um at 175.2 um),
which holds rows of the router's cross where the tree's buffers gather. The
clock padding keeps them a site apart but not in separate rows. VDD is
unchanged. The drop stays within its limit, but the margin fell from 0.74 to
0.14 points; moving the cross groups off the rows at the tree's root is the
next step, and was not tried here.

Wire length by class
--------------------

``make wire-accounting`` on this layout, against release 1.2 of run
``top-wire-1``:

.. list-table::
   :header-rows: 1

   * - class (um)
     - release 1.2
     - with spares
     - change
   * - clock nets
     - 28,863
     - 29,832
     - +969
   * - ``scan_en`` tree
     - 11,486
     - 11,662
     - +176
   * - reset tree
     - 5,218
     - 6,146
     - +928
   * - hold buffer outputs
     - 4,915
     - 3,967
     - -948
   * - scan chains
     - 14,252
     - 14,958
     - +706
   * - mesh ports
     - 26,941
     - 27,674
     - +733
   * - partition pins, ``up_``
     - 12,815
     - 12,474
     - -341
   * - partition pins, ``down_``
     - 13,495
     - 13,263
     - -232
   * - partition pins, ``cfg_``
     - 42,066
     - 42,212
     - +146
   * - partition pins, ``core_`` and other
     - 5,662
     - 5,628
     - -34
   * - other top ports
     - 4,355
     - 4,975
     - +620
   * - row queues, inside a queue
     - 4,131
     - 3,521
     - -610
   * - row queues, queue outputs to the row
     - 126,422
     - 127,228
     - +806
   * - row queues, credit returns
     - 685
     - 862
     - +177
   * - row queues, arbiter and row registers
     - 87,575
     - 89,789
     - +2,214
   * - other logic
     - 173,845
     - 176,341
     - +2,496
   * - total
     - 562,723
     - 570,530
     - +7,807

The total grew by 1.4%, spread over the classes; no class grew by more than
2,500 um. The spares' own tie nets are 187 um of other logic.
