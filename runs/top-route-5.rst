Runs top-route-5 to top-route-11: the top's repair reaches its outputs
======================================================================

The partition was rebuilt against the budgets derived from run
``top-route-4`` (Partition port budgets, section Budgets from the top) and
signed off whole (run ``signoff-9``: SIGNOFF PASS, 29 checks, setup
+244.9 ps, hold +6.4 ps at FF, IR drop 0.81%). Four runs of the top followed
on it, each from synthesis or from the stage that its change touched. The
top's detailed routing gave the same routes for the same inputs in these
runs (``top-route-6`` and ``top-route-7`` have the same detoured nets to the
tenth of a micron before their rerouting).

Each run's figures
------------------

Flow: the flow's final report (``build/spike_hub/final_timing_*``), setup at
SS and hold at FF in the functional mode. Flat: the own check
``make flat-timing``. Boundary: the own check ``make boundary`` at SS in the
functional mode. Sign-off: ``signoff run signoff/spike_hub.toml --only
slack,electrical``.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - flow setup, hold
     - flat setup, hold
     - boundary
     - sign-off setup, hold
   * - ``top-route-5``
     - the pin buffers, trees and budget views of ``top-route-4``, on the
       partition of ``signoff-9``
     - -3.8 ps (``west_out_flit[4]``), +7.9 ps
     - -3.8 ps (FAIL), +7.9 ps
     - every input inside its budget; one output load of 18.14 fF
       (``u_slice1/cfg_rdata[18]``, FAIL)
     - +47.9 ps, +6.1 ps (PASS)
   * - ``top-route-6``
     - repair settings: close the ends within reach; nets at partition pins
       that the router led round a detour are routed again
     - -4.7 ps, +8.7 ps
     - not run
     - not run
     - not run
   * - ``top-route-7``
     - repair on the routed database with extracted parasitics
     - -5.4 ps, +8.6 ps
     - not run
     - not run
     - not run
   * - ``top-route-8``
     - ``scan_en`` bounded by the shift period in the flow's constraints
     - +86.6 ps (``south_out_flit[22]``), +14.0 ps
     - +86.6 ps, +13.7 ps (PASS)
     - 16 core inputs of ``u_slice3`` and ``u_slice7`` late by up to 5.4 ps
       (615.4 ps against 610, FAIL); every other class inside
     - +108.0 ps between registers, +131.8 ps at the mesh outputs, +14.2 ps
       (PASS; the sdc, constrained and exceptions checks pass as well)
   * - ``top-route-9``
     - the partition rebuilt to a core budget of 650 ps, its core pins held
       to their span
     - +6.9 ps (``east_out_flit[30]``), +13.2 ps
     - +6.9 ps, +13.2 ps (PASS)
     - every input inside its budget, every driver and load within the
       contract (PASS in both modes at both corners)
     - not run on this layout
   * - ``top-route-10``
     - the held buffers' output nets named apart from the buffers
     - +6.9 ps, +13.2 ps (as ``top-route-9``)
     - +6.9 ps, +13.2 ps (PASS)
     - PASS, as ``top-route-9``
     - +31.3 ps, +12.9 ps; whole run: IR drop VSS 2.104% against 2.0%
       (FAIL)
   * - ``top-route-11``
     - a grid via array that clears a cell stays, narrowed, where its rail
       would reach over 4 um to the next array
     - +17.1 ps (``east_out_flit[30]``), +13.6 ps
     - +17.1 ps, +13.6 ps (PASS)
     - PASS at every copy
     - +33.9 ps, +13.2 ps, IR drop 1.38% VDD and 1.13% VSS (PASS); the
       whole run is that of Run release-2

The detoured load
-----------------

In ``top-route-5`` the net from ``u_slice1/cfg_rdata[18]`` to its pin buffer,
1.3 um apart, was routed over 75.2 um: the router took it round a detour as
it cleared violations in the crowded channel beside ``u_slice1``, and its
load became 18.14 fF against the 10 fF of the contract. Twelve more nets at
the pins of ``u_slice1`` and one of ``u_slice5`` were detoured by 25 to 54 um.
The detailed route hook (``flow/reroute_violations.tcl``) now finds every
net at a partition pin whose wire is longer than twice the half perimeter of
its pins plus 10 um, and routes it again with the violating nets. In
``top-route-6`` it found seven detours in its first round (17.4 to 67.0 um)
and one in the second, and left none; in ``top-route-8`` the router made
none. On ``top-route-5``'s routed database the same test listed the 13 nets,
the cfg_rdata net among them.

Why the repair stopped short of the mesh outputs
------------------------------------------------

``west_out_flit[4]`` in ``top-route-5`` ran from its register beside the
router (x = 138 um) to the west edge through eleven stages, most of them
``BUFx2``, 357 ps of data path, and the register's clock came 59 ps after
the mean. Each repair's log gave the reason: "the miss is over 4 % of the
period, so it was not closed at higher prices", with its worst end at
``u_slice0/scan_en`` (-63.6 ps after global routing) and at the enables of
the top's clock gates, whose test enable is ``scan_en`` (-86 ps after the
tree). The flow's constraints leave ``scan_en`` free, so that the shift
paths get their hold repair, and so timed its tree into every scan flop and
clock gate at the functional period, although both sign-off modes hold it
constant. The repair goes by the worst end, and stopped.

Closing the ends within reach (``top-route-6``) and a repair on the routed
database (``top-route-7``) did not move the outputs: both still saw the
clock gates' enables as their worst end. Bounding the paths from
``scan_en`` by the shift period in the flow's constraints
(``constraints/spike_hub_flow.sdc``, ``top-route-8``) let every repair run
to its end. The mesh outputs then met with +86.6 ps in the flow and in flat
timing, and the flow's worst setup after the tree rose from -1.9 ps
(``top-route-5``) to +55.3 ps and after global routing from -22.1 ps to
+34.2 ps. The
constraints of sign-off are not changed: they hold ``scan_en`` at 0 and 1.

The core inputs
---------------

With the repair running to its end, the repair after the tree put two hold
buffers on some core inputs to keep their earliest arrival at FF above the
minimum of 0 with its 15 ps hold margin. The latest core input of
``top-route-8``, ``u_slice7/core_spike_timestep[1]``, arrived 615.4 ps after
the copy's register mean: 35.4 ps from the reference register's late
arrival to that mean, the top's 470 ps, 4.6 ps of port slew, the port buffer
(20.3 ps), two hold buffers (14.6 and 37.9 ps), the pin buffer (31.9 ps) and
0.8 ps of wire. The budget of 610 ps was derived from ``top-route-4``, whose
repair had stopped early, and did not allow for the hold buffers. The core
budget was derived again from this arrival (145.4 ps beyond 470, with 24%:
650 ps; Partition port budgets, section Budgets from the top).

Rebuilding the partition against it moved its core pins 5.8 um east (the
pin placer chose their place along the south edge), past the point at which
the southeast copy's pins clear the top's keep-out, and the top's floorplan
stopped ("Cannot place u_slice0 ... outside of the core"). The core pins now
have a fixed span on the south edge, 32.0 to 41.1 um, within which they lay
before (32.700 to 41.052 um).

Boundary classes
----------------

Latest arrival at SS and earliest at FF over the eight copies, in ps against
each copy's register mean, functional mode, ``top-route-8``:

.. list-table::
   :header-rows: 1

   * - class
     - budget
     - latest at SS
     - earliest at FF
   * - ``core_*``
     - 0 to 610
     - 615.4 (``u_slice7/core_spike_timestep[1]``)
     - 14.0
   * - ``down_*``, ``up_credit``
     - 0 to 400
     - 307.8
     - 61.3
   * - ``cfg_*``
     - 0 to 400
     - 309.2
     - 62.4
   * - ``cluster_id``
     - 0 to 440
     - 333.4
     - 86.8
   * - ``spike_rst_n``
     - 0 to 440
     - 337.9
     - 123.9
   * - ``scan_in``
     - 0 to 652.8
     - 584.5
     - 35.9

No input was on a driver weaker than the contract's and no output load was
over 10 fF. On ``top-route-9``, with the core budget at 650 ps, the latest
arrivals at SS are 616.6 ps (core), 331.4 ps (trees), 354.7 ps (table),
350.4 ps (``cluster_id``), 340.4 ps (``spike_rst_n``) and 585.4 ps
(``scan_in``), and the earliest at FF 16.0 ps (core), 69.4, 72.9, 80.9,
133.7 and 27.2 ps; the check passes at every copy.

The flow's worst setup moved from +86.6 ps (``top-route-8``) to +6.9 ps
(``top-route-9``), again at the mesh outputs, with the same scripts: the
partition's new views changed the whole top, and the tree came out with a
mean insertion of 531.6 ps and a spread of 67.0 ps at SS, against 493.8 ps
and 37.2 ps. The mesh outputs launch from registers beside the router and
their budget counts from the top's mean, so the tree's spread falls on them.
This was not changed further.

Netlist names and the supply of the central channel
---------------------------------------------------

The first whole sign-off of the top on ``top-route-9``'s scripts stopped in
four checks (crossings, equivalence, power, IR) on the netlist that it
writes from the DEF: every held buffer's output net had the buffer's own
name, 2,302 pairs, and its reader refused them ("Failed to detect width for
identifier pin_buffer_u_slice0_cfg_addr_0"). The nets now end in ``_out``
(``top-route-10``, same timing). Its next whole run failed the IR check
alone: VSS 2.104% against 2.0% at ``rebuffer7752`` (153.4, 75.1 um), in the
central channel. The drop map showed one spot: the clearance of the grid's
M1 to M2 via arrays from the cells' own cuts had removed three arrays of the
ground strap at x = 150.65 um (rows at y = 73.44, 73.98 and 75.06 um), since
each rail kept another array, and the rails' east ends then lay 9 um of M1
from the array at x = 144.79 um. An array now goes only where no point of its
rail lies over 4 um from another array (``GRID_ARRAY_REACH``, top only), and
is narrowed to its cuts that clear the cells otherwise: in ``top-route-11``
all 26 such arrays were narrowed, none removed and none left whole, and the
drop fell to 1.38% on VDD and 1.13% on VSS.

Hold paths and the path skew at SS
----------------------------------

The flat clock skew check's worst hold skew at SS is from
``u_input_local/held_flit[13]`` (clock at 404.8 ps) to
``u_output_north/out_flit[13]`` (515.8 ps): -94.2 ps in ``top-route-5`` and
-74.5 ps in ``top-route-8``. The router's input buffers and its output
registers hang on leaves at the two ends of the spread, so the crossbar's
short paths between them need delay. These paths carry few of the top's
hold buffers, however. Counted from the global-routed database of
``top-route-6`` by the register or port that drives each hold chain and the
pin it ends on, the largest groups were the ``u_bridge`` shift paths (57),
partition outputs into the row queues of ``u_row1`` and ``u_row0`` (48, 41,
24, 14 and fewer), the mesh input ports into the input buffers (35 to 39
for each direction), the core ports into the partitions (14 to 18 for each
copy), partition outputs to the core ports (13 to 14 for each copy) and the
shift paths inside the router. They follow the port budgets' minimum of 0,
which every port and partition input must keep at FF with the hold margin,
more than any skew of the tree.
