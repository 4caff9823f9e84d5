Run route-2: V1 kept off the grid vias, second sign-off
=======================================================

Run ``route-1`` failed the rule V1.S.3 nine times, each a router via diagonal
to a grid via array on an M1 rail, 29.5 nm apart against 30 nm. In this run
the detailed route stage covers each of the 2,896 grid via arrays with a V1
blockage 30 nm larger on every side before routing and removes the blockages
after it. Global routing ran again unchanged, since its settings file
changed. The unread ``down_flit`` bits are listed under ``[[allow]]``. Run
``signoff-2`` then judged the layout whole.

Fix
---

.. list-table::
   :header-rows: 1

   * - figure
     - ``route-1``
     - ``route-2``
   * - router's V1 cuts within 30 nm of a grid V1 cut, whole die
     -
     - 0 of 25,525
   * - V1.S.3 markers, 36 of 91 windows
     - 9
     - 0
   * - other markers judged, three draws of 36 windows
     -
     - 0
   * - router violations after detailed route
     - 0 (5 passes)
     - 0 (5 passes)
   * - setup WNS, SS, extracted (flow)
     - +276.6 ps
     - +275.8 ps
   * - hold, FF, extracted (flow)
     - +13.6 ps
     - +13.6 ps
   * - signal wire length
     - 64,623 um
     - 64,648 um

The blockages cost the router nothing that shows: it converged in the same
number of passes and the wire length grew by 25 um.

Sign-off
--------

Run ``signoff-2`` (``signoff run signoff/core_slice.toml --record``)::

  PASS  structure    7 of 7 items passed, 90 s
          note: unread inputs that are listed: 11
  PASS  slack        36 of 36 items passed, 149 s
          note: paths that touch fakeram_256x64 are estimates: the timing views are typical only
  PASS  clocks       10 of 10 items passed, 312 s
  PASS  drc          3 of 3 items passed, 488 s
          note: the deck ran on 36 of the die's 91 windows; --seed draws others
          note: 9411 markers lie in 8 rules that stock blocks break too, and are not judged
  PASS  ir           2 of 2 items passed, 511 s
          note: static, with ideal supplies: VDD over its 9 pin shapes on M5; VSS over its 10 pin shapes on M5
  figures: bench_egress_rate=1 bench_filter_rate=1 synth_cells=5414 die_area_um2=8210.1 core_area_um2=8182.4 cell_area_um2=1391.1 wire_length_um=64648 power_mw=23.954 period_ns=1.176 setup_slack_ns=0.2784 hold_slack_ns=0.012915 timed_endpoints=10298 exceptions=2 excepted_endpoints=0
  SIGNOFF PASS core_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - bound
   * - setup slack, func, SS
     - +278.4 ps (``core_axon_ready`` to ``u_ingress_filter/credits[2]``)
     - 0
   * - hold slack, func and shift, FF
     - +12.9 ps (scan path within ``u_egress_queue``)
     - 0
   * - hold slack, func, SS
     - +40.1 ps
     - 0
   * - setup slack, shift, SS
     - +6,555 ps
     - 0
   * - port register skew, SS
     - 6.2 ps from the mean of 229.4 ps
     - 58.8 ps
   * - clock slew at registers, TT
     - 23.6 ps
     - 60 ps
   * - IR drop, VDD and VSS
     - 0.46% and 0.52%
     - 1.0%
   * - power on the workload, TT
     - 23.95 mW, 21.72 mW of it in the SRAMs
     -
   * - utilization
     - 51.8%
     - 52% planned
   * - placed cells, SLVT
     - 7,185, 43 SLVT (0.6%)
     - 35%

The three sign-off draws of 36 windows (the whole run and ``--seed 2`` and
``--seed 3`` with ``--only drc``) cover most of the die but not all of it.
The SRAM is a black box in DRC and LVS, and its timing rests on a typical view
with a 10% derate, so SRAM paths and the IR drop are estimates. The IR drop
feeds each net over all its M5 pins, not at the top's via stacks. The
partition's hold slack of 12.9 ps is what flat timing at the top can spend.
