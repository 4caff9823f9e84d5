Partition port budgets
======================

The partition ``core_slice`` is laid out and signed off alone, so every port
carries an outside delay that stands for the part of the path that lies in the
top. The budgets below are derived from the top floorplan (Specification,
Floorplan) and hold for every one of the eight placements. Each is an input or
output delay against the mean clock arrival at the partition's registers, as
at the top, so the top must clock the partition's pin early by the
partition's insertion delay. Where the two means differ, the difference comes
out of one side's share.

Figures
-------

All figures are taken at SS (0.63 V, 100 C) with the 5% derate.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - source
   * - ``spike_clk`` period, setup uncertainty
     - 1,176 ps, 35 ps
     - the specification's limits
   * - repeated wire on M5 and M6
     - 0.7 ps/um
     - BUFx6f to BUFx12 every 80 um to 160 um, with the platform's wire
       resistance and capacitance (19 ohm/um and 0.17 fF/um)
   * - clock to output of a scan flop, setup
     - 45 ps, 20 ps
     - SDFHx1, lightly loaded
   * - port buffer
     - 20 ps
     - BUFx2 into one repeater or register
   * - partition outline
     - 70 um by 140 um
     - plan figure; the outline is derived again from each synthesis
   * - die
     - 328 um by 331 um
     - ``4W + 48`` by ``(2H + 18) / 0.9``
   * - router
     - (164, 179) um
     - crossing of the central and middle channels

Core ports
----------

The core ports pass straight through the top with buffers only. The top's own
budget of 470 ps lies outside the die, and the top adds its port buffer and
the wire between the die edge and the partition's south edge. The south row
stands on the 33 um strip beside the keep-out, and a core's pins lie under its
own partition, at most half a partition (35 um) to the side, so the wire is at
most 70 um. That gave a first estimate of 20 ps and 49 ps, about 70 ps with
the derate, rounded up to 100 ps, and a budget of 570 ps. Measured on the
top, the share is larger (section Budgets from the top): the port's buffer,
the buffer that the top places at the partition's pin (Integration, section
Pin buffers and trees), and the top's port delay, which counts from its
reference register's late arrival, up to 35 ps after the copy's mean, and
on some copies the hold buffers that keep the earliest arrival at FF above
the minimum of 0. The core budget is now 650 ps into the partition and
680 ps out of it (section Output budgets from the top), and the partition
keeps 491 ps for its own side of a core input path and 461 ps for a core
output.

Tree and table ports
--------------------

The up tree, the down tree and the configuration bus are registered on both
sides of the boundary. The top's registers for them (``tree_arb_row``,
``down_tree``, ``cfg_regs``) sit beside the router. The longest run is from the
far end of an end partition's tree edge to the router: 158 um along the
central channel and 6 um across half of it, 164 um in all, or 115 ps of
repeated wire.

.. list-table::
   :header-rows: 1

   * - direction
     - top's share
     - estimate
   * - into the partition
     - clock to output, wire
     - 45 + 115 = 160 ps
   * - out of the partition
     - port buffer, wire, setup
     - 20 + 115 + 20 = 155 ps

The first budget was 400 ps each way, about two and a half times the
estimate, because the top's wires are laid out after the partition is frozen.
It is now derived from the top's measured arrivals (section Budgets from the
top), and stays at 400 ps into the partition, which keeps 741 ps for a path
of one port buffer and a register. Out of the partition the top's side ends
at its queues' clock gates, not at a register beside the router, and takes
620 ps (section Output budgets from the top).

``slice_id`` is tied beside each placement and ``cluster_id`` comes from the
top's register at the router. ``spike_rst_n`` comes from the top's reset
synchronizer and fans out to all eight partitions and to the top's own
registers across the die; it first got half the period, 600 ps. Both now
take 440 ps, derived from the top. The partition registers ``spike_rst_n`` at
once and also takes it into its output registers through one gate.

Scan ports
----------

``scan_en`` and ``scan_out`` take 30% of the period each way, as at the top's
scan ports: 353 ps in the functional mode and 3,000 ps in the shift mode. A
scan input comes from the top's scan port, which already takes 30% outside the
die, through the top's port buffer and wire, so its budget is that 30% and the
top's share on top of it. The ports of the partition chains lie at the west
and east ends of the central channel (Integration, section Scan), and the
longest run from a port to a partition's scan pin is 146 um along the channel:
the margin, one partition and one channel to the far end of the next
partition's edge. A port buffer (20 ps), 146 um of repeated wire (102 ps) and
the pin's driver (20 ps) give 142 ps, about 150 ps with the derate, which is
rounded up to 200 ps for the detours round the router's cells, which gave
553 ps in the functional mode and 3,200 ps in the shift
mode. The first budget, 353 ps as for the other scan ports, left no time at
all for the top's wire: all 32 scan inputs arrived after it, the latest by 439 ps
(run ``top-route-3``). That estimate of 200 ps was short as well, and the
budget is now derived from the top (section Budgets from the top): 653 ps in
the functional mode and 3,300 ps in the shift mode. In the shift mode every
other port takes 30% of the 10 ns period, as at the top's ports, and the core
ports, which the top also wires straight to its own ports, take that and the
core ports' 180 ps share: 3,180 ps.

Budgets from the top
--------------------

The first budgets of the tree, table, static and reset ports were estimates,
and those of the core and scan inputs left the top too little. They are
derived again from the arrivals that the boundary check (Integration, section
Constraints for integration) measured on the top of run ``top-route-4``,
which was laid out with the pin buffers, the planned trees and the budget
views: the latest arrival at SS in the functional mode over the eight
copies, against each copy's own register mean. Each budget is that arrival,
or for the core and scan inputs the top's share beyond its own port delay,
with 20% added and rounded up to 10 ps. A budget below the first one is
kept at the first where the first still holds that margin (the trees and the
table).

.. list-table::
   :header-rows: 1

   * - ports
     - first budget (ps)
     - measured, ``top-route-4`` (ps)
     - with 20%, rounded (ps)
     - budget (ps)
   * - ``down_*``, ``up_credit``
     - 400
     - 333.3
     - 400
     - 400
   * - ``cfg_*`` inputs
     - 400
     - 326.6
     - 400
     - 400
   * - ``cluster_id``, ``slice_id``
     - 400
     - 364.2
     - 440
     - 440
   * - ``spike_rst_n``
     - 600
     - 363.1
     - 440
     - 440
   * - ``core_*`` inputs and outputs
     - 570
     - 586.2, a share of 116.2 beyond 470
     - 470 + 140, then 470 + 180
     - 610, then 650
   * - ``scan_in``
     - 353, then 553
     - 597.6, a share of 244.8 beyond 352.8
     - 352.8 + 300
     - 653

The core budget of 610 ps did not hold once the top's repair ran to its end.
On run ``top-route-8``, whose flow no longer timed ``scan_en`` at the
functional period (Run top-route-5), the latest core input arrived at 615.4 ps
(``u_slice7/core_spike_timestep[1]``), a share of 145.4 ps beyond 470: the
port buffer (20.3 ps), two hold buffers that the repair after the tree put in
to keep the earliest arrival at FF above the minimum with its 15 ps hold
margin (52.5 ps), the pin buffer (31.9 ps), 5.4 ps of port slew and wire, and
35.4 ps between the reference register's late arrival and the copy's register
mean. Hold buffers on these paths come with the minimum of 0 at every copy, so
the share is taken with them: 145.4 ps with 24% added is 180 ps, and the core
budget is 650 ps each way. Its sum with the partition's own worst core path
stays within the period at SS with the derates and the uncertainty, since the
partition is signed off against it.

Output budgets from the top
---------------------------

The outputs first kept the inputs' budgets: 400 ps for the trees and the
table, 650 ps for the core ports. The boundary check first measured only
input arrivals and output loads, and the top's sign-off through the routed
views passed, because the routed partition drives its outputs long before its
budget. Timed through the budget views (section Budget views), the top of run
``top-route-11`` missed at SS by up to 114.1 ps, and the boundary check, which
now also times each output's top side (Integration, section Constraints for
integration), found eight outputs over their budget (run ``top-timing-2``):

.. list-table::
   :header-rows: 1

   * - outputs
     - budget (ps)
     - top's side, worst copy (ps)
     - partition's side, latest after its mean (ps)
     - with 20%, rounded (ps)
     - budget now (ps)
   * - ``up_*``, ``down_credit``, ``cfg_done``, ``cfg_rdata``
     - 400
     - 510.6 (``u_slice7/up_valid``); 395.4 on ``cfg_rdata``
     - 280.9 (``up_flit[3]``)
     - 620
     - 620
   * - ``core_spike_ready``, ``core_axon_*``
     - 650
     - 641.2 (``u_slice6/core_axon_valid``), a share of 171.2 beyond 470
     - 244.6 (``core_axon_valid``)
     - 470 + 210
     - 680
   * - ``scan_out``
     - 352.8
     - 322.0 (``u_slice5/scan_out[2]``)
     - 233.5
     -
     - 352.8

The top's side of ``up_valid`` ends at the clock gates of its queues' entries,
whose enables ``up_valid`` drives through one gate: the gate's clock arrives
about 100 ps before the register mean of the copy that sends, and its setup is
60 to 84 ps, against 26 ps at a register. The estimate of 155 ps counted a
register beside the router. On ``u_slice7`` the pin buffer takes 60.9 ps, and
the queues of the north row stand in the channel between ``u_slice0`` and
``u_slice1``, where the placer put them beside the tree's root, so that the
wire to the gate and its enable net take about 250 ps. The core outputs pass
the pin buffer, the top's port buffer and the wire to the die edge.

The partition's outputs leave it within 281 ps of its register mean at SS,
against the 741 ps and 491 ps that the first budgets left it. Each output
budget is therefore the top's measured side with 20% added and rounded up to
10 ps, as for the inputs; the scan outputs keep theirs, which holds. The
partition keeps 1,176 - 35 - 620 = 521 ps for its tree and table outputs and
461 ps for its core outputs, against a measured 281 ps and 245 ps, and is
signed off against them; the sum of both sides is the period less the
uncertainty, as the budget views state it.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - ports
     - func, in (ps)
     - func, out (ps)
     - shift (ps)
   * - ``core_spike_*``, ``core_axon_*``
     - 650
     - 680
     - 3,180
   * - ``up_*``, ``down_*``, ``cfg_*``
     - 400
     - 620
     - 3,000
   * - ``slice_id``, ``cluster_id``
     - 440
     -
     - 3,000
   * - ``spike_rst_n``
     - 440
     -
     - 3,000
   * - ``scan_en``, ``scan_out``
     - 353
     - 353
     - 3,000
   * - ``scan_in``
     - 653
     -
     - 3,300

Every input's minimum delay is 0, as at the top's core ports, and every
output has a hold floor (section Output hold floors). Every input is driven
by ``BUFx2_ASAP7_75t_R`` and the clock by ``BUFx4_ASAP7_75t_R``, and every
output carries 10 fF.

Output hold floors
------------------

An output with a minimum delay of 0 may change at the partition's register
mean plus the hold uncertainty, and the top has to hold every path from it
against that. The routed partition changes its outputs much later, so the
top's repair put in hold buffers for a change that never comes: in release
1.1, 342 on the core outputs and most of the 626 in front of the row queues
(run ``top-hold-1``). Each output therefore states a floor F, the time after
the register mean and the hold uncertainty before which it keeps its old
value, as a minimum output delay of -F, in both modes. The partition's own
sign-off holds it, and the budget views give the top an earliest change of
M + F + U\ :sub:`hold` (section Budget views).

The floors come from the routed partition of release 1.1, whose least hold
slack at each group of outputs against a minimum delay of 0 was measured at
FF (SS reads 107 ps and more), base and B0 alike, and keep at least 19.8 ps of
it:

.. list-table::
   :header-rows: 1

   * - outputs
     - least hold slack at FF, minimum 0 (ps)
     - floor F (ps)
   * - ``core_spike_ready``, ``core_axon_*``
     - 55.4 (B0), 56.2 (base)
     - 35
   * - ``up_*``, ``down_credit``
     - 45.2 (B0), 45.9 (base)
     - 25
   * - ``cfg_done``, ``cfg_rdata``
     - 47.3 (B0), 48.0 (base)
     - 25
   * - ``scan_out``
     - 39.8 (B0), 40.5 (base)
     - 20

Top exceptions
--------------

The top's only exceptions are the bounds on its crossings and on
``spike_rst_n``: a maximum delay of one ``spike_clk`` period (1,176 ps) with
clock latency ignored and no hold check, between the two clocks both ways and
from ``spike_rst_n``. A maximum delay counts a port's input delay, so a
crossing must start at a register. ``ahb_hresetn`` therefore reaches the
spike side only through a register of the fabric domain. ``spike_rst_n`` has an
input delay of 0 so that it counts as constrained, and the bound alone limits
it.

Budget views
------------

The top's flow reads the partition through budget views, one for each
corner, in which every port arc states the port's budget. They are made from
the routed timing views and from the partition's own view constraints, whose
port delays, loads, derates and uncertainties are recorded as the
constraints are read, so that a budget changed there reaches the views
without a second table. A port without a budget stops the views.

The arcs count from the mean clock arrival M at the partition's registers,
measured behind the clock pin with the edge ideal at the pin, as in the
timing views, in a session of its own for each corner on the final
database. With an ideal edge M is the insertion delay given in Integration
(section Clocks). It grows by about a third of the clock's slew at the pin,
to 188.4 ps at SS and 110.2 ps at FF at the 40 ps that the copies' clock
pins see, so it is measured at slews of 0 ps to 300 ps, and each arc is a
table over the clock's slew.

.. list-table::
   :header-rows: 1

   * - arc
     - value
   * - input, setup
     - T - U\ :sub:`setup` - M - B\ :sub:`max`
   * - input, hold
     - M + B\ :sub:`min` - U\ :sub:`hold`
   * - output, clock to output, late
     - (M + T - U\ :sub:`setup` - B\ :sub:`max`) / 1.05
   * - output, clock to output, early
     - (M - B\ :sub:`min` + U\ :sub:`hold`) / 0.95
   * - output, maximum capacitance
     - the port's load, 10 fF

T is the period, U the clock uncertainty of 35 ps for setup and 8 ps for
hold, and B the port's maximum and minimum delay. Through these arcs the top
checks exactly the contract: an input must arrive between M + B\ :sub:`min`
and M + B\ :sub:`max` after the clock at the pin, and an output is taken to
change from M - B\ :sub:`min` + U\ :sub:`hold`, where -B\ :sub:`min` is its
hold floor, since the partition's own hold check at the port holds a change
back by that much, and to be valid by M + T - U\ :sub:`setup` -
B\ :sub:`max`. The uncertainty is taken out of the input checks because the
budget already holds it, and the output arcs are divided by the derates
because the top derates the view's arcs again. The clock pin's arcs (clock
tree paths, pulse width, period) are those of the routed view.

On the base top (run ``top-route-3``) the views give a setup slack of
-429.6 ps at ``u_slice3/cfg_wdata[3]`` and -410.0 ps at
``u_slice4/down_flit[12]``, where flat timing gives -433.5 ps and -414.5 ps
against the budget. The views allow about 4 ps more than flat timing for
setup and 4 ps less for hold, because a ramp at the clock pin gives a
slightly later mean than the clock's own waveform. The flow's setup and hold
margins (20 ps and 15 ps) cover the difference. On paths from the top's
ports, which share no clock path with the partition, the views add the
derate on both clock branches, about 30 ps at SS.

``make budget-views-core_slice`` writes ``core_slice_slow.lib`` and
``core_slice_fast.lib`` into ``build/core_slice/budget_views``, with the
recorded budgets and each port's arc values beside them.
