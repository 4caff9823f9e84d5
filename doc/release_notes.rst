Release notes
=============

The hub is released in three revisions of one design. The base revision is
laid out from the frozen RTL. Stepping B0 adds wildcard subscriptions and is
made by a scripted ECO on the routed base partition, and the B0 top is the
base top with the B0 partition merged into its GDS. Stepping B1 keeps
wildcard entries from hitting packets of the hub's own cluster and is made
as a metal-only ECO on B0's routed partition, with the spare cells that
release 1.3 adds to the base layouts.

A release ships both levels of each revision from the layouts that the flow
of one commit builds. Each sign-off configuration is run once with
``--record``, which writes its figures to ``runs/signoff.csv`` (whole, or
limited to the checks that give the figures), and once whole with
``--release``, which compares its figures with that record and allows
nothing open. ``make handoff`` then writes the hand-off views (Integration,
section Hand-off views). Both runs and the hand-off are given the name of
the release's run record (``RUN=NAME``), which the hand-off manifests name
for every file. Every figure below names the run that gave it, and
each run is listed in the run table with the record that describes it.

.. list-table::
   :header-rows: 1

   * - release
     - layouts
     - revisions
     - run record
     - state
   * - 1.4
     - flow of commit ``5bf7c13``
     - base, B0, B1 with its flag flop on a scan chain
     - ``release-6``
     - signed off at both levels
   * - 1.3
     - flow of commit ``47fdfbf``
     - base and B0 with spare cells, B1
     - ``release-5``
     - signed off at both levels
   * - 1.2
     - flow of commit ``c2cc15d``
     - base, B0
     - ``release-4``
     - signed off at both levels
   * - 1.1
     - flow of commit ``7d694c9``, buildable from commit ``d4c8771``
     - base, B0
     - ``release-3``, ``clean-build-1``
     - signed off at both levels
   * - 1.0
     - flow of commit ``159611e``, buildable from commit ``4b870ba``
     - base, B0
     - ``release-1``
     - signed off at both levels

Release 1.4
-----------

Release 1.4 puts B1's own-cluster flag flop on a scan chain. In release 1.3
the flag sat in a spare flop whose SI and SE stayed tied, so scan neither
loaded nor observed it, nor the compare cells ahead of it, in any of the
eight partitions, and the floorplan checks and the chain trace passed it.
Those checks now exempt only untaken spare flops (Specification, section
Spare flops and scan), and B1's metal change stitches the flag's flop into
partition chain 2 between two neighbouring chain flops (run ``eco-b1-2``).
B1's partition chain 2 holds 591 flops and comes out inverted, and the B1
top's chains ``4s+2`` hold 727 flops. The base and B0 layouts are those of
release 1.3. The B1 masks still differ from B0's on M1 to M5 and V1 to V4;
18 nets are added and 21 rerouted. Run ``release-6`` rebuilt every layout
of the three revisions from a clean checkout of commit ``5bf7c13`` and passed
the sign-off of all six configurations with the release bars, every own
check and the spare inventory in one pass, and ``make handoff`` wrote the
views of all three revisions.

Release 1.3
-----------

Release 1.3 puts spare cells into the base layouts of both levels, lays out
the base and B0 again on them, and adds a third revision, stepping B1, made
as a metal-only ECO on B0's routed partition. Release 1.2 stays buildable
from its commit (``c2cc15d``), since the commits from ``b08775e`` on change
the base partition's floorplan stage.

Spare cells
~~~~~~~~~~~

The plan is in the Specification, section Spare cells. The partition holds
twelve groups of 20 cells (240 cells, 29.4 um2): two low-threshold groups at
the tag macros' read pins and ten on a 20 um grid. The top holds fifteen
groups (300 cells, 36.7 um2) in its channels: two in the router's cross,
eleven along the middle channel where the row arbiters, the configuration
registers and the down tree lie, and one in each side channel. The groups
are placed and fixed after the tap cells. Their inputs are tied by a tie
cell of their own, their outputs are open, and the spare flops stay off the
scan chains. ``make spare-inventory`` lists every group of every revision at
both levels with its used cells.

The spares cost the base partition 28.0 ps of setup slack on a port path and
57.0 um2 of cells, because the tree builder made a tree two levels deeper
around the fixed groups and the repair added 108 hold cells (run
``spares-2``, against release 1.2 rebuilt). They cost the top 10.4 ps of
setup slack on a row select path and 0.6 points of static drop on VSS,
where fifteen of the tree's buffers gathered in two rows beside the north
cross group (run ``top-spares-2``). The top's hold buffers fell from 2,094
to 1,743 and its wire length grew by 1.4%, spread over every class.

.. image:: images/release-1.3/core_slice.png
   :width: 160
   :alt: routed base partition of release 1.3

The routed base partition with its spare groups (run ``release-5``).

Stepping B0 on the new base
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The B0 ECO ran unchanged on the new base (run ``eco-b0-3``): 100 cells
added, 49 removed, none moved, and no spare taken, so the groups at the tag
macros stay free. Its ``[frozen]`` except list was written again from the
ECO's report, since one repair buffer of release 1.2's base is not in the
new one.

Stepping B1
~~~~~~~~~~~

The change order is in the Interface, section Stepping B1, and the design
in the Specification, section Stepping B1. The RTL patch registers the
own-cluster flag beside the probe, so that ``cluster_id``'s port budget
stays off the tag compare. The ECO (``flow/core_slice/eco_b1.tcl``) wires 18
spares of the two tag groups into B0's routed database, releases their
tie-offs and routes the touched nets again, with every cell of B0, fill
included, where it was (run ``eco-b1-1``). The masks that B1 changes are M1
to M5 and V1 to V4; 18 nets are added and 19 rerouted. The B1 benches, tests
and fault copies are in run ``bench-b1-1``.

.. image:: images/release-1.3/core_slice_b1.png
   :width: 160
   :alt: routed B1 partition

The routed B1 partition (run ``release-5``). It differs from B0 only in the
wires and vias of the 18 spares at the tag macros.

The release run
~~~~~~~~~~~~~~~

Run ``release-5`` rebuilt every layout of the three revisions from a clean
checkout of commit ``47fdfbf`` and passed the sign-off of all six
configurations with the release bars, every own check and the spare
inventory in one pass, and ``make handoff`` wrote the views of all three
revisions.

Release 1.2
-----------

Release 1.2 ships the base revision and stepping B0 at both levels from the
layouts that the flow of commit ``c2cc15d`` builds (run record
``release-4``). It lays the top out again from the same netlist to recover
the cells, leakage and margin that release 1.1 carried.

The runs
~~~~~~~~

One ``make signoff SIGNOFF_ARGS=--record`` in a clean checkout with an empty
``build/`` rebuilt every level. Its first pass, at commit ``97e8956``,
stopped when the top's sign-off failed its placement check, because repair
buffers stood inside the queues' regions. The second pass in the same
checkout, after commit ``c2cc15d`` removed the regions once they have steered
the placement, passed end to end with four SIGNOFF PASS and every own check
of both revisions. One ``make signoff SIGNOFF_ARGS=--release`` in the same
checkout, on the recorded layouts, then passed end to end in 69.3 minutes,
with every configuration's release run and every own check of both
revisions. It laid the top out again from its floorplan, since the
partition's views are written anew, and every figure equals the record's.
``make handoff`` then wrote the hand-off views of both revisions and passed
at every level.

.. list-table::
   :header-rows: 1

   * - configuration
     - recorded run
     - release run
   * - ``signoff/core_slice.toml``
     - ``signoff-12``, SIGNOFF PASS, 28 checks
     - SIGNOFF PASS, 29 checks
   * - ``signoff/spike_hub.toml``
     - ``top-signoff-7``, SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - ``signoff/core_slice-b0.toml``
     - ``b0-signoff-4``, SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - ``signoff/spike_hub-b0.toml``
     - ``b0-top-signoff-4``, SIGNOFF PASS, 30 checks
     - SIGNOFF PASS, 31 checks

The second record pass took 70.8 minutes with the partition already built.
CI (``.ci/run`` in a fresh clone of commit ``97e8956`` with an empty
``HOME``, two steps at a time with 7 threads each) passed in 15.2 minutes
while the build of ``release-4`` ran beside it. At commit ``bc5c802``, with
nothing else running, it took 12.4 minutes (run record ``clean-build-1``).

``signoff/pending`` is empty and no bench item is pending. The RTL and the
benches are frozen (Specification, section RTL freeze), and sign-off's lock
check compares ``tb/`` with its locked copy. B0 is a patch in ``eco/``.

Base revision
~~~~~~~~~~~~~

The partition ``core_slice`` passes its whole sign-off (SIGNOFF PASS, 28
checks, run ``signoff-12``) and the top ``spike_hub`` its own (SIGNOFF PASS,
29 checks, run ``top-signoff-7``). The project's own checks pass on the same
layouts (run ``release-4``): scan shift through all 37 chains, four-state
reset, flat timing in the modes ``func``, ``shift`` and ``transition``, clock
skew and insertion, the partition boundary at every copy (inputs and
outputs), floorplan and scan targets, and SLVT share.

.. image:: images/core_slice.png
   :width: 140
   :alt: routed core_slice partition of release 1.2

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - measured, base
     - run
   * - spike clock, setup
     - 850 MHz at SS, 5% OCV, 35 ps
     - +212.9 ps (``core_slice``), +44.6 ps (``spike_hub``, views)
     - ``signoff-12``, ``top-signoff-7``
   * - hold
     - met at SS and FF, 8 ps
     - +11.9 ps (``core_slice``), +13.7 ps (``spike_hub``), both at FF
     - ``signoff-12``, ``top-signoff-7``
   * - fabric clock, scan shift
     - 400 MHz, 100 MHz
     - met in both modes at SS, TT and FF
     - ``top-signoff-7``
   * - port budgets
     - mesh 640 ps, core 470 ps, AHB 1,250 ps
     - sdc and slack checks pass
     - ``top-signoff-7``
   * - partition port budgets
     - Partition port budgets, sections Budgets and Output hold floors
     - boundary check passes at every copy, inputs and outputs, both modes,
       SS and FF
     - ``release-4``
   * - mesh and egress rates
     - at least 1.0 per cycle
     - ``mesh_rate`` 1.000, ``egress_rate`` 1.000, ``filter_rate`` 1.000
     - ``signoff-12``, ``top-signoff-7``
   * - mesh port to port
     - at most 5 cycles
     - 4 (``mesh_latency``)
     - ``top-signoff-7``
   * - scan shift
     - balanced chains
     - 37 chains, longest 726 flops, 726 cycles a pattern
     - ``release-4``
   * - SLVT share
     - at most 35% of cells
     - 0.7% (``core_slice``, 49 of 7,081), 1.6% (``spike_hub``, 449 of
       27,592)
     - ``release-4``
   * - partition outline
     - near 1:2, 52%, at most 8,300 um2
     - 63.882 um by 128.52 um, 8,210 um2
     - ``signoff-12``
   * - top outline
     - near square, at most 93,500 um2
     - 302.778 um by 305.640 um, 92,541 um2
     - ``top-signoff-7``
   * - static IR drop
     - 1.0% partition, 2.0% top
     - 0.52% ``VDD``, 0.68% ``VSS`` (``core_slice``), 1.11% ``VDD``, 1.26%
       ``VSS`` at the top's cells (``spike_hub``)
     - ``signoff-12``, ``top-signoff-7``
   * - DRC, LVS
     - clean
     - clean at both levels. The deck drew 36 of 91 windows in the partition
       and 193 of 961 at the top.
     - ``signoff-12``, ``top-signoff-7``
   * - hold buffers at the top
     -
     - 2,094 (653 after the tree, 1,441 after global routing, none on the
       routed database)
     - ``release-4``
   * - cells
     - about 185,000 planned
     - 58,887 synthesized over all levels, planned size corrected
     - ``top-signoff-7``

Stepping B0
~~~~~~~~~~~

Stepping B0 (wildcard subscriptions) is made by the scripted ECO on the
routed base partition of release 1.2: 97 cells added, 50 removed, none
moved. It matches the patched RTL in sign-off's equivalence and RTL checks
and passes the whole sign-off of the partition (SIGNOFF PASS, 29 checks,
``b0-signoff-4``) and of the top with the B0 partition (SIGNOFF PASS, 30
checks, ``b0-top-signoff-4``). Its benches and the own checks pass as for
the base revision.

.. image:: images/core_slice_b0.png
   :width: 140
   :alt: routed core_slice partition of stepping B0, release 1.2

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - measured, B0
     - run
   * - cells added or moved by the ECO
     - at most 300 a partition
     - 97 added, 0 moved, 50 removed
     - ``b0-signoff-4``
   * - macros, grid, clock tree, pins, outline
     - frozen
     - frozen check passes against the base database
     - ``b0-signoff-4``
   * - spike clock, setup
     - 850 MHz at SS
     - +79.1 ps (``core_slice``), +44.6 ps (``spike_hub``, views)
     - ``b0-signoff-4``, ``b0-top-signoff-4``
   * - hold
     - met at FF
     - +12.0 ps (``core_slice``), +13.7 ps (``spike_hub``)
     - ``b0-signoff-4``, ``b0-top-signoff-4``
   * - static IR drop
     - 1.0% partition, 2.0% top
     - 0.52% ``VDD``, 0.68% ``VSS`` (``core_slice``), 1.11% ``VDD``, 1.26%
       ``VSS`` at the top's cells (``spike_hub``)
     - ``b0-signoff-4``, ``b0-top-signoff-4``
   * - DRC, LVS
     - clean
     - clean at both levels
     - ``b0-signoff-4``, ``b0-top-signoff-4``
   * - equivalence
     - ECO netlist equal to the patched RTL
     - sign-off's equivalence check (routed netlist against the synthesized
       patched RTL) and RTL check pass, and so does the own
       ``equiv-core_slice-b0`` (routed B0 netlist against the patched RTL,
       ``scan_en`` held at 0)
     - ``b0-signoff-4``, ``release-4``
   * - workload figures
     - unchanged
     - ``egress_rate``, ``filter_rate``, ``mesh_rate`` 1.000,
       ``mesh_latency`` 4, equal to base
     - ``b0-signoff-4``, ``b0-top-signoff-4``
   * - own checks
     - as base
     - scan shift, four-state, flat timing (+39.4 ps), clock skew, boundary
       (inputs and outputs), floorplan, SLVT pass
     - ``release-4``

The top's recovery
~~~~~~~~~~~~~~~~~~

Every change of the recovery is in the flow's scripts and constraints, and B0
takes them through the same scripts. The accounting of release 1.1 that
ranked the work is in run record ``top-accounting-1`` (``make
cell-accounting``), and the runs that chose it are in ``top-recovery-1``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (``release-3``, ``clean-build-1``)
     - release 1.2 (``release-4``)
   * - placed logic cells at the top, ties aside
     - 35,070
     - 27,592
   * - their cell area
     - 5,504.0 um2
     - 4,841.3 um2
   * - setup and design repair buffers
     - 13,920 (6,662 ``load_slew``, 6,305 ``rebuffer``)
     - 7,023 (327 ``load_slew``, 5,747 ``rebuffer``)
   * - hold buffers
     - 2,879
     - 2,094
   * - of them, mesh inputs to registers
     - 953
     - 397
   * - partition ``up_flit`` to the row queues
     - 626
     - 742
   * - shift paths (register or partition to SI)
     - 579
     - 449
   * - partition outputs to the core ports
     - 342
     - 168
   * - top inputs to partition pins
     - 131
     - 123
   * - functional register paths
     - 138
     - 161
   * - other
     - 110
     - 54
   * - ``scan_en`` tree
     - 1,218 buffers, 9 to 47 levels (34 on the latest path)
     - 361 buffers, 5 levels to every load
   * - ``scan_en`` in flat timing, ``transition`` mode
     - setup +7,393.0 ps at SS, hold +184.5 ps at SS, +67.4 ps at FF
     - setup +8,566.3 ps at SS, hold +221.1 ps at SS, +128.4 ps at FF
   * - SLVT share at the top
     - 14.0% (4,936 cells)
     - 1.6% (449 cells)
   * - the top's leakage at TT
     - 85 uW (70.5 of it SLVT)
     - 26 uW (12.3 of it SLVT)
   * - the top's own power at TT, workload
     - 7.321 mW
     - 7.350 mW
   * - total power, eight partitions included
     - 199.51 mW (198.85 recorded)
     - 199.55 mW
   * - row queues' registers from their partition's up pins
     - mean 32 to 183 um, up to 232 um
     - mean 3.5 to 5.4 um, up to 18.8 um
   * - repair buffers on the up-tree outputs
     - 1,653 (1,039 ``rebuffer``, 559 ``load_slew``, 55 ``max_length``) and
       640 hold
     - 22 (12 ``rebuffer``, 10 ``max_length``) and 758 hold
   * - the top's wire length
     - 440,449 um
     - 562,720 um
   * - worst static drop at the top's cells
     - 1.80% ``VDD``, 1.55% ``VSS``
     - 1.11% ``VDD``, 1.26% ``VSS``
   * - setup, sign-off at SS
     - +63.9 ps
     - +44.6 ps
   * - hold, sign-off at FF
     - +13.4 ps
     - +13.7 ps
   * - setup, flat timing at SS
     - +46.6 ps
     - +39.4 ps
   * - hold, flat timing at FF
     - +11.9 ps
     - +12.5 ps
   * - the flow's final setup and hold
     - +46.6 ps, +13.8 ps
     - +39.4 ps, +13.1 ps

Counts are those of ``make cell-accounting`` on the final databases (release
1.1 on the checkout of ``clean-build-1``, release 1.2 on that of
``release-4``), power and drop those of sign-off's runs. Distances are
Manhattan, from the queues' registers to the span of their partition's
``up_*`` pins. What changed:

- The repair of design limits after global routing no longer buffers nets
  over the partitions for noise that no sign-off limit asks for (6,898
  buffers in release 1.1), and keeps a fifth of each slew limit in hand.
- The partition states hold floors at its outputs, 35 ps at the core
  outputs, 25 ps at the tree and table outputs and 20 ps at ``scan_out``.
  They are held by its own sign-off and read by the top's repair through the
  budget views (Partition port budgets, section Output hold floors). The
  partition was laid out again under them from the same netlist.
- The top's hold repair may use the RVT delay cells, which the platform
  bars.
- ``scan_en`` is a planned tree by region, built after the clock tree and
  held from the repairs (Integration, section Pin buffers and trees).
- The up-tree queues and their credit returns are placed by region beside
  the partition that they serve. The regions are removed once the placement
  stands.
- The clock tree takes the strong buffers alone, the queues' registers are
  planned 40 ps early, and clock buffers keep four free sites on each side.
- After routing, SLVT cells with setup slack to spare go back to RVT or LVT
  (``flow/vt_recovery.tcl``). No wire changes.

Open points
~~~~~~~~~~~

None of these fails a sign-off check.

- Hold buffers at the top number 2,094, against the aim of 1,400. Three
  kinds of attempt were made (run record ``top-recovery-1``): the floors and
  delay cells, early clocks for the registers that capture from ports and
  partition pins, and the order of the scan chains. What remains has three
  causes. The mesh inputs' minimum of 0 from the registers' mean clock
  arrival, with the hold uncertainty, the register's hold time and the
  flow's margin of 15 ps, asks every input bit for about 29 ps, of which its
  input buffer gives about 15 ps (397 buffers). The queues beside their
  partitions lost the 160 um of wire that had given their late clock gates
  hold (742), and planning the queues' registers earlier than 40 ps moved
  the mean from which the mesh ports count and cost the mesh outputs setup.
  The tree's skew on global routes differs from its skew at the tree stage,
  so the repair after global routing adds 1,441 buffers to the 653 of the
  tree stage. Leading chains from later leaves to earlier ones took the
  shift class down by a third, but crowded the channels and was not kept.
- The recovery spent 19.3 ps of the top's setup in sign-off (+63.9 ps to
  +44.6 ps), within the 20 ps allowed. The worst paths now run from the row
  arbiter's mask register to the row's output register through the select
  of the four queue heads, which stand beside their partitions across the
  die. A place for a row's four queues together over the two middle columns
  left no room for the legaliser (runs ``top-route-24`` and
  ``top-route-25``).
- The top's wire length grew by 28% (440,449 um to 562,720 um), and the
  release runs did not split the growth by net class. Run record
  ``top-wire-1`` later split it with ``make wire-accounting``. Of the growth
  of 122,274 um, the row queues' wiring over the partitions takes
  160,070 um (queue outputs to the row +105,041 um, arbiter and row
  registers +55,029 um), and the up pins' nets that the move shortened give
  back 36,074 um.
- Flow and sign-off now read the top's worst setup within 5.2 ps (+39.4 ps
  against +44.6 ps). The earlier difference of 17.3 ps was the flow's
  extraction on a path that is no longer the worst (run ``top-timing-3``).
- The queues' regions steer the global placement only and are removed
  before the clock tree. Kept, they made the tree builder's result depend on
  small changes of the placement (skew of 43 ps to 84 ps) and put 665 repair
  buffers in regions that were not theirs.
- ``scan_en``'s switch is timed by the own flat timing only. Sign-off holds
  it constant in both modes, and the specification names no mode in which it
  switches.
- The hand-off manifests still name the runs of release 1.0 as the layouts'
  and sign-off runs (``route-4``, ``top-route-3``, ``signoff-7`` and so on),
  the defaults of the hand-off's run-name variables. The files themselves
  are those of ``release-4``, whose digests the manifests list.
- Three mutants of the top and one of the partition survive the benches.
  The verification document argues for each that no sequence the
  specification allows changes a port (Verification, section Surviving
  mutants).

Release 1.1
-----------

Release 1.1 ships both revisions at both levels from the layouts that the
flow of commit ``7d694c9`` builds (run record ``release-3``). It stays
buildable from commit ``d4c8771``, whose flow builds the same layouts.

Each configuration was first run whole with ``--record``: the base levels in
one ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout with an
empty ``build/``, and B0 after its except list was brought up to date. That
make did not pass end to end. Its B0 steps stopped on the ECO's except list,
which still named the earlier base partition's cells, and were run again in
the same checkout after commit ``7d694c9``. Then one ``make signoff
SIGNOFF_ARGS=--release`` in the same checkout, on the recorded layouts,
passed end to end in 78.2 minutes, with every configuration's release run
and every own check of both revisions. ``make handoff`` then wrote the
hand-off views of both revisions and passed at every level.

.. list-table::
   :header-rows: 1

   * - configuration
     - recorded run
     - release run
   * - ``signoff/core_slice.toml``
     - ``signoff-11``, SIGNOFF PASS
     - SIGNOFF PASS, 29 checks
   * - ``signoff/spike_hub.toml``
     - ``top-signoff-6``, SIGNOFF PASS
     - SIGNOFF PASS, 30 checks
   * - ``signoff/core_slice-b0.toml``
     - ``b0-signoff-3``, SIGNOFF PASS
     - SIGNOFF PASS, 30 checks
   * - ``signoff/spike_hub-b0.toml``
     - ``b0-top-signoff-3``, SIGNOFF PASS
     - SIGNOFF PASS, 31 checks

One ``make signoff`` from a clean checkout of commit ``ecde292`` with an
empty ``build/`` later passed end to end in 79.4 minutes on the same
layouts, with four SIGNOFF PASS and every own check of both revisions, and
built them again byte for byte in their DEF (run record ``clean-build-1``).
In that checkout, at commit ``a6fe2a9``, one ``make signoff
SIGNOFF_ARGS=--release`` passed in 70.6 minutes (29, 30, 30 and 31 checks,
every own check), and ``make handoff`` passed at every level.

A first candidate of release 1.1, the layouts of commit ``87384bb``, passed
one ``make signoff SIGNOFF_ARGS=--record`` from a clean checkout end to end
in 90.3 minutes and three of its four ``--release`` runs (run record
``release-2``). Its top kept the partition's input budgets but not its output
budgets, which the boundary check did not then measure (run
``top-timing-2``), and it was laid out again.

Release 1.0
-----------

Release 1.0 (commit ``4b870ba``) stays buildable from its commit. Its
layouts are those that the flow of commit ``159611e`` builds, and each
configuration passed a whole run with ``--record`` and one with
``--release`` (run record ``release-1``). One ``make signoff`` from a clean
checkout of ``4b870ba`` later passed end to end in 45.6 minutes (29, 30, 30
and 31 checks). That make is not described in a run record.
