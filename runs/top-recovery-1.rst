Run top-recovery-1: the top's area, hold, scan_en, queues, leakage and drop
============================================================================

Release 1.2 recovers the cells, leakage and margin that the top of release
1.1 carries (run record ``top-accounting-1``). The RTL, the partition's
layout flow and the benches are unchanged. The runs below took the top from
the partition views of release 1.1 through the flow to the routed database,
each from the stage that its change touched, and were judged on the flow's
final reports (setup at SS, hold at FF, routed views), on ``make
cell-accounting``'s classes, and for some on partial sign-off runs (power,
drop, electrical and slack checks) and the own flat, boundary and clock
checks. Runs ``top-route-21`` and later used the flow's default of four
threads, as ``make signoff`` does; ``top-route-21`` was built twice, from its
floorplan and from an earlier placement, with the same tree and the same
hold buffers. The figures of the release itself come from run
``release-4``.

Changes kept
------------

In the order of the accounting's ranking:

- Noise buffering over the partitions. The repair of design limits after
  global routing buffered 5,665 nets into or over the partitions for edges
  that no sign-off limit asks for (6,898 buffers in release 1.1). A setting
  of the place-and-route tool in ``tools/repair_settings.tcl`` turns that
  kind of repair off. Slew and capacitance limits are still repaired, with a
  fifth of each slew limit kept in hand from global routing on
  (``HUB_ROUTE_SLEW_MARGIN``): without a margin sign-off read five pins up
  to 12% over 320 ps (run ``top-route-14``), with 10% two pins 1% over (run
  ``top-route-21``), with 20% none.
- Hold floors at the partition's outputs (Partition port budgets, section
  Output hold floors): 35 ps at the core outputs, 25 ps at the tree and
  table outputs, 20 ps at ``scan_out``, held by the partition's own
  sign-off and stated in the budget views. The partition is laid out again
  from the same netlist under them.
- Delay cells for hold repair. The platform bars every ``xp`` cell, the
  ``HB`` delay cells among them, and hold repair strung up to nine
  ``BUFx2`` on one input; the RVT delay cells are freed for the top's
  repairs (``flow/spike_hub/hold_cells.tcl``).
- ``scan_en`` by a planned tree (``flow/spike_hub/scan_enable_tree.tcl``,
  Integration, section Pin buffers and trees), built after the clock tree
  and held from the repairs. In release 1.1 the placement's repair had
  buffered the 7,528-load net with 646 buffers in up to 19 levels, and the
  repair of design limits after global routing grew it to 1,218 buffers and
  up to 47 levels; its hold repair added 14 buffers. The flow times
  ``scan_en`` as the own flat timing's ``transition`` mode does, bounded by
  the shift period with a minimum of 0.
- The row queues and their credit returns by region beside the partition
  that they serve (``flow/spike_hub/queue_regions.tcl``).
- The clock tree of the strong buffers alone, without inverters, the row
  queues' registers planned 40 ps early, and four free sites on each side of
  every clock buffer.
- Leakage recovery after routing (``flow/vt_recovery.tcl``): SLVT cells with
  setup slack to spare go to RVT from 150 ps and to LVT from 50 ps of slack,
  none left under 40 ps, timed on the routed parasitics at both corners; the
  flavours share outline and pins, so no wire changes.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change against the one before
     - placed logic cells
     - hold buffers
     - SLVT
     - flow setup, hold (ps)
   * - ``top-route-12`` (release 1.1)
     -
     - 35,222
     - 2,879
     - 14.0%
     - +46.6, +13.8
   * - ``top-route-13``
     - noise buffering off, floors, delay cells, ``scan_en`` tree, queue
       regions
     - 30,392
     - 4,471
     - 8.4%
     - +46.9, +0.8
   * - ``top-route-14``
     - row queues 70 ps and mesh input units 50 ps early, leakage recovery
     - 28,452
     - 2,535
     - 3.1%
     - +18.1, +15.1
   * - ``top-route-15``
     - mesh input units at their place, row queues 40 ps early, strong
       clock buffers alone
     - 27,679
     - 2,275
     - 2.3%
     - +40.4, +11.1
   * - ``top-route-16``
     - row queues 70 ps early, three strap pairs in each vertical channel,
       slew margin 10% from placement on, hold margin 10 ps
     - 31,507
     - 5,523
     - 3.9%
     - -25.7, -6.2
   * - ``top-route-18``
     - two strap pairs, row queues 40 ps early, chains led from later leaves
       to earlier ones
     - 29,547
     - 3,805
     - 2.8%
     - +10.5, +10.3
   * - ``top-route-21``
     - the slew margin from global routing on, chains as stitched, hold
       margin 15 ps
     - 28,003
     - 2,393
     - 2.3%
     - +30.4, +13.6
   * - ``top-route-22``
     - three strap pairs in each vertical channel
     - 28,919
     - 2,720
     - 2.5%
     - +24.2, +14.2
   * - ``top-route-23``
     - two strap pairs, clock buffers kept apart, slew margin 20%
     - not counted
     - 2,359 (repair logs)
     - 2.0%
     - +31.3, +12.0
   * - release 1.2 (``release-4``)
     - the queues' regions removed before the tree
     - 27,744
     - 2,094
     - 1.6%
     - +39.4, +13.1

What the runs showed:

- The queues beside their partitions (``top-route-13``): the 160 um wire
  from a partition to its queue had given the hold that the queue's late
  clock gate asked for, and 1,941 hold buffers then stood in front of the
  queues. Planning the queues' registers early took that class to 511 at
  70 ps and 829 at 40 ps.
- Early registers move the reference of the port budgets
  (``top-route-14``): the budgets count from the mean clock arrival of the
  top's registers, so planning the input units early moved the mean with
  them, took 28 ps from the mesh outputs' setup and gave the core inputs
  into the partitions 392 hold buffers.
- The tree builder's result follows the placement closely. The slew margin
  of the placement's repair gave a placement whose tree had 83 ps of skew
  and registers 163 ps to 198 ps apart, against 43 ps and 144 ps
  (``top-route-16``, ``-18``, ``-20``; run ``top-route-20`` built only the
  tree, with hold margins of 15 ps and 10 ps, and read the same). On that
  tree, leading each chain from later leaves to earlier ones
  (``top-route-18``) took the shift class from 433 to 267, but on global
  routes branches of one input unit read up to 88 ps apart and 1,262 hold
  buffers went onto functional paths. Setting the layers of the clock
  trunks for global routing changed nothing, byte for byte (run
  ``top-route-19``).
- Three strap pairs in every vertical channel (``top-route-22``) took the
  top's drop to 0.72% on ``VDD`` and 0.82% on ``VSS``, but its placement gave
  a tree of 51 ps of skew, 327 hold buffers more and 6 ps less setup than
  ``top-route-21``. Clock buffers kept apart (``top-route-23``) took the drop
  of two pairs from 1.75% and 1.52% to 1.38% and 1.45%, with the setup and
  hold buffers of ``top-route-21``, and were taken.
- The release build (run record ``release-4``) removed the queues' regions
  before the tree, since sign-off's placement check failed on repair buffers
  inside them. Without the regions the tree came out with 24.7 ps of skew,
  and the top with 2,094 hold buffers and +44.6 ps of setup in sign-off: the
  regions had kept the tree's buffers out of the central channel, which
  explains the tree's dependence on the placement above.
- The four queues of a row side by side over the two middle columns, which
  would shorten the row's select paths across the die, left 57% of each
  region to the queue, and the legaliser found no room for the placement
  (runs ``top-route-24`` and ``-25``, stopped in detailed placement).

Setup at the top
----------------

Sign-off read the top's worst setup at +30.8 ps on the layout of
``top-route-21`` (partial sign-off run), and +44.6 ps on that of release 1.2,
against +63.9 ps in release 1.1: the recovery spent 19.3 ps of it, within
the 20 ps allowed. The worst paths now run from the row queues' heads and
the row arbiter's mask register to the row's output register
(``u_row*/row_flit``), through the select of the four queue heads, which
stand beside their partitions across the die instead of beside the arbiter.
On the release layout the flow and flat timing read +39.4 ps and sign-off
+44.6 ps.

Drop
----

The worst static drop of release 1.1, 1.80% at a clock leaf buffer at the
north edge of the central channel, moved with the tree into the central
vertical channel, where the tree gathers its leaf buffers near its root:
1.52% on ``VDD`` and 1.72% on ``VSS`` in ``top-route-14``, worst at five leaf
buffers within 1.3 um on one rail at (148, 185.8) um, and 1.75% and 1.52% in
``top-route-21``.
Three strap pairs in every vertical channel took it to 0.72% and 0.82%
(``top-route-22``) at a cost in hold buffers and setup; four free sites on
each side of every clock buffer took it to 1.38% and 1.45%
(``top-route-23``), and were kept. On the layout of release 1.2 the drop is
1.11% on ``VDD`` and 1.26% on ``VSS`` (run ``top-signoff-7``), worst at
``clkbuf_leaf_9_spike_clk`` at (191.4, 166.1) um and in the central vertical
channel at (153.5, 185.8) um.
