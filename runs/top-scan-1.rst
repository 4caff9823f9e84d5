Run top-scan-1: balanced scan chains at the top
===============================================

On the layout of run ``top-route-3`` the top's own ``spike_clk`` flops
(7,258) lay on four chains of 1,814 and 1,815, beside 32 partition chains of
589 and 590, so shift took 1,815 cycles a pattern where 726 would do
(Specification, section Scan). This run took the top from synthesis to GDS
with the partition of run ``signoff-7`` and the chains balanced, and a second
run from the floorplan on gave the same DEF, netlist and parasitics.

Where the segments go
---------------------

The top's flops had to join the partitions' chains, since the 37 scan ports
are fixed by the RTL. A segment in front of a partition chain, between the
port and the partition's ``scan_in``, was tried first on a copy of the
``top-route-3`` DEF with one partition scan input moved onto a top flop's
output. The sign-off's equivalence check then failed: "1 of 872 macro inputs
differ from the synthesised netlist: u_slice0/scan_in[0]". It compares every
partition input with the synthesized netlist, and ``[[inserted]]`` names top
ports only ("u_slice*/scan_in*" matches no port). Segments therefore go
behind the partition chains, from the partition's ``scan_out`` to the top's
``scan_out`` port, which is not compared.

Each segment takes the top flops nearest its partition's scan output
(nearest pairs first by Manhattan distance), the four segments of a partition
share their flops in bands from west to east, and the rest are cut into
chains 32 to 35. After the clock tree a leaf shared between chains goes whole
to the chain that holds most of it, and every chain is ordered leaf by leaf.
A first try with nearest-first segments and the old restitch hopped between
leaves 1,832 times, took 2,060 hold buffers and left 46 M7 shorts at the scan
pins of slices 2 and 6; the bands and the leaf reassignment removed both.

The ports of the partition chains moved to the west and east ends of the
central channel, so the wire to the partition's scan inputs runs in the
channel and can be buffered.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-route-3``
     - ``top-scan-1``
   * - longest chain, shift cycles a pattern
     - 1,815
     - 726
   * - chains 0 to 31
     - 589 and 590
     - 726 (589 + 137, 590 + 136)
   * - chains 32 to 35
     - 1,814 and 1,815
     - 724 and 725
   * - hops between clock leaves after the restitch
     - 773
     - 633
   * - hold buffers inserted by the flow (tree, global route)
     - 865 + 547
     - 906 + 15 + 327 (in all 1,248)
   * - flow's worst hold at FF
     - +10.5 ps
     - +5.3 ps (``scan_in[32]`` into chain 32)
   * - flat setup at SS, func and shift
     - +24.2 ps, +707.8 ps
     - +27.1 ps, +551.4 ps
   * - global route edges over capacity
     - 277
     - 657, no router violation
   * - port to partition scan input at SS, mean
     - 239 ps
     - 183 ps (longest 370 ps, ``scan_in[22]``)

The scan shift simulation through all 37 chains, the floorplan and scan
targets check (with the new targets; it fails on the ``top-route-3`` layout
and on a copy with a damaged segment) and the sign-off's equivalence check
pass on the new layout. The scan inputs of the middle slices' chains 2 and 3
were buffered for slew only, since their paths kept 190 ps of slack against
the old budget; the partition's scan input budget was then derived again
(Partition port budgets, section Scan ports).
