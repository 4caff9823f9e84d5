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
most 70 um. That gives 20 ps and 49 ps, about 70 ps with the derate, which is
rounded up to 100 ps. The partition's core budget is therefore 570 ps each
way, and the partition keeps 571 ps for its own side of every core path.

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

The budget is 400 ps each way, about two and a half times the estimate,
because the top's wires are laid out after the partition is frozen, and the
tree wires of the southeast partition detour round the keep-out. The
partition keeps 741 ps for a path of one port buffer and a register.

``slice_id`` is tied beside each placement and ``cluster_id`` comes from the
top's register at the router, so both take the tree budget. ``spike_rst_n``
comes from the top's reset synchronizer and fans out to all eight partitions
and to the top's own registers across the die; it gets half the period,
600 ps. The partition registers it at once and also takes it into its output
registers through one gate.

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
rounded up to 200 ps for the detours round the router's cells. The scan input
budget is therefore 553 ps in the functional mode and 3,200 ps in the shift
mode. The first budget, 353 ps as for the other scan ports, left no time at
all for the top's wire: all 32 scan inputs arrived after it, the latest by 439 ps
(run ``top-route-3``). In the shift mode every other port also takes 30% of
the 10 ns period.

Budgets
-------

.. list-table::
   :header-rows: 1

   * - ports
     - func, in (ps)
     - func, out (ps)
     - shift (ps)
   * - ``core_spike_*``, ``core_axon_*``
     - 570
     - 570
     - 3,000
   * - ``up_*``, ``down_*``, ``cfg_*``
     - 400
     - 400
     - 3,000
   * - ``slice_id``, ``cluster_id``
     - 400
     -
     - 3,000
   * - ``spike_rst_n``
     - 600
     -
     - 3,000
   * - ``scan_en``, ``scan_out``
     - 353
     - 353
     - 3,000
   * - ``scan_in``
     - 553
     -
     - 3,200

Every minimum delay is 0, as at the top's core ports. Every input is driven by
``BUFx2_ASAP7_75t_R`` and the clock by ``BUFx4_ASAP7_75t_R``, and every output
carries 10 fF.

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
