Run route-3: partition pins the top can reach
=============================================

The top's detailed route of the ``route-2`` views left 4,741 router
violations, 4,321 of them within 1 um of the partitions' north pin edges and
409 at their south edges, mostly end-of-line spacing, spacing and shorts on
M6 and cut spacing on V6. The partition's pins were 84 nm long on M5 at
0.096 um, two M5 tracks, and about 130 of the 168 north pins stood within
15 um. The abstract blocks M5 up to 23 nm past the edge, so the top can only
drop a via onto each pin from an M6 track. An 84 nm pin is crossed by one M6
track (64 nm pitch), so every pin's via sat on the same track as its
neighbours' and the M6 landing pads and V6 cuts above them collided.

Fix
---

Pin placement now takes ``-min_distance 0.288`` (six M5 tracks), and a hook
before it sets the pin length to 0.384 um (six M6 tracks). The regions are
unchanged: core port on the south edge, the rest on the north edge. The
minimum distance spreads the north pins along the whole edge, and each pin
now offers the top six places for its via, so neighbours can be staggered.
Synthesis was not repeated. The partition was taken again from the
floorplan to its GDS and routed views with ``make -f flow/flow.mk
place-core_slice cts-core_slice grt-core_slice route-core_slice
final-core_slice abstract-core_slice`` and passed the floorplan check.

.. list-table::
   :header-rows: 1

   * - figure
     - ``route-2``
     - ``route-3``
   * - pin length, M5
     - 0.084 um
     - 0.384 um
   * - least pin distance
     - 0.096 um
     - 0.288 um
   * - north pins, span
     - 0.78 to 63.08 um, about 130 within 15 um
     - 0.73 to 62.94 um, at most 49 within 15 um
   * - core pins, span
     - 34.86 to 39.95 um
     - 32.70 to 41.05 um
   * - setup WNS, SS, placed (ideal clock)
     - +225.8 ps
     - +243.1 ps
   * - setup WNS, SS, after the tree
     - +226.4 ps
     - +218.6 ps
   * - global route overflow
     - 0
     - 1 track on one M2 edge, within the raw capacity
   * - setup WNS and hold, global route
     - +261.9 ps, +15.0 ps
     - +243.3 ps, +7.8 ps
   * - router violations
     - 0 (5 passes)
     - 0 (5 passes)
   * - setup WNS and hold, extracted (flow)
     - +275.8 ps, +13.6 ps
     - +257.1 ps, +13.0 ps
   * - signal wire length
     - 64,648 um
     - 69,414 um

The wider spread costs the partition 7% of wire and about 19 ps of setup on
its worst path, which is still the port path from ``core_axon_ready``. The
global route's single overflowing edge lies in the logic column at
(31.9, 60.4), away from the pins, and the detailed router closed it.

Sign-off
--------

Run ``signoff-3`` (``signoff run signoff/core_slice.toml``) passed every
check but ``record``, since the wire length had moved by more than 2% from
``runs/signoff.csv``::

  FAIL  record       15 of 16 items passed, 0 s
          fail wire_length_um: 69414, recorded as 64648 (within 1.29e+03)

Run ``signoff-4`` (``signoff run signoff/core_slice.toml --record``) wrote
the new figures and passed::

  PASS  routing      6 of 6 items passed, 97 s
  PASS  slack        36 of 36 items passed, 104 s
          note: paths that touch fakeram_256x64 are estimates: the timing views are typical only
  PASS  lvs          7 of 7 items passed, 136 s
  PASS  clocks       10 of 10 items passed, 194 s
  PASS  ir           2 of 2 items passed, 308 s
  PASS  drc          3 of 3 items passed, 326 s
          note: the deck ran on 36 of the die's 91 windows; --seed draws others
  figures: bench_egress_rate=1 bench_filter_rate=1 synth_cells=5414 die_area_um2=8210.1 core_area_um2=8182.4 cell_area_um2=1388.1 wire_length_um=69414 power_mw=23.946 period_ns=1.176 setup_slack_ns=0.25965 hold_slack_ns=0.011994 timed_endpoints=10298 exceptions=2 excepted_endpoints=0
  SIGNOFF PASS core_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - ``signoff-2``
     - ``signoff-4``
     - bound
   * - setup slack, func, SS
     - +278.4 ps
     - +259.6 ps (``core_axon_ready`` to ``u_axon_queue/storage[2][3]``)
     - 0
   * - hold slack, func and shift, FF
     - +12.9 ps
     - +12.0 ps (``scan_in[0]`` into ``u_egress_queue``)
     - 0
   * - port register skew, SS
     - 6.2 ps
     - 3.1 ps
     - 58.8 ps
   * - clock slew at registers, TT
     - 23.6 ps
     - 23.8 ps
     - 60 ps
   * - IR drop, VDD and VSS
     - 0.46% and 0.52%
     - 0.54% and 0.79%
     - 1.0%
   * - power on the workload, TT
     - 23.95 mW
     - 23.95 mW
     -

The DRC deck ran on 36 of the 91 windows of one draw only, and the VSS drop
now peaks at an output buffer under the north pins (19.09, 127.98), still
within the partition's share of 1%.
