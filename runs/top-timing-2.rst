Run top-timing-2: the top's side of the partition outputs
=========================================================

The repairs at the top had reported the enables of the top's queue clock
gates as their worst ends (up to -86 ps after the tree) while every timing
report and sign-off passed. This run reads those paths on the final top of
run ``top-route-11`` (rebuilt byte for byte by a clean ``make signoff`` of
commit ``b4ab72b``), finds that the top leaves the partition's output
budgets there, and derives the output budgets anew. It changed no layout.

Reading the repair's ends
-------------------------

The top's flow times the partition through the budget views, in which an
output of budget B is valid M + T - U - B after the clock at the pin
(Partition port budgets, section Budget views); the flow's reports, the flat
timing and sign-off read the routed views. At SS in the functional mode, on
the final database and its extracted parasitics:

.. list-table::
   :header-rows: 1

   * - reading
     - worst setup (ps)
     - end
   * - routed views (the flow's final report)
     - +17.1
     - mesh outputs
   * - budget views, after the tree (``4_cts``, placement parasitics)
     - -58.8
     - ``u_row0/g_slice[3].u_queue/g_entry[4].u_gate/u_icg/ENA``
   * - budget views, final
     - -114.1
     - ``u_row1/g_slice[3].u_queue/g_entry[6].u_gate/u_icg/ENA``

Through the routed views the same clock gate meets by +340.9 ps, on a path
from the queue's own write pointer: the routed partition drives ``up_valid``
about 490 ps before its budget allows. The flow's constraints and the functional
mode's read the same -58.8 ps after the tree, so the reading is the budget's,
not ``scan_en``'s.

The worst path, through the budget views: ``u_slice7/up_valid`` is valid at
1,249.3 ps; the pin buffer takes 60.9 ps (the view's output slew is 91.8 ps),
six repeaters carry it 115 ps to an AND gate of the queue of ``u_slice7``
(``u_row1/g_slice[3]``), and six more buffers take its output 140 ps to the
clock gate's enable at (72.7, 142.0) um, in the channel between ``u_slice0``
and ``u_slice1``, about 160 um west and 30 um south of ``u_slice7``'s tree
pins. The gate's clock arrives at 385.0 ps, 103 ps before the register mean
of ``u_slice7`` (487.7 ps), and its setup is 60.5 ps. The queues of the
north row stand in that channel, those of the south row in the central
channel below the router, beside the tree's root (``u_root``, at x = 100 um),
which takes every queue's output.

The boundary check's new output reading
---------------------------------------

``flow/boundary.tcl`` now also times each partition output's top side
(Integration, section Constraints for integration). Run by hand on the same
top with the first output budgets, functional mode:

::

    boundary func slow: FAIL, 744 inputs timed (0 late over budget, 0 early
    under), 696 outputs timed (8 late over budget, 0 early over), ...

    output class summary: worst late use, ps (judged)
    core          641.2 of   650.0  u_slice6/core_axon_valid
    tree          510.6 of   400.0  u_slice7/up_valid
    cfg           395.4 of   400.0  u_slice3/cfg_rdata[29]
    scan          322.0 of   352.8  u_slice5/scan_out[2]

The eight are ``up_valid`` of every copy but ``u_slice4`` (416.8 to 510.6 ps)
and ``u_slice7/up_flit[32]`` (408.3 ps). Through the budget views the core
outputs read about 20 ps more (661.3 ps on ``u_slice6/core_axon_valid``),
because the views derate both clock branches on paths to the top's ports.
The earliest change the top allows lies at least 43.9 ps before the mean at
FF, so no output needs more than its minimum of 0.

The partition's side
--------------------

On the partition of ``signoff-10``, at SS in the functional mode, with its
register mean M = 209.6 ps:

.. list-table::
   :header-rows: 1

   * - outputs
     - latest arrival after M (ps)
     - left by the first budgets (ps)
   * - ``up_flit``, ``up_valid``, ``down_credit``
     - 280.9, 255.2, 253.9
     - 741
   * - ``cfg_rdata``, ``cfg_done``
     - 255.7, 222.7
     - 741
   * - ``core_axon_valid``, ``core_axon_index``, ``core_spike_ready``
     - 244.6, 243.1, 221.2
     - 491
   * - ``scan_out``
     - 233.5
     - 788

Decision
--------

The output budgets are derived from the top's measured side with 20% added,
as the input budgets were (Partition port budgets, section Output budgets
from the top): 620 ps for the tree and table outputs and 470 + 210 = 680 ps
for the core outputs; the scan outputs keep 352.8 ps. The partition keeps
521 ps and 461 ps for them, against a measured 281 ps and 245 ps. With the
new budgets the boundary check passes on the same top in both modes at SS
and FF. The partition and the top were then laid out again against them
(run ``release-3``).

The queues' placement far from their partitions is left as it is: the budget
now holds it, and a region for each queue beside its partition is the next
step if the tree's budget has to shrink.
