Run top-route-3: two pairs in every vertical channel
====================================================

Run ``top-signoff-3`` left two failures: IR drop at the top's own cells in a
vertical channel, and the port buffer of ``spike_rst_n``. The top was taken
again from synthesis to GDS with the partition of run ``signoff-7`` and three
changes, and judged by the whole run ``top-signoff-4``.

Causes and fixes
----------------

IR drop. A vertical channel's rails meet only the M9 straps of that channel,
and it had one pair at its middle, so each rail had one via stack per net and
a cell near the channel's edge drew its current through about 5 um of
0.018 um M1 rail (70 ohm/um). The drop was 2.48% VDD and 2.14% VSS at
buffers in the channel between slices 1 and 2. Every vertical channel now
has two pairs, a quarter of its width from each edge
(``HUB_CHANNEL_PAIRS``), which keeps every cell within about 3.6 um of rail
from a stack.

Port buffer. Setup repair after the tree had removed the input buffer of
``spike_rst_n`` and left the port on a gate. Buffer removal is off in the
top's repairs, as in the partition's.

Pin access. With the added stacks, the first route of this grid stopped on
two flops without an access point (DRT-0073). The grid cut clearance had
moved them past the end of their rows, beside a partition, because it
checked the core's bounds and not the rows. A move now stays inside a row,
and a cell whose every M1 pin shape meets the V1 keep-out of a grid array
moves as well. Here 232 cells moved, 11 arrays were removed and 2 narrowed,
and the router ended with no violation.

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-route-2``
     - ``top-route-3``
   * - M9 pairs crossing the central channel
     - 29
     - 32
   * - IR drop at the top's own cells, VDD and VSS
     - 2.48%, 2.14% (``top-signoff-3``)
     - 0.95%, 0.89% (``top-grid-2``, power and IR only, the same grid and
       flow on the ``route-4`` partition)
   * - hold buffers after the tree
     - 845
     - 865
   * - setup at SS, func, flow's extracted report
     - +69.1 ps
     - +40.3 ps
   * - hold at FF, func, flow's extracted report
     - +12.6 ps
     - +10.5 ps
   * - router violations
     - 0
     - 0

The second pair in each channel lengthens some routes across the channels,
and the flow's setup slack fell by 29 ps. The whole run gives the sign-off
figures (Runs).
