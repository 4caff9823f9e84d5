Runs
====

Runs of the partition ``core_slice``. Setup WNS and TNS are at SS, hold at FF,
both in the functional mode; a figure in brackets was taken at another corner
or with an ideal clock, as its note says. Overflow is that of global routing,
DRC the markers that the sign-off judges. Area is the core and the cell area
(taps, fill and SRAMs aside). Each run that decided something has a record
of its own.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area um2 (core, cells)
     - record
   * - ``synth-32``
     - placed, ``EGRESS_DEPTH`` 32
     - +193.2 ps (ideal clock)
     - 0
     - (+17.1 ps at SS, ideal clock)
     -
     -
     - 7,652
     - ``place-48``
   * - ``place-48``
     - placed, ``EGRESS_DEPTH`` 48
     - +225.8 ps (ideal clock)
     - 0
     - (+15.7 ps at SS, ideal clock)
     -
     -
     - 8,182, 1,247
     - ``place-48``
   * - ``route-1``
     - GDS and routed views
     - +276.6 ps
     - 0
     - +13.6 ps
     - 0
     - router 0
     - 8,182, 1,391
     - ``route-1``
   * - ``signoff-1``
     - whole sign-off of ``route-1``: FAIL (structure, drc)
     - +278.9 ps
     - 0
     - +12.5 ps
     - 0
     - 9 (V1.S.3, 36 of 91 windows)
     - 8,182, 1,391
     - ``route-1``
   * - ``route-2``
     - GDS and routed views, V1 kept off the grid vias
     - +275.8 ps
     - 0
     - +13.6 ps
     - 0
     - router 0
     - 8,182, 1,391
     - ``route-2``
   * - ``signoff-2``
     - whole sign-off of ``route-2``: PASS
     - +278.4 ps
     - 0
     - +12.9 ps
     - 0
     - 0 (three draws of 36 of 91 windows)
     - 8,182, 1,391
     - ``route-2``
