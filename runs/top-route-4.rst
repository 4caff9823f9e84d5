Run top-route-4: the top within reach of the partition's budgets
=================================================================

On the layout of run ``top-route-3`` every class of partition input arrived
beyond its budget, seven inputs were driven by ``INVx1``, and the output
loads were not measured (Integration, section Constraints for integration).
This run took the top from synthesis to GDS with the partition of run
``signoff-8`` and three changes at the partition pins, all made before global
placement by the hook ``flow/spike_hub/boundary.tcl``:

- a held ``BUFx4_ASAP7_75t_L`` at every signal pin of every copy, and a held
  port buffer on the pins that the top wires straight to its own ports;
- planned trees along the central channel for ``cfg_*``, ``down_*``,
  ``up_credit`` and ``cluster_id``;
- a balanced tree for ``spike_rst_n`` from the top's synchronizer.

The flow's repair timed the partitions through budget views
(``make budget-views-core_slice``), whose port arcs state the budgets.
Integration, section Pin buffers and trees, describes the structures.

Where the time went
-------------------

In ``top-route-3`` the broadcast inputs were driven from registers beside
the router through buffer chains that the repair built net by net, up to
``INVx1`` at the pin, over up to 190 um of wire with detours round the
router's cells, and fanned out to eight copies on the way. The reset left
the synchronizer through the same kind of chain. The scan inputs had no
share at all for the top's wire. The core inputs came through the top's port
buffer and up to 60 um of wire after the 470 ps of the core's own budget.

Figures
-------

Latest arrival at SS in the functional mode, against each copy's own
register mean, over the eight copies (boundary check, Integration, section
Constraints for integration); sign-off by ``signoff run --only
slack,electrical`` on the final DEF.

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-route-3``
     - ``top-route-4``
     - budget then
   * - ``cfg_*`` inputs
     - 833.5 ps
     - 326.6 ps
     - 400 ps
   * - ``down_*``, ``up_credit``
     - 814.5 ps
     - 333.3 ps
     - 400 ps
   * - ``cluster_id``
     - 665.1 ps
     - 364.2 ps
     - 400 ps
   * - ``spike_rst_n``
     - 722.0 ps
     - 363.1 ps
     - 600 ps
   * - ``core_*`` inputs
     - 585.3 ps
     - 586.2 ps
     - 570 ps
   * - ``scan_in``
     - 791.4 ps
     - 597.6 ps
     - 552.8 ps
   * - inputs on a driver weaker than ``BUFx2_ASAP7_75t_R``
     - 7
     - 0
     -
   * - output loads over 10 fF
     - not measured
     - 0
     -
   * - sign-off setup and hold (views)
     - +80.4 ps, +12.9 ps
     - +32.1 ps, +13.7 ps
     -
   * - flat timing, setup at SS
     - +24.2 ps
     - -1.1 ps (own check failed)
     -

Decision
--------

The trees, the table and the reset are inside their budgets. The core and
scan inputs are not: their budgets were estimates of the top's wire, and the
top now measures it. The budgets were derived again from these arrivals with
20% margin (Partition port budgets, section Budgets from the top) and the
partition was rebuilt and signed off against them (run ``signoff-9``). The
flat setup miss lies on the top's mesh outputs; run ``top-route-5`` follows
it.
