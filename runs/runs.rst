Runs
====

Runs of the partition ``core_slice`` and of the top ``spike_hub``, whose
names begin with ``top-``. Setup WNS and TNS are at SS, hold at FF, both in
the functional mode; a figure in brackets was taken at another corner or with
an ideal clock, as its note says. Overflow is that of global routing, in
tracks over the router's adjusted capacity, DRC the markers that the
sign-off judges. Area is the core and the cell area (taps, fill, SRAMs and
partitions aside). Each run that decided something has a record of its own.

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
   * - ``route-3``
     - GDS and routed views, pins 0.384 um long and 0.288 um apart
     - +257.1 ps
     - 0
     - +13.0 ps
     - 1
     - router 0
     - 8,182, 1,388
     - ``route-3``
   * - ``signoff-3``
     - whole sign-off of ``route-3``: FAIL (record)
     - +259.6 ps
     - 0
     - +12.0 ps
     - 1
     - 0 (36 of 91 windows)
     - 8,182, 1,388
     - ``route-3``
   * - ``signoff-4``
     - whole sign-off of ``route-3`` with ``--record``: PASS
     - +259.6 ps
     - 0
     - +12.0 ps
     - 1
     - 0 (36 of 91 windows)
     - 8,182, 1,388
     - ``route-3``
   * - ``top-route-1``
     - top routed with the ``route-3`` views, fill, final views and GDS
     - +98.4 ps
     - 0
     - +9.9 ps
     - 162
     - router 0
     - 92,475, 5,612
     - ``top-route-1``
   * - ``top-signoff-1``
     - whole sign-off of the top before the feed pairs, stopped in drc:
       FAIL (structure, ir)
     -
     -
     -
     - 26
     - not finished
     - 92,475, 5,605
     - ``top-route-1``
   * - ``top-signoff-2``
     - whole sign-off of ``top-route-1``: FAIL (ir, record), drc open
     - +98.2 ps
     - 0
     - +9.9 ps
     - 162
     - 180 (M6.W.2 166, V1.S.3 14; 193 of 961 windows)
     - 92,475, 5,612
     - ``top-route-1``

   * - ``route-4``
     - partition with supply windows and grid cut clearance, routed views
     - +227.2 ps
     - 0
     - +12.6 ps
     - 3
     - router 0
     - 8,182, 1,381
     - ``route-4``
   * - ``signoff-5``
     - whole sign-off of the first ``route-4`` layout: FAIL (routing,
       electrical)
     - +239.5 ps
     - 0
     - +10.8 ps
     - 3
     - 0 (36 of 91 windows)
     - 8,182, 1,381
     - ``route-4``
   * - ``signoff-7``
     - whole sign-off of ``route-4`` with pin access, kept port buffers and
       rows kept by the clearance, with ``--record``: PASS
     - +238.6 ps
     - 0
     - +10.8 ps
     - 3
     - 0 (36 of 91 windows; three more draws clean)
     - 8,182, 1,389
     - ``route-4``
   * - ``top-grid-1``
     - power and IR only, on the grid of windows and five feed pairs
     - 
     - 
     - 
     - 
     - 
     - 92,475
     - ``top-route-2``
   * - ``top-route-2``
     - top on the windows, chains by clock leaf, grid cut clearance
     - +69.1 ps (flow)
     - 0
     - +12.6 ps (flow)
     - 96
     - router 0
     - 92,475
     - ``top-route-2``
   * - ``top-signoff-3``
     - whole sign-off of ``top-route-2`` with ``--record``: FAIL (ir,
       electrical)
     - +92.0 ps
     - 0
     - +9.5 ps
     - 96
     - 0 (193 of 961 windows)
     - 92,475, 5,248
     - ``top-route-2``
   * - ``top-route-3``
     - two pairs in every vertical channel, kept port buffers
     - +40.3 ps (flow)
     - 0
     - +10.5 ps (flow)
     - 277
     - router 0
     - 92,475
     - ``top-route-3``
   * - ``top-signoff-4``
     - whole sign-off of ``top-route-3`` with ``--record``: every check
       passes; FAIL only on the stale IR rows of the pending list
     - +80.4 ps
     - 0
     - +12.9 ps
     - 277
     - 0 (193 of 961 windows)
     - 92,475, 5,222
     - ``top-route-3``
   * - ``eco-b0-2``
     - B0 by ECO on the partition of ``signoff-7``: 96 cells added, 53
       removed, none moved; the B0 top from ``top-route-3``
     - +71.9 ps (flow)
     - 0
     - +12.7 ps (flow)
     -
     - router 0
     - 8,182
     - ``eco-b0-2``
   * - ``b0-signoff-1``
     - whole sign-off of the B0 partition with ``--record``: PASS
     - +83.7 ps
     - 0
     - +10.7 ps
     -
     - 0 (36 of 91 windows)
     - 8,182, 1,394
     - ``eco-b0-2``
   * - ``b0-top-signoff-1``
     - whole sign-off of the B0 top with ``--record``: PASS
     - +80.4 ps
     - 0
     - +12.9 ps
     - 277
     - 0 (193 of 961 windows)
     - 92,475, 5,222
     - ``eco-b0-2``
   * - ``release-1``
     - ``--release`` runs of all four configurations: SIGNOFF PASS each
     - as recorded
     - 0
     - as recorded
     -
     - 0
     -
     - ``release-1``
   * - ``top-scan-1``
     - GDS, balanced scan chains (37 chains, longest 726 flops)
     - +27.1 ps (flat)
     - 0
     - +5.3 ps (flow)
     - 657
     - router 0
     -
     - ``top-scan-1``
   * - ``signoff-8``
     - whole sign-off of the partition with the scan input budget of
       553 ps: PASS
     - +240.7 ps
     - 0
     - +12.9 ps
     -
     - 0
     -
     - ``top-scan-1``
   * - ``top-route-4``
     - GDS with pin buffers, broadcast and reset trees and budget views
     - -1.1 ps (flat); +32.1 ps (sign-off, views)
     - not recorded
     - +13.7 ps (sign-off)
     - not recorded
     - router 0
     -
     - ``top-route-4``
   * - ``signoff-9``
     - whole sign-off of the partition with the budgets derived from
       ``top-route-4``: PASS
     - +244.9 ps
     - 0
     - +6.4 ps
     -
     - 0
     - 8,182, 1,386
     - ``top-route-5``
   * - ``top-route-5``
     - GDS on the partition of ``signoff-9``
     - -3.8 ps (flow and flat)
     - -3.8 ps
     - +7.9 ps
     - 447
     - router 0
     -
     - ``top-route-5``
   * - ``top-route-6``
     - repair closes ends within reach; detoured partition-pin nets routed
       again
     - -4.7 ps
     - -13.4 ps
     - +8.7 ps
     - not recorded
     - router 0
     -
     - ``top-route-5``
   * - ``top-route-7``
     - repair on the routed database
     - -5.4 ps
     - -15.5 ps
     - +8.6 ps
     - not recorded
     - router 0
     -
     - ``top-route-5``
   * - ``top-route-8``
     - ``scan_en`` bounded by the shift period in the flow's constraints
     - +86.6 ps (flow and flat); +108.0 ps (sign-off)
     - 0
     - +14.0 ps
     - not recorded
     - router 0
     -
     - ``top-route-5``
   * - ``top-route-9``
     - core budget 650 ps, the partition's core pins held to their span
     - +6.9 ps (flow and flat)
     - 0
     - +13.2 ps
     - 66
     - router 0
     - 92,475, see ``release-2``
     - ``top-route-5``
   * - ``top-route-10``
     - the held buffers' output nets named apart; same timing as
       ``top-route-9``
     - +6.9 ps (flow and flat); +31.3 ps (sign-off)
     - 0
     - +13.2 ps (flow), +12.9 ps (sign-off)
     - 66
     - router 0
     - as ``top-route-9``
     - ``top-timing-1``
   * - ``top-route-11``
     - grid via arrays narrowed, not removed, where a rail would reach over
       4 um; the layout of release 1.1
     - +17.1 ps (flow and flat); +33.9 ps (sign-off)
     - 0
     - +13.6 ps (flow), +13.2 ps (sign-off)
     - 66
     - router 0
     - 92,475, see ``release-2``
     - ``top-route-5``
   * - ``signoff-10``
     - whole sign-off of the partition with the core budget of 650 ps, in
       ``make signoff`` from a clean checkout, ``--record``: PASS
     - +162.6 ps
     - 0
     - +13.4 ps
     -
     - 0 (47 of 91 windows in five draws, by the first window count)
     - 8,182, 1,382
     - ``release-2``
   * - ``top-signoff-5``
     - whole sign-off of the top of ``top-route-11``, same ``make signoff``:
       PASS
     - +33.9 ps
     - 0
     - +13.2 ps
     - 66
     - 0 (288 of 961 windows in three draws by the first window count,
       322 by the corrected one of ``release-3``)
     - 92,475, 5,626
     - ``release-2``
   * - ``b0-signoff-2``
     - B0 by ECO on the partition of ``signoff-10`` (101 cells added, 55
       removed, none moved), whole sign-off: PASS
     - +86.4 ps
     - 0
     - +13.4 ps
     -
     - 0
     - 8,182, 1,387
     - ``release-2``
   * - ``b0-top-signoff-2``
     - whole sign-off of the B0 top: PASS
     - +33.9 ps
     - 0
     - +13.2 ps
     - 66
     - 0
     - 92,475, 5,626
     - ``release-2``
   * - ``release-2``
     - ``--release`` runs of the four configurations
     - as recorded
     - 0
     - as recorded
     -
     - 0
     -
     - ``release-2``
   * - ``top-timing-2``
     - the top of ``top-route-11`` through the budget views and the boundary
       check's output reading; no layout
     - -114.1 ps (budget views, ``u_row1/g_slice[3]`` clock gate enable)
     - not recorded
     -
     -
     -
     -
     - ``top-timing-2``
   * - ``signoff-11``
     - whole sign-off of the partition with the derived output budgets (620
       and 680 ps), ``make signoff`` from a clean checkout, ``--record``:
       PASS
     - +212.8 ps
     - 0
     - +11.4 ps
     -
     - 0 (53 of 91 windows in four draws)
     - 8,182, 1,377
     - ``release-3``
   * - ``top-route-12``
     - GDS on the partition of ``signoff-11``, budget views with the derived
       output budgets; the layout of release 1.1
     - +46.6 ps (flow and flat); +63.9 ps (sign-off)
     - 0
     - +13.8 ps (flow), +11.9 ps (flat), +13.4 ps (sign-off)
     - 22
     - router 0
     - 92,475, 5,511
     - ``release-3``
   * - ``top-signoff-6``
     - whole sign-off of the top of ``top-route-12``, same ``make signoff``:
       PASS
     - +63.9 ps
     - 0
     - +13.4 ps
     - 22
     - 0 (555 of 961 windows in eight draws)
     - 92,475, 5,511
     - ``release-3``
   * - ``b0-signoff-3``
     - B0 by ECO on the partition of ``signoff-11`` (100 cells added, 50
       removed, none moved), whole sign-off, ``--record``: PASS
     - +75.1 ps
     - 0
     - +11.5 ps
     -
     - 0
     - 8,182, 1,382
     - ``release-3``
   * - ``b0-top-signoff-3``
     - whole sign-off of the B0 top, ``--record``: PASS
     - +63.9 ps
     - 0
     - +13.4 ps
     - 22
     - 0
     - 92,475, 5,511
     - ``release-3``
   * - ``top-timing-3``
     - the worst register path of the top of ``top-route-12`` in sign-off's
       report and in the flow's timer on both extractions; no layout
     - +46.6 ps (flow's extraction), +63.4 ps (sign-off's), +63.9 ps
       (sign-off)
     - 0
     -
     -
     -
     -
     - ``top-timing-3``
   * - ``release-3``
     - ``make signoff SIGNOFF_ARGS=--release`` of the four configurations
       on the layouts of ``signoff-11``, ``top-route-12`` and the ECO
     - as recorded
     - 0
     - as recorded
     -
     - 0
     -
     - ``release-3``
   * - ``clean-build-1``
     - ``make signoff`` from a clean checkout of commit ``ecde292`` with an
       empty ``build/``, end to end: four SIGNOFF PASS and every own check;
       the layouts of ``release-3``, byte for byte in their DEF
     - +212.8 ps (``core_slice``), +63.9 ps (``spike_hub``)
     - 0
     - +11.4 ps, +13.4 ps
     - 22
     - 0
     - as ``release-3``
     - ``clean-build-1``
   * - ``top-hold-1``
     - the top's hold buffers counted by path on the layout of
       ``top-route-12``; a copy from the tree onward with hold repair held
       off after the tree
     - +56.7 ps (the copy's flow)
     - 0
     - +8.2 ps (the copy's flow)
     -
     -
     -
     - ``top-hold-1``
   * - ``top-accounting-1``
     - the top's placed cells by origin at each stage and its power by class,
       on the layout of ``top-route-12``; no layout
     - +63.9 ps (sign-off)
     - 0
     - +13.4 ps
     -
     -
     - 92,475, 5,511
     - ``top-accounting-1``
   * - ``top-route-13``
     - hold floors, delay cells for hold, no noise buffering over the
       partitions, planned ``scan_en`` tree, queue regions; flow's final report
     - +46.9 ps (flow)
     - 0
     - +0.8 ps (flow)
     -
     -
     - 92,475, 5,009
     - ``top-recovery-1``
   * - ``top-route-14``
     - row queues 70 ps and mesh input units 50 ps early, leakage recovery;
       partial sign-off (power, drop, slack, electrical: 5 slews over)
     - +31.9 ps
     - 0
     - +13.8 ps
     -
     -
     - 92,475, 4,898
     - ``top-recovery-1``
   * - ``top-route-15``
     - row queues 40 ps early, tree of strong buffers; flow's final report
     - +40.4 ps (flow)
     - 0
     - +11.1 ps (flow)
     -
     -
     - 92,475, 4,898
     - ``top-recovery-1``
   * - ``top-route-16``
     - three strap pairs a vertical channel, slew margin from placement, hold
       margin 10 ps; partial sign-off (drop 1.17% and 1.07%)
     - -25.7 ps (flow)
     -
     - -6.2 ps (flow)
     -
     -
     - 92,475, 5,201
     - ``top-recovery-1``
   * - ``top-route-17``
     - as ``top-route-16`` with the queues 40 ps early; stopped after the tree
       (83.8 ps of skew)
     -
     -
     -
     -
     -
     -
     - ``top-recovery-1``
   * - ``top-route-18``
     - two strap pairs, chains led from later leaves to earlier ones; flow's
       final report
     - +10.5 ps (flow)
     - 0
     - +10.3 ps (flow)
     -
     -
     - 92,475, 5,032
     - ``top-recovery-1``
   * - ``top-route-19``
     - clock trunks' layers set for global routing; the same database as ``top-
       route-18``, byte for byte
     - +10.5 ps (flow)
     - 0
     - +10.3 ps (flow)
     -
     -
     -
     - ``top-recovery-1``
   * - ``top-route-20``
     - tree alone on the placement of ``top-route-18``, hold margins of 15 ps
       and 10 ps (82.5 ps of skew either way)
     -
     -
     -
     -
     -
     -
     - ``top-recovery-1``
   * - ``top-route-21``
     - slew margin from global routing on, chains as stitched; partial sign-off
       (drop 1.75% and 1.52%, two slews 1% over), flat, boundary and clock
       checks pass
     - +30.8 ps
     - 0
     - +13.7 ps
     -
     -
     - 92,475, 4,911
     - ``top-recovery-1``
   * - ``top-route-22``
     - three strap pairs a vertical channel; partial sign-off (drop 0.72% and
       0.82%), flat and boundary checks pass
     - +24.2 ps (flow)
     - 0
     - +14.2 ps (flow)
     -
     -
     - 92,475, 4,990
     - ``top-recovery-1``
   * - ``top-route-23``
     - two strap pairs, clock buffers kept apart, slew margin 20%; partial
       sign-off (drop 1.38% and 1.45%, electrical passes)
     - +31.3 ps (flow)
     - 0
     - +12.0 ps (flow)
     -
     -
     -
     - ``top-recovery-1``
   * - ``top-route-24``
     - a row's four queues over the two middle columns; stopped in detailed
       placement (no room)
     -
     -
     -
     -
     -
     -
     - ``top-recovery-1``
   * - ``top-route-25``
     - as ``top-route-24`` with three strap pairs; stopped in detailed
       placement
     -
     -
     -
     -
     -
     -
     - ``top-recovery-1``
   * - ``signoff-12``
     - whole sign-off of the partition laid out again under its hold floors,
       ``--record``: PASS
     - +212.9 ps
     - 0
     - +11.9 ps
     -
     - 0
     - 8,182, 1,378
     - ``release-4``
   * - ``top-signoff-7``
     - whole sign-off of the top of release 1.2, ``--record``: PASS
     - +44.6 ps
     - 0
     - +13.7 ps
     -
     - 0
     - 92,475, 4,848
     - ``release-4``
   * - ``b0-signoff-4``
     - B0 partition by ECO on ``signoff-12`` (97 cells added, 50 removed, none
       moved), whole sign-off, ``--record``: PASS
     - +79.1 ps
     - 0
     - +12.0 ps
     -
     - 0
     - 8,182, 1,383
     - ``release-4``
   * - ``b0-top-signoff-4``
     - whole sign-off of the B0 top, ``--record``: PASS
     - +44.6 ps
     - 0
     - +13.7 ps
     -
     - 0
     - 92,475, 4,848
     - ``release-4``
   * - ``release-4``
     - ``make signoff SIGNOFF_ARGS=--release`` of the four configurations on
       the recorded layouts, then ``make handoff``
     - as recorded
     - 0
     - as recorded
     -
     - 0
     -
     - ``release-4``
   * - ``spares-1``
     - base partition with twelve spare groups; whole sign-off: FAIL (record
       only, 28 passed)
     - +184.9 ps
     - 0
     - +14.3 ps
     -
     - 0
     - 8,182, 1,435
     - ``spares-1``
   * - ``top-spares-1``
     - the top's floorplan and global placement with fifteen spare groups;
       floorplan check and scan shift pass
     -
     -
     -
     -
     -
     - (cells 4,637, global placement)
     - ``top-spares-1``
   * - ``top-wire-1``
     - the top's routed wire length by net class, releases 1.1 and 1.2
       rebuilt in clean clones; the row queues' wiring grew by 160,070 um
     - (+44.6 ps, sign-off slack check of the release 1.2 clone)
     - 0
     - (+13.7 ps)
     -
     -
     - 92,475, 4,848
     - ``top-wire-1``
   * - ``spares-2``
     - base partition with spares laid out again beside release 1.2 rebuilt;
       whole sign-off with ``--record``: PASS, 28 checks
     - +184.9 ps
     - 0
     - +14.3 ps
     -
     - 0
     - 8,182, 1,435
     - ``spares-2``
   * - ``eco-b0-3``
     - B0 ECO on the base with spares, 100 cells added, no spare taken;
       ``--record`` of the figures that moved (partial run)
     - +85.2 ps
     - 0
     - +14.3 ps
     -
     - 0
     - 8,182, 1,440
     - ``eco-b0-3``
   * - ``eco-b1-1``
     - B1 metal-only ECO on B0, 18 spares wired, four attempts; ``--record``
       of the main figures (partial run)
     - +85.8 ps
     - 0
     - +14.3 ps
     -
     - 0
     - 8,182, 1,440
     - ``eco-b1-1``
   * - ``top-spares-2``
     - base top with fifteen spare groups, routed; whole sign-off with
       ``--record``: PASS, 29 checks
     - +34.2 ps
     - 0
     - +14.6 ps
     -
     - 0
     - 92,475, 4,912
     - ``top-spares-2``
   * - ``bench-b1-1``
     - B1 benches, coverage, mutants and fault copies of both levels
       (``make bench-b1``, ``bench-b1-fault``, ``bench-b1-sim``,
       ``bench-b1-figures``): all pass
     -
     -
     -
     -
     -
     -
     - ``bench-b1-1``
   * - ``release-5``
     - ``make signoff RUN=release-5 SIGNOFF_ARGS="--release -j 8"`` of the
       six configurations from a clean checkout of ``47fdfbf``, then ``make
       handoff``: every step passed in 141.6 minutes
     - as recorded
     - 0
     - as recorded
     -
     - 0
     - as recorded
     - ``release-5``
   * - ``eco-b1-2``
     - B1 metal-only ECO with the flag flop stitched into partition chain 2;
       whole sign-off of ``core_slice-b1`` and ``spike_hub-b1`` with
       ``--record``: PASS, 29 and 30 checks
     - +81.4 ps
     - 0
     - +11.7 ps
     -
     - 0
     - 8,182, 1,440
     - ``eco-b1-2``
   * - ``release-6``
     - ``make signoff RUN=release-6 SIGNOFF_ARGS="--release -j 8"`` of the
       six configurations from a clean checkout of ``5bf7c13``, then ``make
       handoff``: every step passed in 150.0 minutes
     - as recorded
     - 0
     - as recorded
     -
     - 0
     - as recorded
     - ``release-6``
