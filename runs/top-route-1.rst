Run top-route-1: the top routed clean, final views and first sign-off
=====================================================================

The top was synthesized again with the crossbar-cycle VC select of
``rtl/rtr_input.v`` and the partition views of run ``route-3``, and taken
through ``make -f flow/flow.mk final-spike_hub``: floorplan, placement,
clock tree, global and detailed route, fill cells, extraction and the GDS
with the partitions' GDS merged in. Run ``top-signoff-2`` then judged it.

Causes and fixes
----------------

The earlier top route of the ``route-2`` views ended with 4,741 router
violations at the partitions' pin edges. Run ``route-3`` gave the partition
pins of 0.384 um at a least distance of 0.288 um, and the top's router then
converged to no violation in nine passes. The same views also removed the
global router's hot spot at slice 5's pin cluster (468 edges over the
adjusted capacity).

With the pins spread along the whole edge, the buses of slices 1, 2, 5 and 6
run along the central channel to the router, and global routing left 636
edges over the adjusted capacity by 687 tracks, all horizontal, between
y = 140 and 180 um. M6 and M7 carry no cell pins at the top and their supply
stacks are already blockages, so the global router now keeps 10% of their
tracks in reserve instead of the platform's 25% (``HUB_UPPER_ADJUSTMENT``,
set before global routing only, so placement does not see it).

The first layout with both changes (``top-signoff-1``, stopped in drc)
failed ir: 17.4% on VDD and 14.0% on VSS against 2%, worst at the partitions'
supply. Each partition took its supply from the single M9 pair over its east
part, through M8 straps up to 60 um long, and the central channel's rails ran
up to 65 um between two stacks. The grid now adds three more M9 pairs over
every partition (``HUB_FEED_PAIRS``), spaced evenly between the channel pair
to its west and its own pair, so no rail and no M8 strap is more than about
16 um from a feed. This cost some of the routing margin in the channel (162
edges over the adjusted capacity at global route, none over the real
capacity) and the router still converged.

The router's V1 cuts are kept 30 nm off the grid's M1 to M2 via arrays, as
in the partition, whose first sign-off failed V1.S.3 beside the same arrays
(run ``route-1``). The final report needed a resistance for M8 and M9, which
the platform leaves out (PSM-0021), and takes the extraction rules' values.

Stages
------

Setup at SS and hold at FF, functional mode, from the flow's reports
(placement parasitics up to global route, then extracted). Cells leave out
fill, taps and the partitions.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - setup WNS, SS
     - TNS
     - hold, FF
     - other
   * - synthesis
     - 15,597 (7,368 registers)
     -
     -
     -
     -
   * - placed, ideal clock
     -
     - -109.0 ps
     - -879.1 ps
     - (SS +15.0 ps)
     -
   * - tree and repair
     -
     - +35.0 ps
     - 0
     - +15.0 ps
     - 1,425 tree buffers, 4,515 hold buffers
   * - global route with repair
     -
     - +41.7 ps
     - 0
     - +9.2 ps
     - 162 edges over the adjusted capacity, none over the real one
   * - routed, extracted
     - 37,055
     - +98.4 ps
     - 0
     - +9.9 ps
     - no router violation after 11 passes, 407,314 um of wire

Utilization is 77% of the core with the partitions. The worst setup path in
the flow's report is ``u_input_east`` (head information of a VC buffer), the
worst hold path a ``core_*`` input of ``u_slice1``. The shift mode has
597 ps of setup slack.

.. list-table::
   :header-rows: 1

   * - figure
     - before (``route-2`` views)
     - new pins
     - and M6, M7 reserve
     - and feed pairs, V1 keep-out
   * - setup WNS, SS, global route
     - -37.8 ps
     - +48.1 ps
     - +39.0 ps
     - +41.7 ps
   * - hold, FF, global route
     -
     - +9.2 ps
     - +9.2 ps
     - +9.2 ps
   * - edges over the adjusted capacity
     - 468
     - 636
     - 26
     - 162
   * - router violations
     - 4,741 after 11 passes
     - 0 after 9 passes
     - 0 after 10 passes
     - 0 after 11 passes
   * - setup WNS and hold, extracted
     -
     -
     - +63.0 ps, +7.1 ps
     - +98.4 ps, +9.9 ps
   * - flow's drop on VDD, top cells only, SS
     -
     -
     - 23.7%
     - 3.6%

Sign-off
--------

Run ``top-signoff-1`` (``signoff run signoff/spike_hub.toml``) on the layout
without the feed pairs was stopped in drc. Every other check had passed but
these two::

  FAIL  structure    5 of 6 items passed, 81 s
          fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": ahb_htrans[0]
  FAIL  ir           0 of 2 items passed, 816 s
          fail drop/VDD: 17.443 % (at most 2), 122 mV at u_slice0 (34.956, 94.992)
          fail drop/VSS: 13.973 % (at most 2), 97.8 mV at u_slice0 (34.98, 94.992)
  PASS  lvs          7 of 7 items passed, 915 s
          note: traced to their pins, and not checked inside: core_slice

The AHB-Lite slave starts a transfer on NONSEQ and SEQ alike and decodes
only ``htrans[1]``, so ``ahb_htrans[0]`` is now listed under ``[[allow]]``.

Run ``top-signoff-2`` (``signoff run signoff/spike_hub.toml``) judged the
final layout in 31 minutes, 17 of them in drc, and failed ir and record, with
drc open on the pending list::

  PASS  structure    7 of 7 items passed, 89 s
          note: unread inputs that are listed: 1
  PASS  slack        36 of 36 items passed, 306 s
          note: timed by the project's Liberty views as given, not flat: core_slice
  PASS  routing      6 of 6 items passed, 506 s
  PASS  power        4 of 4 items passed, 734 s
          note: each core_slice counts with the 23.95 mW of its own run
  PASS  clocks       16 of 16 items passed, 801 s
  PASS  lvs          7 of 7 items passed, 841 s
          note: traced to their pins, and not checked inside: core_slice
  FAIL  ir           0 of 2 items passed, 843 s
          fail drop/VDD: 9.0517 % (at most 2), 63.4 mV at u_slice0 (34.956, 94.992)
          fail drop/VSS: 7.0327 % (at most 2), 49.2 mV at u_slice0 (34.98, 94.992)
          note: static, with ideal supplies: VDD over its 21 pin shapes on M9; VSS over its 21 pin shapes on M9
  OPEN  drc          3 of 5 items passed, 1862 s
          fail rule/M6.W.2: 166 of 'Max. vertical width of M6 : 640nm' at (215.34, 148.13) in spike_hub, (100.86, 175.15) in spike_hub, (107.34, 175.15) in spike_hub and 163 more; stock blocks have none
          fail rule/V1.S.3: 14 of 'Min. corner-to-corner spacing between two V1 instances—both without a 5 nm M2 end-cap : 30nm' at (88.63, 164.72) in spike_hub, (72.25, 150.14) in spike_hub, (239.83, 160.94) in spike_hub and 11 more; stock blocks have none
          note: the deck ran on 193 of the die's 961 windows; --seed draws others
  PASS  levels       1 of 1 items passed, 0 s
  ERROR record       0 of 1 items passed, 0 s
          error run: runs/signoff.csv has no row for spike_hub: run once with --record, and commit it
  figures: bench_mesh_latency=4 bench_mesh_rate=1 synth_cells=15589 die_area_um2=92541 core_area_um2=92475 cell_area_um2=5611.6 wire_length_um=4.0731e+05 power_mw=198.98 period_ns=1.176 setup_slack_ns=0.098191 hold_slack_ns=0.009916 timed_endpoints=31678 exceptions=8 excepted_endpoints=340 max_delays_ns=1.176
  SIGNOFF FAIL spike_hub (not signed off): 27 passed; failed: ir, record; open: drc; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-signoff-2``
     - bound
   * - setup slack, func, SS
     - +98.2 ps (``u_output_north`` credit to ``u_output_south`` credit count)
     - 0
   * - setup slack, func, TT
     - +252.7 ps
     - 0
   * - hold slack, func, FF
     - +9.9 ps (within a VC buffer of ``u_input_west``)
     - 0
   * - hold slack, func, SS
     - +25.6 ps
     - 0
   * - IR drop, VDD and VSS
     - 9.05% and 7.03%
     - 2.0%
   * - power on the workload, TT
     - 198.98 mW, 191.6 mW of it in the eight partitions
     -

The feed pairs halved the drop, and the top's own cells now see at most
1.83% on VDD and 1.77% on VSS. The worst node is the partitions' supply, the
same in all eight, so what is left lies between the M8 straps and the
partitions' M5 pins: the straps are 16.2 um apart and each partition pin is
fed only where an M8 strap crosses it.

Every M6.W.2 marker stands where an M8 strap over a partition crosses one of
its M5 supply pins, 4.0 um plus a multiple of 16.2 um above the partition's
edge. The M5 to M8 stack there leaves an M6 pad as tall as the 1 um strap,
and M6 may be at most 0.64 um tall. M8 straps under 0.64 um, twice as many
so that the metal stays the same, would mend both this rule and much of the
drop, since each M5 pin is then fed twice as often. The 14 V1.S.3 markers lie
in the channels in spite of the V1 keep-out around the grid's arrays and are
not yet traced. No top figure is recorded in ``runs/signoff.csv`` yet, so
record fails. The DRC deck saw 193 of the 961 windows.
