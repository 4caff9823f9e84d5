Specification
=============

Muggy-RTR is the spike router hub of one cluster of a neuromorphic processor.
Sixteen clusters form a 4x4 mesh, and each hub serves the eight 256-neuron
cores of its cluster. The hub is built in ASAP7 at 850 MHz as two levels: the
partition ``core_slice``, which serves one core and is placed eight times, and
the top ``spike_hub``, which holds the mesh router, the up and down trees and
the AHB-Lite slave that loads the tables. What is seen at the ports and
registers is specified in the interface document (Interface). This document
gives the structure, the clocking, the floorplan and the budgets behind it.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - placed as
     - macros
     - signal layers
     - supply layers
   * - partition
     - ``core_slice``
     - ``u_slice0`` to ``u_slice7``
     - four ``fakeram_256x64``
     - M1 to M5
     - M1, M4, M5 (pins on M5)
   * - top
     - ``spike_hub``
     - the block
     - eight ``core_slice``
     - M1 to M7
     - M1, M8, M9

The sizing parameter ``EGRESS_DEPTH`` of ``core_slice`` (16 to 48) is set
from the first synthesis (see `Size`_). The top instantiates the partition
with no parameter override.

Data flow
---------

A spike from core n enters slice n. ``egress_lookup`` registers it and reads
the neuron's four descriptors from the two egress SRAMs. ``egress_expand``
issues one packet per valid descriptor per cycle into ``egress_queue``, and
``up_port`` sends the packets up the tree while it holds credits.
``tree_arb_row`` merges four slices and ``tree_arb_root`` the two rows into the
router's local input.

The router has five ports (north, east, south, west, local), two VCs of 8
flits on each input, and a four-stage pipeline: input register, route and
buffer write, allocation, crossbar into the output register. Flits that leave
through the local port enter ``down_tree``, which checks parity and the core
mask and broadcasts each flit to the slices that its mask names.

In the slice, ``ingress_queue`` takes the flit and returns a credit for it.
``ingress_filter`` hashes the source core and neuron into a set, reads the
four ways from the two tag SRAMs, compares the full tags and selects the
lowest hitting way in the cycle after the read. ``axon_queue`` hands the axon
event to the core.

``ahb_slave`` on ``fabric_clk`` decodes AHB-Lite transfers and passes legal
ones through ``cfg_bridge`` to ``cfg_regs`` in the spike domain, which holds
the drop counters and drives the configuration bus to the slices.
``table_port`` in each slice serves the bus and takes the SRAMs from the
lookups for the cycles it needs.

Units
-----

.. list-table::
   :header-rows: 1

   * - level
     - unit
     - contents
   * - partition
     - ``egress_lookup``
     - spike input register, egress SRAMs, descriptor hold registers for the
       current and the next spike
   * - partition
     - ``egress_expand``
     - picks the next valid descriptor and builds the packet with its parity
   * - partition
     - ``egress_queue``
     - FIFO of ``EGRESS_DEPTH`` packets, one clock gate per entry
   * - partition
     - ``up_port``
     - credit counter and output register of the up tree port
   * - partition
     - ``ingress_queue``
     - 8-entry FIFO, mask check, credit return with the reset holdoff
   * - partition
     - ``ingress_filter``
     - hash, tag SRAMs, four-way compare and hit select, axon slot count
   * - partition
     - ``axon_queue``
     - FIFO and output register of the axon port
   * - partition
     - ``table_port``
     - configuration bus, read-merge-write sequencer, SRAM takeover
   * - top
     - ``reset_sync``
     - two-stage synchronizer of ``spike_rst_n``
   * - top
     - ``rtr_input``
     - five: input register, route, hop decrement and drop, two VC buffers,
       credit return
   * - top
     - ``rtr_alloc``
     - two-stage round-robin allocator, one cycle
   * - top
     - ``rtr_xbar``
     - 5x5 crossbar of 35 bits (flit and VC)
   * - top
     - ``rtr_output``
     - five: output register and downstream credit counters
   * - top
     - ``tree_arb_row``, ``tree_arb_root``
     - up tree arbiters with their FIFOs
   * - top
     - ``down_tree``
     - input buffer, parity and mask check, broadcast with one credit counter
       per slice
   * - top
     - ``ahb_slave``, ``cfg_bridge``, ``cfg_regs``
     - table and register access across the two clock domains
   * - top
     - ``flit_queue``, ``rr_arbiter``, ``credit_counter``, ``credit_return``
     - shared parts: 8-entry flit queue with one clock gate per entry,
       round-robin arbiter, sender credit counter, receiver credit return
       with the reset holdoff

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - functional period
     - shift period
     - hold / setup uncertainty
   * - ``spike_clk``
     - 1.176 ns
     - 10 ns
     - 8 / 35 ps
   * - ``fabric_clk``
     - 2.5 ns
     - 10 ns
     - 8 / 75 ps

Timing is signed off at SS (0.63 V, 100 C) for setup and at SS and FF for
hold, with 5% on-chip variation on cells and nets, early and late. The SRAM has
only a typical timing view, so its arcs carry a derate of 10% and every figure
that rests on them is an estimate.

Every register has a synchronous reset or none, because no ASAP7 scan flop
has a reset pin. ``spike_rst_n`` passes a two-stage synchronizer in the top.
Each slice retimes the synchronized reset through its own register.
``ahb_hresetn`` is used directly in the fabric domain.

The only crossings are in ``cfg_bridge``: the request into the spike domain,
the busy, acknowledge and active flags into the fabric domain, each through a
two-stage synchronizer, and the address, data and read data, which are held
stable and qualified by those flags. They are timed with a maximum delay of
one ``spike_clk`` period, with latency ignored and hold not checked.

Modes are ``func`` and ``shift``. In ``shift`` the scan enable is 1 by case
analysis and both clocks run at 10 ns. Every flop is a scan flop (``SDFHx*``),
and every clock gate is an ``ICGx*`` cell behind the wrapper ``clock_gate``
with its test enable on ``scan_en``.

Floorplan
---------

Partition
~~~~~~~~~

The partition is about twice as tall as it is wide, with the core port on the
south edge and the tree and configuration pins on the north edge. The four
SRAMs (16.72 um by 42 um, pins on one M4 edge) stand in two columns along the
west and east edges with their pins towards a central logic column. West SRAMs
are placed MY and east ones R0. The egress pair is at the south end, next to
the spike input, and the tag pair at the north end, next to the down tree
input, with the tag compare between them. The middle band holds the queues.

Signal pins are on M5, 0.384 um long and at least 0.288 um apart, which is six
M6 tracks along each pin and six M5 tracks between neighbours. The abstract
blocks M5 up to 23 nm past the edge, so the top reaches every pin by a via
from an M6 track. Pins of the minimum length (84 nm) at two tracks left one M6
track to each pin, and the vias of neighbouring pins collided. With six tracks
the router can stagger them. No pin on the north or south edge stands within
0.1 um of an M5 supply strap: such a pin is reached only by a jog on M4,
which over the SRAMs at those edges lies inside their obstruction (run
``route-4``). In run ``route-3`` the 168 north pins spread over 0.73 to
62.94 um of the edge, at most 49 within any 15 um, and the 28 core pins lie
between 32.70 and 41.05 um on the south edge.

Clock tree
^^^^^^^^^^

``spike_clk`` enters on the north edge and drives one buffered tree to every
register, clock gate and SRAM of the partition. Its skew between registers is
bounded at 30 ps, about 2.5% of the period, so the registers on port paths lie
well within the limit of 58.8 ps (5% of the period) around their mean arrival.
Clock wires are estimated on M5, where they are routed.

The SRAM clock pins hang on the same tree but are clocked early against the
registers. The lead adds to the hold slack at the SRAM inputs and to the setup
slack of the read paths that start at the SRAMs, the tag compare and hit
select among them, and it is taken from the setup slack of the paths into the
SRAMs. The placed partition (run ``place-48``, ideal clock) has these slacks:

.. list-table::
   :header-rows: 1

   * - path
     - check
     - corner
     - slack
   * - into a tag SRAM (``ce_in``), 50 ps hold time
     - hold
     - FF
     - +14.9 ps
   * - into an egress SRAM (``wd_in``)
     - setup
     - SS
     - +578 ps
   * - tag compare, ``rd_out`` to ``hit_index``
     - setup
     - SS
     - +308 ps
   * - egress SRAM ``rd_out`` to ``cfg_rdata``
     - setup
     - SS
     - +506 ps

The lead is needed at the fast corner, where clock delays are 0.55 of those
at SS. There the skew bound is worth 16.5 ps, the 5% derate on the branches
that a launching register and the SRAM do not share about 6 ps, and hold
repair keeps a margin of 15 ps. The inputs therefore need 37.5 ps of hold
slack against the 14.9 ps at hand, a lead of 23 ps at FF or 41 ps at SS. The
paths into the SRAMs keep over 470 ps of setup slack with it, so nothing
bounds the lead from that side. Before the tree is built the SRAM clock pins
get a latency of -60 ps, which the tree builds as skew. The tree measures it
from its own latency, and against the registers' mean arrival, as the port
budgets count, it comes out at the planned 40 ps:

.. list-table::
   :header-rows: 1

   * - quantity
     - after the tree (``route-1``, estimated wires)
     - routed (``route-2``, extracted)
   * - SRAM lead, SS
     - 37 to 47 ps
     - 38 to 43 ps
   * - SRAM lead, FF
     - 20 to 25 ps
     - 21 to 24 ps
   * - worst hold at an SRAM input, FF
     - +37.0 ps
     - +27.2 ps
   * - tag compare setup, SS
     - +362 ps
     - +373 ps
   * - worst setup into an SRAM, SS
     - +479 ps
     - +492 ps

No hold buffer was needed at an SRAM input.

Top
~~~

The partitions stand in two rows of four. The south row is placed R0 and the
north row MX, so the core ports face the south and north edges and the tree
pins of both rows face a horizontal channel between the rows. Channels
between partitions are at most 12 um wide. The router sits where the central
channel crosses the middle vertical channel. East and west links enter along the central
channel, north and south links come from the middle of their edges, and the
AHB-Lite pins and ``ahb_slave`` are at the west end. The top routes over the
partitions on M6 and M7.

The keep-out for the cluster's process and thermal monitor is a square at the
southeast corner, a tenth of the die height on a side. The south row stands
on a strip as tall as the keep-out, so that the corner is free. With a
partition of width W and height H, 12 um channels and a 6 um margin on the
other three sides, the die is ``4W + 3 * 12 + 2 * 6`` wide and ``D`` tall,
where ``D = 2H + 12 + 6 + D/10``, so ``D = (2H + 18) / 0.9``.

The partition measures W = 63.882 um by H = 128.52 um, which gives a die of
303.53 um by 305.60 um and a keep-out of 30.56 um. The flow derives
the outline from the partition's abstract and puts it on the grids. A column
(partition and channel) is a whole number of 0.432 um steps, the common
multiple of the site width and the M5 pitch, so that every copy's M5 pins lie
on the top's tracks. Heights are whole rows of 0.27 um, and the strip is
rounded up to a whole row, so the keep-out is slightly more than a tenth of
the height.

Two corrections follow from the partition's pins. The pins lie inside the
partition's M5 blockage, so the top reaches them only by a via up to an M6
track, and each row is lowered by the least amount (under one M6 pitch of
64 nm) that brings an M6 track close to the middle of every pin. The south
row moves down by 48 nm and the north row by 32 nm. The core pins of slice 3
would otherwise end 1.9 um inside the keep-out's width, where its routing
blockage shuts them in, so the columns move west in 0.432 um steps until
those pins clear the keep-out by at least 1 um. The west margin shrinks and
the east margin grows by 3.024 um. The placed figures below are those of run
``top-route-1``.

.. list-table::
   :header-rows: 1

   * - quantity
     - formula
     - placed
   * - die width
     - 303.53 um
     - 302.778 um
   * - die height
     - 305.60 um
     - 305.640 um (1,132 rows)
   * - channel between columns
     - 12 um
     - 11.718 um (column pitch 75.600 um)
   * - central channel
     - 12 um
     - 11.896 um
   * - west, east and north margins
     - 6 um
     - 3.024, 9.072 and 5.972 um
   * - south strip and keep-out side
     - 30.56 um
     - 30.732 um
   * - clearance of slice 3's core pins from the keep-out
     -
     - 1.16 um
   * - centre of the router
     -
     - (148.365, 165.200) um

Slices 0 to 3 stand west to east in the south row at y = 30.732 um, and
slices 4 to 7 in the north row at y = 171.148 um. The columns start at
x = 3.024, 78.624, 154.224 and 229.824 um.

The keep-out covers (272.046, 0) to (302.778, 30.732) um. It holds a
placement blockage, no cell rows (the row just above it is cut back too), and
routing blockages on M1 to M7, so no cell, rail or signal wire enters it. The
M9 straps of the grid pass over it, so the monitor can take its supply from
them.

The top's own logic (about 4,500 um2 after the scan swap) is larger than the
central channel can hold near the partitions, so it spreads into the vertical
channels. The router's allocator and output ports are held to a cross on the
two centre channels, with arms of 19.9 um from the crossing, sized for 20%
cell density of their own, so that the router stays where the channels cross
and the crossbar and the inputs find room beside it. Without it the placer
may take the router into a side channel, 75 um from the north and south link
pins. The target density of the placement is 45%
instead of the platform's 60%, because over the partitions only M6 and M7 are
free for the top's wires.

Pins of the top are on M4 (west and east edges) and M5 (north and south
edges).

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - place
   * - ``west_*``, ``east_*``
     - west, east
     - along the central channel
   * - ``north_*``, ``south_*``
     - north, south
     - at the middle vertical channel
   * - ``coreN_*``, ``scan_in`` and ``scan_out`` of slice N
     - the edge that slice N faces
     - within 6 um of the slice's core pins, and west of the keep-out
   * - ``ahb_*``, ``fabric_clk``, chain 36
     - west
     - 2 to 26 um north of the central channel
   * - ``spike_clk``, ``spike_rst_n``, ``cluster_id``, ``scan_en``
     - south
     - just west of the south link
   * - chains 32 to 35
     - north
     - 8 to 28 um from the start of each quarter of the width

Scan
~~~~

Every flop of the top is swapped for its scan twin after the floorplan, and
every ``spike_clk`` chain of the base and B0 holds at most 726 flops (B1's
longest holds 727, section Stepping B1). Each slice's four chains
run from ``scan_in[4s+c]`` to the slice through buffers only, and from the
slice through a segment of the top's own ``spike_clk`` flops to
``scan_out[4s+c]``. The segments and the top's own chains are stitched after
a first global placement. The segments are taken from the flops nearest each
slice's scan outputs, and the rest of the ``spike_clk`` flops are cut from
west to east into chains 32 to 35. The ``fabric_clk`` flops form chain 36.
No chain ends on the first stage of a synchronizer. ``scan_en`` is buffered
as a tree.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - slice flops
     - top flops
     - flops
   * - ``4s`` (chain 0 of slice s)
     - ``spike_clk``
     - 589
     - 137
     - 726
   * - ``4s+1`` to ``4s+3``
     - ``spike_clk``
     - 590
     - 136
     - 726
   * - 32 and 34
     - ``spike_clk``
     -
     - 724
     - 724
   * - 33 and 35
     - ``spike_clk``
     -
     - 725
     - 725
   * - 36
     - ``fabric_clk``
     -
     - 110
     - 110

The longest chain is the ceiling of the 26,130 ``spike_clk`` flops (8 x 2,359
in the slices and 7,258 in the top) over the 36 ``spike_clk`` chains. The
segments take 4,360 of the top's flops, and chains 32 to 35 share the other
2,898.

All chains shift together, and each pattern is shifted in while the response
to the one before is shifted out. A pattern therefore takes 726 shift cycles
and one capture cycle. N patterns take (N + 1) x 726 + N cycles, 7.27 us a
pattern at the 10 ns shift period.

Spare cells
~~~~~~~~~~~

Both levels carry groups of spare cells, so that a later stepping can be
made by a change of the metal layers alone. A group is one run of 20 cells
on one row, 9.072 um long and 2.45 um2: a tie cell, 18 gates and a scan
flop. The groups are placed and fixed after the tap cells, before global
placement, so the placement, the clock tree and the repairs work around
them. Every input of a group, the flop's D, SI and SE included, is tied low
by the group's own TIELOx1 through the net ``spare_<group>_low``, and every
output is left open, so an unused spare never switches and loads no net.
The flop's clock pin is on the tree. Cells are named
``spare_<group>_<type>_<k>``, and all but the flop are kept from the repairs.

.. list-table::
   :header-rows: 1

   * - cells
     - in a group
     - use in a change
   * - TIELOx1
     - 1
     - holds the group's inputs low, and gives a changed input a constant 0
   * - INVx2, INVx4
     - 2, 1
     - polarity, and an inverted copy of a net
   * - BUFx2, BUFx4, BUFx6f
     - 1 each
     - drive for a net that a change lengthens
   * - NAND2x1, NOR2x1
     - 2 each
     - any function of two inputs
   * - AOI21x1, OAI21x1, AOI22x1, OAI22x1
     - 2, 1, 1, 1
     - a term added to or taken from an AND-OR or OR-AND in one stage
   * - XOR2x1, XNOR2x1
     - 1, 2
     - comparison and parity (tag compare, hash, flit parity)
   * - SDFHx1
     - 1
     - a register stage or a state bit, on ``spike_clk``

The mix is sized for a change of about twenty gates, which one group can
build alone: a compare of two or three bits and its reduction, a qualifying
term in an AND-OR, a state bit with its next-state logic, and buffers for
the nets that the change lengthens. A larger change takes cells from the
next group as well.

A spare counts as used once an input has left its tie net or an output
drives a load. ``make spare-inventory`` lists the groups of every revision
at both levels, their places and their used cells
(``build/spares/inventory.rst``). It fails when a group lacks a cell of the
mix, when a stepping's spare has moved or changed type against the base, or
when a layout of an expected revision is absent.

Reach and pitch
^^^^^^^^^^^^^^^

A change on a critical path adds at least one gate, and the path must run
from its old place to the group and back. The partition's worst path in B0
is the tag compare, with +79.1 ps of setup slack at SS (run
``b0-signoff-4``). The wire that this slack still pays for sets the reach of
a group.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - setup slack of the tag compare in B0, SS
     - +79.1 ps
   * - one spare gate in the path (LVT NAND2x1 or XNOR2x1 at SS, 40 ps
       input slew, 4 fF load)
     - 40 ps
   * - kept in hand
     - 10 ps
   * - left for wire
     - 29 ps
   * - delay of an M2 and M3 net driven by a BUFx4, SS
     - 0.6 ps/um
   * - wire that fits, to the group and back
     - 48 um
   * - reach of a group
     - 24 um

The platform's RC gives M2 46.2 ohm/um and 0.185 fF/um and M3 36.3 ohm/um
and 0.154 fF/um, on average 41.3 ohm/um and 0.169 fF/um. The delay of a
BUFx4 (RVT, SS) grows by about 2.0 ps per fF at light load, so the wire's
capacitance costs 0.34 ps/um. The wire's own resistance adds 0.10 ps/um at
30 um (half its RC per um of length) and 0.04 ps/um into a pin of 0.9 fF,
and the slower edge at the far end adds about 0.17 ps/um to the next gate.
That is about 0.6 ps/um up to 30 um of wire (0.45 ps/um with the LVT
BUFx4).

In the partition the groups stand on a square grid. Along the wires, a cell
lies at most one pitch from the middle of the nearest group (half a pitch
in each direction), and the cell of the type that it needs may stand up to
4.5 um further along the run, so the pitch must not exceed about 20 um
(``SLICE_SPARE_PITCH``). The grid divides the core into whole steps no
shorter than the pitch (21.3 um by 21.4 um) and drops every point within
3 um of an SRAM. In the routed partition every standard cell lies within
19.5 um of a group and 98.6% of them within 24 um of its far end (run
``spares-2``).

The top's groups stand in lines along its channels, each across the 10.85 um
of a channel's rows, so a point is at most half a pitch along the channel
and 10 um across from every cell of the nearest group. Half the pitch and
10 um must not exceed the reach, which gives the top's pitch of 28 um
(``HUB_SPARE_PITCH``). The top's own worst paths have +44.6 ps (run
``top-signoff-7``), less than one spare gate and the margin, so a change on
those paths cannot be built from spares. The top's groups serve paths with
at least the partition's slack.

Groups of the partition
^^^^^^^^^^^^^^^^^^^^^^^

Two LVT groups (``tag_west``, ``tag_east``) stand between the tag SRAMs'
pin edges, 10 um above the SRAMs' lower edge, where the read data leave the
SRAMs and the compare and hit select sit. Half of the ingress filter's cells
lie within 4.9 um of one of them. Ten RVT groups (``grid_<line>_<column>``)
stand on the grid.

Groups of the top
^^^^^^^^^^^^^^^^^

The top's logic lies in its channels. The router is held to its cross on the
two centre channels, the row queues fill the central channel beside their
partitions, and the placer spreads the rest along the middle vertical
channel north and south of the cross and into the side channels (run
``top-spares-1``). The groups follow it: two LVT groups in the cross's
vertical arms, halfway out, beside the allocator and the output ports, a
line of RVT groups on the middle channel from the ends of the arms to the
die's edges, evenly spaced at no more than the pitch, and one RVT group in
each side channel where it crosses the central channel. No group stands in
the central channel beside a partition (the row queues' regions, and the
lane of the router's links 2 um either side of the channel's middle),
within 2 um of a partition's pin edge, where the pin buffers stand, in a
partition's halo or in the keep-out. The hook finds these from the placed
partitions, the outline plan and the router's cells, and puts each group in
the nearest free run of its channel.

.. list-table::
   :header-rows: 1

   * - group
     - threshold
     - run and row (um)
     - logic within the reach at global placement
   * - ``cross_south``
     - LVT
     - 143.802 to 152.874, 155.250
     - output ports, allocator
   * - ``cross_north``
     - LVT
     - 143.802 to 152.874, 175.230
     - output ports, down tree
   * - ``middle_south_1``
     - RVT
     - 143.802 to 152.874, 133.110
     - south row arbiter, configuration registers
   * - ``middle_south_2``
     - RVT
     - 143.802 to 152.874, 108.810
     - both row arbiters, configuration registers (event counters)
   * - ``middle_south_3``
     - RVT
     - 143.802 to 152.874, 84.510
     - configuration registers, local input
   * - ``middle_south_4``
     - RVT
     - 143.802 to 152.874, 60.480
     - local input
   * - ``middle_south_5``
     - RVT
     - 143.802 to 152.874, 36.180
     - local input, south input, root arbiter
   * - ``middle_south_6``
     - RVT
     - 143.802 to 152.874, 11.880
     - south input, local input, root arbiter
   * - ``middle_north_1``
     - RVT
     - 143.802 to 152.874, 197.370
     - north row arbiter, down tree, configuration registers
   * - ``middle_north_2``
     - RVT
     - 143.802 to 152.874, 221.400
     - down tree
   * - ``middle_north_3``
     - RVT
     - 143.802 to 152.874, 245.430
     - down tree, north input
   * - ``middle_north_4``
     - RVT
     - 143.802 to 152.874, 269.460
     - north input
   * - ``middle_north_5``
     - RVT
     - 143.802 to 152.874, 293.490
     - north input
   * - ``channel_1``
     - RVT
     - 68.202 to 77.274, 162.810
     - row queues, row arbiters, configuration read data, the bridge's
       request registers
   * - ``channel_3``
     - RVT
     - 219.402 to 228.474, 162.810
     - row queues, row arbiters, east input

Every spare flop is clocked by ``spike_clk``. The configuration registers
run on ``spike_clk``, and their registers stand by the groups (read data at
``channel_1``, event counters at ``middle_south_2`` and ``middle_south_3``).
The fabric domain, the AHB slave at the west edge and the bridge's fabric
registers between that edge and ``channel_1`` (110 flops), has no spare
flop. Its gates can come from ``channel_1`` where they lie within the reach,
but a change that needs a new ``fabric_clk`` register cannot be built from
spares.

.. list-table::
   :header-rows: 1

   * - level
     - groups
     - cells
     - area
     - share of the placed standard cells
     - run
   * - partition
     - 12 (2 LVT, 10 RVT)
     - 240
     - 29.4 um2
     - 3.2% of 7,423 cells, 2.0% of 1,434.7 um2
     - ``spares-2``
   * - top
     - 15 (2 LVT, 13 RVT)
     - 300
     - 36.7 um2
     - 1.2% of 25,612 cells, 0.8% of 4,636.9 um2 (global placement)
     - ``top-spares-1``

The shares count every standard cell but the tap, fill and decap cells.

Spare flops and scan
^^^^^^^^^^^^^^^^^^^^

Spare flops stay off the scan chains while no change uses them. On a chain,
a spare flop's SI and QN would be wired into the chain, so its output would
carry a load, and a change that takes it would have to cut the chain, join
its two ends and leave that chain one flop shorter than the others. Off the
chains an unused spare flop loads nothing, and its D, SI and SE stay on its
group's tie net. The base chains keep their planned lengths (589 and 590
flops in the partition, 724 to 726 on the top's ``spike_clk`` chains and 110
on chain 36), so they stay balanced, and the scan shift simulation passes
every chain with the spares in place (run ``top-spares-1``).

A spare flop that a change takes joins a chain in the same metal change, so
that scan tests it like every other flop. The change cuts one link of a
chain of the flop's own clock, between a chain flop A and the next flop B,
takes the spare's SI from A's QN, B's SI from the spare's QN and the spare's
SE from the scan enable net that serves B. That chain grows by one flop.
The floorplan check and the chain trace of the scan shift tests exempt only
spare flops whose D is still on its tie net: a taken spare flop that is on
no chain fails both.

Power
~~~~~

The partition's grid is M1 rails with M4 and M5 straps, tied to the SRAMs'
M4 rails. Its supply pins are windows on its M5 straps, 2 um long, in rows
8.1 um apart: ground rows from 3.51 um above the partition's lower edge,
power rows halfway between them. Both sets are symmetric about the
partition's middle, so that the mirrored north row meets the same top straps
as the south row. There are 160 ground and 135 power windows.

The top's grid is M1 rails in the channels, margins and south strip, M9
straps over the whole die, and M8 straps over the partitions only. The M9
straps are the top's supply pins and come in pairs of 0.288 um straps 1 um
apart: two in every vertical channel, a quarter of its width from each edge,
six over every partition column and one in each side margin, so that 32
pairs cross the central channel. Every rail is joined to them by a stack from M1 to M9. Over a
partition, an M8 strap of 0.48 um lies on each row of windows and takes the
windows below it through stacks from M5 to M8. The vias above M6 are drawn at
a cut pitch of 0.078 um (M5 to M8) and 0.114 um (M8 to M9 and the rail
stacks), as the rule deck requires.

The grid is sized from the current that it carries. Each partition draws
23.95 mW at the sign-off workload, 34.2 mA on each net.

.. list-table::
   :header-rows: 1

   * - segment
     - current
     - resistance
     - drop
   * - M5 to M8 stack at one window (about five cuts a level)
     - 0.25 mA (VDD), 0.21 mA (VSS)
     - about 5.6 ohm
     - 1.4 mV
   * - M8 strap between M9 feeds about 11 um apart
     - at most one window's current, over 5.4 um
     - 0.84 ohm/um
     - about 1 mV
   * - M9 strap
     - fed along its length
     - taken as ideal by the analysis
     - 0

That is about 0.35% of the 0.7 V supply at the partitions, within the top's
2% share. The partition keeps its own 1% below its windows. The top's own
cells are fed through the rail stacks, where the rail between two stacks
carries the drop. A vertical channel's rails meet only its own pairs, so the
two pairs there keep every cell within about 3.6 um of rail from a stack.

Before the windows, the partition's pins were whole M5 straps. Sign-off's
analysis loads a hardened block at the middle of each pin shape, so each
strap took its 3.8 mA at mid-height, up to 9.2 um of 0.12 um M5 (35 ohm) from
the nearest M8 strap. That drop was 9.05% (run ``top-route-1``), and the
1 um M8 straps drew M6 pads of 1 um, over the 0.64 um that rule M6.W.2
allows.

Measured by the whole sign-off runs of the final layouts: 0.27% VDD and
0.23% VSS at the partitions' supply, 1.12% VDD (a clock buffer in the central
channel) and 1.68% VSS (a buffer at a row end in the vertical channel between
slices 1 and 2) at the top's own cells (run ``top-signoff-4``). The
partition reads 0.58% VDD and 0.76% VSS below its windows (run
``signoff-7``).

Size
----

The statement's estimates were 21,000 cells for the partition and 17,000 for
the top, about 185,000 in all. The first synthesis counted 4,611 cells for the
partition at an ``EGRESS_DEPTH`` of 32 and 15,612 for the top's own logic
(run records ``place-48`` and the top's placement). ``EGRESS_DEPTH`` only
changes the egress queue, by about 37 cells per entry, so even at 48, the top
of its range and the value chosen, the partition synthesizes to 5,418 cells.
No unit was padded or cut to approach the estimate. The planned size is
therefore corrected to the measured one:

.. list-table::
   :header-rows: 1

   * - level
     - estimate
     - synthesized
     - placed and routed
   * - partition (``EGRESS_DEPTH`` 48)
     - 21,000
     - 5,418 (2,359 flops)
     - 7,185 (run ``route-2``, with the clock tree and hold buffers)
   * - top, own logic
     - 17,000
     - 15,612 (7,188 flops)
     - see the top's run records
   * - hub, eight partitions and the top
     - 185,000
     - 58,956
     -

The egress queue holds most of the partition's flops (1,652 of 2,359). The
specification's cell limits are upper bounds for the synthesized netlists and
are met: 11,000 for the partition, twice its corrected size, and 34,000 for
the top. Its area goals hold the outlines below with 1% for the grid: at most
8,300 um2 for the partition and 93,500 um2 for the top.

Stepping B0
-----------

Stepping B0 adds wildcard subscriptions (Interface, section Stepping B0). It
changes the tag compare of the ingress filter only: an entry's cluster match
is forced by its bit 30, and a wildcard hit adds the packet's source cluster
to the axon base in a 12-bit adder behind the way select. No register is
added. The change is kept as a patch to the frozen RTL (``eco/rtl.patch``),
and ``make`` applies it to a copy, so that the base databases are still
rebuilt from the frozen sources.

The B0 partition is made from the routed base partition by a scripted ECO
(``make eco-core_slice-b0``): the patched RTL is synthesized with the base
settings, the fan-in cones of the changed registers (``hit_index``,
``hit_valid`` and ``miss``) are copied into the routed database, the dead
gates are removed, and the new cells are placed and routed incrementally with
every base cell held. Macros, grid, clock tree, pins and outline stay as they
are, and the specification allows at most 300 cells added or moved. The
tag compare must close in the SRAM read cycle with the adder in it. The B0
top is the base top's layout with the B0 partition's views and GDS.

Stepping B1
-----------

Stepping B1 keeps wildcard entries off packets of the hub's own cluster
(Interface, section Stepping B1). In the ingress filter, a wildcard way's
cluster match becomes "the packet is remote", where B0 forced it high. The
flag ``probe_own`` (source cluster equal to ``cluster_id``) is registered
beside ``probe_source``, from the same ``lookup_source`` and in the same
cycle, so that the compare starts from a register and ``cluster_id``'s 440 ps
input budget stays off the SRAM read path. Because ``cluster_id`` is static,
the registered flag equals the combinational compare for every packet. The
change is a patch over B0's patched sources (``eco/b1/rtl.patch``).

B1 is a metal-only change of B0's routed partition (``make
eco-core_slice-b1``). Every cell of B0, fill included, keeps its master,
place and orientation, and only wires and vias change. The change is built
from the spares of the two tag groups (section Spare cells):

.. list-table::
   :header-rows: 1

   * - function
     - cells
   * - bit compare of ``lookup_source[14:11]`` with ``cluster_id``
     - two XNOR2x1 in each tag group
   * - all four bits equal
     - a NAND2x1 in each tag group for its pair, the NOR2x1 of the west
       group for both
   * - ``probe_own``
     - the SDFHx1 of the west group on ``spike_clk``, stitched into
       partition chain 2 (section Spare flops and scan), and an INVx4 on its
       QN in each tag group
   * - valid bit of each way gated for the filter's load:
       ``valid and not (wildcard and probe_own)``
     - per way, an INVx2 and an AOI21x1 of the way's tag group

The flag's flop lengthens partition chain 2 from 590 to 591 flops, so the
B1 top's chains ``4s+2`` hold 727 flops, one more than the longest chain of
the base, and a B1 pattern takes 727 shift cycles and one capture cycle.

The table port still reads the stored valid bit. The ``[frozen]`` table of
``core_slice-b1`` keeps B0's base layers, placement, clock tree, pins, pin
order and outline, and the goal allows no cell added, moved or resized. The
B1 top is B0's top, whose own cells and wires are unchanged, finished again
with the B1 partition's views and GDS.

RTL freeze
----------

The RTL of both levels is frozen at commit ``a4895e9``. The last change
before the freeze moved the choice of the granted VC's flit into the
crossbar cycle, because the top missed setup by 38 ps after global routing
on the path from the allocator's grant through a 35-bit select. Later RTL
changes need a reason from a report, a review or a failing test, and the B0
change is made as a patch outside the frozen RTL.

The outlines that the 52% utilization and the floorplan give are:

.. list-table::
   :header-rows: 1

   * - level
     - derivation
     - die
     - area
   * - partition
     - measured cell area with 10% growth, taps and the four SRAMs, over
       52%, at an aspect of 2, on whole sites and rows with two sites of
       margin on the east and west edges
     - 63.882 um by 128.52 um
     - 8,210 um2
   * - top
     - four partitions and three 12 um channels across, two partitions, the
       central channel, a north margin and the keep-out strip up, each put on
       the grids of the top's tracks and rows (section Top)
     - 302.778 um by 305.640 um
     - 92,541 um2
