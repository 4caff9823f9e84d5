Integration
===========

The hub ``spike_hub`` holds eight copies of the hardened partition
``core_slice``, which is laid out and signed off once and placed as a block.
This document is the reference for placing, supplying, clocking and timing
the partition in the top, and for the views that both levels hand over to
chip integration. The ports and their protocols are specified in Interface
(sections Partition ports and Top ports), the floorplan and the clocking in
the specification (sections Floorplan and Clocks and resets), and the port
budgets in Partition port budgets.

Figures are those of the final base layouts of release 1.2 where a section
names run ``release-4``, ``signoff-12`` (the partition, SIGNOFF PASS) or
``top-signoff-7`` (the top, SIGNOFF PASS), and of release 1.1 where it names
``release-3``, ``signoff-11`` or ``top-signoff-6``. Sections that name runs
``signoff-10``, ``top-route-11`` or ``top-signoff-5`` give figures of the
layouts of commit ``87384bb``, which the derived output budgets of release
1.1 laid out again with the same floorplan, pins, grid and flow settings;
sections that name runs ``route-4``, ``signoff-7``, ``top-route-3`` or
``top-signoff-4`` give figures of release 1.0's layouts. Neither was
measured again where the floorplan, pins and grid they describe are
unchanged. Figures that rest on the SRAM's typical-only timing view are marked as
estimates.

Placement
---------

The partition measures 63.882 um by 128.52 um. The south row is placed R0,
so its core port faces the south edge of the die, and the north row is placed
MX, so its core port faces the north edge. The tree, configuration, scan and
clock pins of both rows face the central channel. Every copy is fixed.

.. list-table::
   :header-rows: 1

   * - instance
     - row
     - orientation
     - lower left corner (um)
   * - ``u_slice0`` to ``u_slice3``
     - south
     - R0
     - (3.024, 30.732), (78.624, 30.732), (154.224, 30.732), (229.824, 30.732)
   * - ``u_slice4`` to ``u_slice7``
     - north
     - MX
     - (3.024, 171.148), (78.624, 171.148), (154.224, 171.148), (229.824, 171.148)

The column pitch of 75.600 um is a whole number of 0.432 um steps, so every
copy's M5 pins lie on the top's M5 tracks. Each row is lowered by less than
one M6 pitch so that an M6 track crosses the middle of every pin (48 nm for
the south row, 32 nm for the north row), and the corners above include that
shift. The partition uses M1 to M5. Its abstract blocks every layer up to M5
over the whole outline, so the top routes over it on M6 and M7 and reaches
each pin only by a via from an M6 track.

Each queue of the up tree, with its credit return, is placed by a region in
the half of the central channel beside the copy that it serves, over the
copy's width (``flow/spike_hub/queue_regions.tcl``): ``u_row0`` serves
``u_slice0`` to ``u_slice3`` and ``u_row1`` serves ``u_slice4`` to
``u_slice7``, queue ``k`` of a row taking copy ``k`` of it. A queue is found
from the loads of the buffer at its copy's ``up_flit[0]``, and fills about
31% of its region. Left to the placer, the queues stood beside the tree's
root, up to 160 um from their copies.

Supply
------

The partition has one supply, ``VDD`` and ``VSS``, and no internal switch.
Inside it, M1 rails run under the rows. M4 straps (0.024 um) and M5 straps
(0.12 um) stand upright at a pitch of 6.48 um for each net, and the M5
straps also run over the SRAMs and take their M4 rails. There are 9 ``VDD``
and 10 ``VSS`` straps on M5. The M4 straps are one track wide and lie between
two rails, because a wider strap, or one over a rail, blocks the via stacks
from the rails up to M5.

The supply pins are windows on the M5 straps, placed after the grid is built.
Windows are 2.0 um tall, in rows across the partition at a pitch of 8.1 um.
Rows alternate between ground and power at half that pitch, ground taking the
outer rows, and the set is symmetric about the partition's middle so that the
same top straps serve the mirrored north row.

.. list-table::
   :header-rows: 1

   * - net
     - window rows, centre (um from the partition's south edge)
     - rows
     - windows
   * - ``VSS``
     - 3.51 + 8.1 k, for k = 0 to 15 (3.51 to 125.01)
     - 16
     - 160, one on each of 10 straps in every row
   * - ``VDD``
     - 7.56 + 8.1 k, for k = 0 to 14 (7.56 to 120.96)
     - 15
     - 135, one on each of 9 straps in every row

The top lands its M5 to M8 via stacks inside these windows and nowhere else
on the partition. Over each partition it runs M8 straps of 0.48 um, one on
every window row, ground straps centred on the ``VSS`` rows and power straps
on the ``VDD`` rows, and joins them to the M9 straps above. The vias from M5
to M8 are drawn at a cut pitch of 0.078 um and those from M8 to M9 at
0.114 um, as the rule deck requires.

The windows and the M8 straps on them are in the layouts of runs ``route-4``
and ``top-route-3``, and the abstract of the hand-off carries 135 ``VDD`` and
160 ``VSS`` windows of 0.12 um by 2 um, on 9 and 10 straps. Pins on the north
and south edges are kept 0.1 um clear of the M5 straps, so that the router
never reaches a pin by an M4 jog into the SRAMs' obstruction.

The top's static drop at its own cells is 1.11% on ``VDD`` and 1.26% on
``VSS`` (run ``top-signoff-7``, the top of release 1.2), against 2%, worst
at the clock leaf buffer ``clkbuf_leaf_9_spike_clk`` at (191.4, 166.1) um on
``VDD`` and in the central vertical channel at (153.5, 185.8) um on ``VSS``.
In release 1.1 it was 1.80% and 1.55% (run ``top-signoff-6``), worst where
the clock tree gathered its leaf buffers; the top's flow now keeps four free
sites on each side of every clock buffer. At the partitions' supply it was
0.27% and 0.23% in run ``top-signoff-4`` and was not read again. Inside the
partition the drop is 0.52% on ``VDD`` and 0.68% on ``VSS`` (run
``signoff-12``), against 1.0%. Both drops count the SRAMs at the 3.0 mW a
macro that the specification's limits assume, so they are estimates.

Pins
----

Every signal pin is on M5, 0.384 um long into the partition and at least
0.288 um from its neighbours. The core port is on the south edge and every
other pin on the north edge.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - span along the edge (um)
     - ports
   * - north
     - 168
     - 0.732 to 62.940
     - ``up_*``, ``down_*``, ``cfg_*``, ``slice_id``, ``cluster_id``,
       ``scan_*``, ``spike_clk``, ``spike_rst_n``
   * - south
     - 28
     - 32.700 to 41.052
     - ``core_spike_*``, ``core_axon_*``

The core pins are held to 32.0 to 41.1 um along the south edge by the
partition's pin constraints (``flow/core_slice/pins.tcl``): the top's columns
are set so that the southeast copy's core pins clear the keep-out, and a span
left free moved 5.8 um east when the port budgets changed. The pins of a bus
are spread along the edge and interleaved with other ports. The order and
position of every pin, west to east along each edge, is in the pin order file
of the hand-off (``core_slice_pins.txt``), written from the routed layout of
run ``route-4``. The clock, reset and scan pins are:

.. list-table::
   :header-rows: 1

   * - pin
     - x (um)
   * - ``spike_clk``
     - 54.012
   * - ``spike_rst_n``
     - 54.300
   * - ``scan_en``
     - 6.492
   * - ``scan_in[0]`` to ``scan_in[3]``
     - 5.052, 17.436, 51.996, 52.284
   * - ``scan_out[0]`` to ``scan_out[3]``
     - 17.148, 16.860, 52.572, 52.860

All are on the north edge, at a pin centre 0.192 um inside it.

Pin buffers and trees
---------------------

The top drives every signal input of every copy from a buffer of its own at
the pin, and every signal output drives one such buffer and nothing else.
The buffers are ``BUFx4_ASAP7_75t_L``, twice the drive of the
``BUFx2_ASAP7_75t_R`` with which the partition was signed off, so the slew
at an input pin stays below the contract's. A buffer is 0.378 um wide, and
the 164 buffers of a north edge fit into the first three rows beyond it along
the 63 um over which its pins are spread. Every buffer stands within 5.2 um
of its pin, nine in ten within 1.5 um, and an output's load is at most
1.4 fF, wire and buffer, against the 10 fF of the contract. The clock pin is
left to the clock tree, and ``slice_id`` to the tie cells beside each copy.

The buffers are placed before global placement, on free sites kept two sites
clear of the grid's M1 to M2 via arrays, and are held there. Their placement
status is FIRM, and the buffers and the nets between them and the pins are
dont_touch, so that no repair step resizes or removes a buffer or puts a cell
between it and its pin. A pin that is wired to a port of the top and to
nothing else (``core_*``, ``scan_in``, ``scan_out``) also gets the port's
buffer (``BUFx6f_ASAP7_75t_L``), which is dont_touch as well, because the
flow buffers no port whose only load or driver is held.

The inputs that the top broadcasts from its registers beside the router
(``cfg_*``, ``down_*``, ``up_credit`` and ``cluster_id``) reach the pin
buffers through trees that are planned along the central channel, one for
each net. A pin has the same x in both rows, so each net's pins stand in four
columns 75.6 um apart. The root of a tree stands midway between the pins of
the two middle columns, and a chain of taps runs from it west and east, one
tap at each column's pin. A tap drives the pin buffers of both rows, 5.5 um
to either side, and the next tap out. The taps and the root stand in the
rows of the channel that lie at least 2 um from either row of partitions and
2 um or more off its middle line, whose rows carry the router's links. The
register that launches a tree, with the inverter behind it, joins the
router's placement group, whose region is a cross on the central channels,
so that it is placed near the root. Any buffer that synthesis left on these
nets is removed before the tree is built.

.. list-table::
   :header-rows: 1

   * - stage
     - cell
     - drives
   * - root
     - ``BUFx12f_ASAP7_75t_L``
     - 37.8 um to each inner tap
   * - inner tap
     - ``BUFx12f_ASAP7_75t_L``
     - 75.6 um to the outer tap, and two pin buffers
   * - outer tap
     - ``BUFx6f_ASAP7_75t_L``
     - two pin buffers
   * - pin buffer
     - ``BUFx4_ASAP7_75t_L``
     - the pin

The steps are the column pitch and half of it, both shorter than the 80 um
to 160 um repeater spacing at which wire on M5 and M6 costs 0.7 ps/um
(Partition port budgets, section Figures), so one buffer drives each step and
none is needed between the columns. A step of 75.6 um is about 13 fF and
1.4 kohm of wire, which ``BUFx12f``, the strongest of the repeaters that the
budgets assume, drives in 33 ps to 36 ps at SS, while an outer tap drives
only two pin buffers and 11 um of wire. The low threshold flavour saves about a
fifth of each stage's delay at SS against the regular one, for the same
area. A signal that goes to one copy only (``cfg_valid``, ``down_valid``,
``up_credit``) takes the same path to its copy as a broadcast.

``spike_rst_n`` reaches the copies through a balanced tree from the top's
synchronizer (``u_spike_reset_sync``). Each node stands midway between the two
halves of the columns that it serves, and a leaf at each column's pin drives
the pin buffers of both rows, so every copy's path is 75.6 um, 37.8 um and
5.5 um of wire behind four buffers of the same cells as above. The top's own
reset loads hang on a branch of their own (``reset_top_branch``), which the
repair buffers as it needs. The synchronizer's last stage joins the
router's group as well.

The trees' buffers are held like the pin buffers. The net from the launching
register to the root is left to the repair, which can size the register and
its inverter and add hold delay there.

``scan_en`` reaches its 7,528 loads at the top (the top's scan flops and
clock gates, and the eight copies' pin buffers) through a tree that is
planned by region once the clock tree stands
(``flow/spike_hub/scan_enable_tree.tcl``). The loads are split, each time
along the longer side of their extent, into leaves of at most 24; the
leaves are grouped the same way by eight, and so on up to one root. Each
buffer stands at the middle of what it drives, on the nearest free site,
and the port's own buffer stands at the pin. The tree's buffers and nets are
held from the repairs, which had grown the earlier tree to 1,218 buffers and
34 stages.

.. list-table::
   :header-rows: 1

   * - stage
     - cell
     - count
   * - port buffer, root
     - ``BUFx24_ASAP7_75t_R``
     - 1 each
   * - trunk levels
     - ``BUFx12f_ASAP7_75t_R``
     - 5 and 40
   * - leaves
     - ``BUFx4f_ASAP7_75t_R``
     - 314

The port's minimum delay of 0 from the registers' mean clock arrival asks
the tree for hold against the latest scan flops; delay cells
(``HB4xp67_ASAP7_75t_R``) would be put behind the port's buffer until the
hold slack reaches the flow's hold margin, and none was needed.

Clocks
------

``spike_clk`` is the partition's only clock (1.176 ns in the functional mode,
10 ns in shift). It enters at the north edge and drives one buffered tree to
every register, clock gate and SRAM of the partition, with its skew between
registers bounded at 30 ps. The SRAM clock pins are clocked early against the
registers' mean, by 41.7 to 43.4 ps at SS, 29.7 to 30.8 ps at TT and 23.0
to 23.9 ps at FF behind the sign-off's clock driver (run ``route-4``). These
leads are estimates, since the load of the SRAM clock pins comes from the
typical view.

The port budgets count from the mean clock arrival at the partition's
registers (midway between early and late), so the top must bring
``spike_clk`` to the partition's pin early by the partition's insertion
delay. With an ideal edge at the pin, as in the timing views, that delay is
(run ``route-4``, the flow's extraction):

.. list-table::
   :header-rows: 1

   * - corner
     - insertion delay
     - late arrival at the registers
   * - SS
     - 175.3 ps
     - 188.4 to 194.5 ps
   * - TT
     - 128.9 ps
     - 135.9 to 144.4 ps
   * - FF
     - 102.9 ps
     - 106.6 to 115.8 ps

Behind the ``BUFx4_ASAP7_75t_R`` that drives the clock in the partition's
sign-off constraints, the mean is 203.6 ps at SS, 144.9 ps at TT and 112.5 ps
at FF after the driver's input.

The budgets assume that the partition's registers and the top's registers
have the same mean arrival. A difference comes out of one side's share, and
the boundary check counts each copy's inputs from that copy's own mean. Timed
flat on the top of release 1.2 (run ``release-4``), with each copy's
registers linked in (each register midway between early and late arrival, as
the budgets count; the boundary check's register mean):

.. list-table::
   :header-rows: 1

   * - registers of
     - SS
     - FF
   * - top (7,258)
     - 454.2 ps
     - 255.7 ps
   * - ``u_slice0``, ``u_slice4`` (2,363 each)
     - 447.5 to 447.6 ps
     - 255.3 ps
   * - ``u_slice1``, ``u_slice5``
     - 460.5 to 460.9 ps
     - 267.9 to 268.3 ps
   * - ``u_slice2``, ``u_slice6``
     - 447.9 to 448.1 ps
     - 247.7 to 247.8 ps
   * - ``u_slice3``, ``u_slice7``
     - 452.1 ps
     - 252.1 to 252.2 ps

The copies lie between 6.7 ps before and 6.7 ps after the top's registers at
SS, and between 8.0 ps before and 12.6 ps after them at FF. Inside each copy
the registers lie within 62.5 ps of each other at SS (the earliest are those
behind the partition's clock gates), and the flat clock skew check of the
same run gives the spread over the whole design.

Resets
------

``spike_rst_n`` at the partition is the top's reset after its two-stage
synchronizer (``u_spike_reset_sync``), active low and synchronous to
``spike_clk``. The partition registers it at once and also takes it into its
output registers through one gate. It must arrive within 0 to 440 ps of the
partition's registers' mean clock arrival, the same bound at every copy, so
the copies leave reset in the same cycle. The top distributes it through a
balanced tree (section Pin buffers and trees). On the top of release 1.2
(run ``release-4``), timed flat, its latest arrival at SS is 404.2 ps
(``u_slice4``) after that mean and its earliest at FF 151.2 ps
(``u_slice1``); the boundary check passes at every copy. In run ``top-route-3``, before the tree, it reached four copies
at up to 722.0 ps against the 600 ps of that budget.

The top's own ``spike_rst_n`` pin is asynchronous and shared by the mesh.
Its pulse width and its skew between neighbouring hubs are chip-level
requirements, given in Interface (section Clocks and resets).

Scan
----

Every flop of the partition is a scan flop on one of four ``spike_clk``
chains. ``scan_en`` is 0 by case analysis in the functional mode and 1 in the
shift mode, where both clocks run at 10 ns. Its switch between the two, on
the shift clock, is read by the project's flat timing (mode ``transition``)
into every scan flop and clock gate of the top and of each copy, bounded by
the shift period.

.. list-table::
   :header-rows: 1

   * - partition chain
     - flops
     - output
   * - 0
     - 589
     - inverted
   * - 1
     - 590
     - true
   * - 2
     - 590
     - true
   * - 3
     - 590
     - true

Chain ``c`` of ``u_slice<s>`` is top chain ``4s + c``. It enters at
``scan_in[4s+c]`` and reaches the partition's ``scan_in[c]`` through buffers
only. Behind the partition's ``scan_out[c]`` the top stitches a segment of its
own ``spike_clk`` flops, 137 behind chain 0 and 136 behind the others, which
ends at ``scan_out[4s+c]``. Every partition chain is therefore 726 flops long
at the top. The top's own chains 32 to 35 hold the remaining 724, 725, 724 and
725 ``spike_clk`` flops, and chain 36 holds the 110 ``fabric_clk`` flops.
Chains 33 and 35 come out inverted and every other top chain true. No chain
mixes clocks or ends on the first stage of a synchronizer.

In B1 the flop of the own-cluster flag is a spare flop that the metal change
stitches into partition chain 2 (Specification, section Spare flops and
scan). That chain then holds 591 flops and comes out inverted, so the B1
top's chains ``4s+2`` hold 727 flops and come out inverted. Every other
chain is as in the base and B0. The lengths were
traced on the final netlists by the scan shift tests (``scan-core_slice``,
``scan-spike_hub``), which shift without delays.

Nothing but buffers may drive a partition's scan input, because the
equivalence check compares every partition input pin with the synthesized
netlist. The partition's scan output, on the other hand, drives the first flop
of its segment, and this shift path into the top is timed in the ``shift``
mode like any other path between registers.

The segments are chosen after the first global placement. Every pair of a top
``spike_clk`` flop and a partition scan output is ranked by the Manhattan
distance between them, and the pairs are taken in that order until every
segment is full, each flop going to one segment. The four segments of a
partition then share out the flops so won in bands from west to east, in the
order of their scan outputs, so that they do not interleave. Since every
partition has its scan pins on the edge that faces the central channel, the
segments are drawn from the flops in and beside that channel. The flops that
are left are cut into chains 32 to 35 from west to east. After the clock tree,
a leaf whose flops lie on several top chains is given whole to the chain that
holds most of it, where the lengths allow, and every chain is then reordered
leaf by leaf, so that most shift paths stay inside one leaf of the tree. A
chain keeps its length and its last flop.

The scan ports of the partition chains (``scan_in[k]`` and ``scan_out[k]``, k
below 32) lie on the west edge of the central channel for ``u_slice0``,
``u_slice1``, ``u_slice4`` and ``u_slice5``, and on its east edge for the
others. The wire from a port to the partition's scan pins then runs along the
channel, where it can be buffered, and not over a partition on M6 and M7. The
ports of chains 32 to 36 are unchanged.

Constraints for integration
---------------------------

The partition was signed off against the budgets of Partition port budgets
(section Budgets), every input driven by ``BUFx2_ASAP7_75t_R``, the clock by
``BUFx4_ASAP7_75t_R``, and every output loaded with 10 fF. A top that keeps
within these at every copy needs no further check of the partition's side.
The clock insertion delay above is part of the same contract.

A top that goes beyond a budget, a driver or a load relies on the partition's
own slack at that port, which the port budget reports of the hand-off list
(``core_slice_ports_<mode>_<corner>.txt``), and must be timed through the
partition's views or flat. The project's own boundary check
(``make boundary``, ``flow/boundary.tcl``, part of ``make signoff``) measures
this on the final top at every copy, timed flat with each copy's netlist and
parasitics: each input's latest arrival at SS and earliest at SS and FF
against the mean clock arrival of that copy's own registers, each input's
driver, each output's load (the top's wire and the pins it reaches, from
the top's parasitics), and each output's top side. For an output it reads,
at the copy's driver of the pin, the latest arrival that the top still
captures (at SS) and the earliest change that the top's hold checks allow
(at SS and FF), and takes them as the budget views do (Partition port
budgets, section Budget views): the late use, the copy's register mean plus
the period less the setup uncertainty less that latest arrival, must stay
within the output's budget, and the hold need, that earliest change less
the mean and the hold uncertainty, within its hold floor (Partition port
budgets, section Output hold floors). A path that ends
inside another copy is left to that copy's input check. The check fails on
an arrival outside the budget, on a driver that is not a buffer or inverter
of at least the contract's drive and threshold, on a load over 10 fF, and on
an output whose top side goes beyond its budget or hold floor. It was seen to
fail on a copy of the top's constraints that gives the wire into
``u_slice1/up_credit`` a delay of 1 ns (``make boundary-fault``), on one
that gives the wire from ``u_slice6/up_valid`` 1 ns
(``make boundary-output-fault``), on the detoured load of run
``top-route-5`` (18.14 fF on ``u_slice1/cfg_rdata[18]``), on the core
inputs of run ``top-route-8`` (615.4 ps against the 610 ps of that budget)
and on eight outputs of run ``top-route-11`` against the first output
budgets (``u_slice7/up_valid`` 510.6 ps against 400 ps; run
``top-timing-2``).

Its class summary on the final base top of release 1.2 (run ``release-4``,
functional mode; inputs' latest arrival at SS and earliest at FF, outputs'
late use at SS; ps against each copy's register mean):

.. list-table::
   :header-rows: 1

   * - ports
     - pins
     - budget in, out (ps)
     - inputs, latest at SS (ps)
     - inputs, earliest at FF (ps)
     - outputs, late use at SS (ps)
     - drivers
     - largest load (fF)
   * - ``core_*``
     - 224
     - 650, 680
     - 603.5 (``u_slice4/core_spike_timestep[0]``)
     - 7.4
     - 619.3 (``u_slice2/core_axon_index[4]``)
     - ``BUFx4_ASAP7_75t_L``
     - 0.77
   * - ``down_*``, ``up_*``
     - 576
     - 400, 620
     - 370.7 (``u_slice0/down_flit[10]``)
     - 76.9
     - 538.6 (``u_slice5/up_valid``)
     - ``BUFx4_ASAP7_75t_L``
     - 1.42
   * - ``cfg_*``
     - 624
     - 400, 620
     - 354.6 (``u_slice7/cfg_wdata[29]``)
     - 76.0
     - 569.2 (``u_slice3/cfg_rdata[6]``)
     - ``BUFx4_ASAP7_75t_L``
     - 1.02
   * - ``cluster_id``
     - 32
     - 440
     - 385.3 (``u_slice3/cluster_id[2]``)
     - 71.0
     -
     - ``BUFx4_ASAP7_75t_L``
     -
   * - ``spike_rst_n``
     - 8
     - 440
     - 404.2 (``u_slice4/spike_rst_n``)
     - 151.2
     -
     - ``BUFx4_ASAP7_75t_L``
     -
   * - ``scan_*``
     - 72
     - 652.8 (``scan_in``), 352.8 (``scan_en``), 352.8 (``scan_out``)
     - 560.0 (``u_slice6/scan_in[0]``)
     - 18.4
     - 266.7 (``u_slice0/scan_out[3]``)
     - ``BUFx4_ASAP7_75t_L``
     - 1.27

Every input's minimum is 0, and every output's hold floor is that of
Partition port budgets (section Output hold floors). The top's hold needs
at the outputs stay at least 50.1 ps under their floors at FF (the largest,
-25.1 ps against a floor of 25 ps, at ``u_slice4/up_flit[22]``).
The check ends ``boundary func slow: PASS, 744 inputs timed (0 late over
budget, 0 early under), 696 outputs timed (0 late over budget, 0 early over),
0 drivers weaker than the contract, 0 of 696 output loads over, 32 constant,
88 unread, 0 outputs not timed, 0 other faults``, and passes in the shift
mode and at FF as well. The 32 constant inputs are ``slice_id``, tied beside
each copy, and ``scan_en``, held by the mode's case analysis; the 88 unread
ones are the ``down_flit`` bits that the partition does not use. The clock
pins are left to the clock checks.

The top's flow times the partition through budget views, in which every
port arc states the port's budget (Partition port budgets, section Budget
views), so that the repair works to the contract rather than to the
partition's own slack. ``make budget-views-core_slice`` writes them into
``build/core_slice/budget_views``, and the flow's corners read them in place
of the routed views. The flow's own timing reports, the flat timing, the
hand-off and the sign-off keep the routed views.

Every path across the boundary meets in the top's sign-off and in the flat
timing.

Hand-off views
--------------

``make handoff`` writes the views of both revisions, ``base`` and ``b0``, into
``build/handoff/<revision>/core_slice`` and ``build/handoff/<revision>/spike_hub``.
``make handoff-base`` and ``make handoff-b0`` make one revision. The views are
written from the final layouts that the flow copies out (the DEF, netlist,
parasitics and GDS of each level), and the IR reports are those of the level's
whole sign-off run. The folder names of each input are make variables
(``HANDOFF_BASE_CORE_SLICE_FINAL``, ``HANDOFF_B0_SPIKE_HUB_SIGNOFF`` and so
on). The run that made each file is not named by a variable but read from
the file's provenance record (section Provenance records).

.. list-table::
   :header-rows: 1

   * - file
     - level
     - contents
   * - ``<level>.gds``
     - both
     - layout, with the partitions' GDS merged into the top's
   * - ``core_slice.lef``
     - partition
     - abstract, every layer up to M5 blocked over the outline
   * - ``core_slice_pins.txt``
     - partition
     - pin order and positions
   * - ``core_slice_<corner>.lib``
     - partition
     - timing view at SS, TT and FF (``slow``, ``typical``, ``fast``)
   * - ``<level>.v``
     - both
     - netlist of the final layout
   * - ``<level>_<corner>.spef``
     - both
     - parasitics for each corner
   * - ``<level>_<mode>.sdc``
     - both
     - the constraints of the ``func`` and ``shift`` modes as read on the
       final layout at SS, with the reference pins of the port budgets
   * - ``<level>_timing_<mode>_<corner>.txt``
     - both
     - setup and hold, worst paths, clock latency and skew, electrical
       violators, unconstrained endpoints
   * - ``<level>_ports_<mode>_<corner>.txt``
     - both
     - each port's outside delay and clock, and the worst setup and hold
       slack through it
   * - ``ir/``
     - both
     - static drop of ``VDD`` and ``VSS`` from the whole sign-off run, report
       and node voltages
   * - ``MANIFEST.txt``
     - both
     - sha256 and size of every file and the run that made it, the runs of
       the layout and of its sign-off, the sign-off verdict and the timing
       summary

Each timing view is written in a session of its own, from the partition's
view constraints, which have no ``set_driving_cell`` lines: a driving cell
on the clock port would be counted into every arc of the view. The timing
reports read the parasitics before the constraints, as the sign-off does,
so that the port budgets count from a register chosen on extracted clock
wires. ASAP7 has one set of RC rules, so one extraction serves every corner
and the three SPEF files of a level are the same, unless a corner's own is
named (for example ``HANDOFF_B0_CORE_SLICE_FAST_SPEF``).

A level fails, with ``FAIL`` and the reason on its last line, when:

- an input is missing or empty, each missing file being named,
- a copied file, the DEF or the sign-off report has no provenance record, or
  differs from the digest that its record holds,
- the sign-off run whose IR reports are taken did not read the same DEF (its
  report lists the digest of every input),
- the partition's pin order or abstract differs from the views that the top
  was laid out with (``build/core_slice/abstract``), pin by pin,
- a session of the layout tool stops, the parasitics or constraints warn, or
  a cell has no timing view at the corner,
- setup at SS, or hold at SS or FF, is negative in either mode.

The typical corner and setup at FF are reported only. Constants on a
partition's pins do not reach into its timing view, and the top's timing
session warns of it (STA-3793). The views are written without case analysis
and keep the arcs of both values, which can only be pessimistic, so the
warning is listed in the report and does not fail the level.

Each check was seen to fail on a bad input: the placed views as the top's
views (pin order), a copy of the abstract with one ``VDD`` rectangle widened
(abstract), the partition's sign-off run given to the top (layout), the
functional period set to 500 ps (setup -419.2 ps at SS), and the B0 inputs
before the ECO (missing files). ``make handoff-fault`` shows the provenance
check failing on a file changed after its record was written and on a file
without a record.

Provenance records
~~~~~~~~~~~~~~~~~~

Every step that makes a file of the hand-off leaves a provenance record
beside its outputs when it runs, and the manifest names, for each file, the
run in that record. The run's name is given once to the whole run, as
``make signoff RUN=NAME`` and ``make handoff RUN=NAME``, and is the name of
the run's record in ``runs/``, so that the manifest and the run record name
the same run. Without ``RUN``, the name is the short commit and the UTC time
(``<commit>-<yyyymmdd>-<hhmm>``). The makes that a run starts take the same
name.

A record is the file ``<step>.provenance.json`` in the folder of the
outputs, where ``<step>`` is the make target or the sign-off run
(``signoff-spike_hub-b0``). It holds:

.. list-table::
   :header-rows: 1

   * - key
     - contents
   * - ``run``
     - the run's name
   * - ``step``
     - the make target, or ``signoff <configuration>``
   * - ``commit``
     - the commit the run was made from
   * - ``uncommitted``
     - true when the checkout had changes that were not committed
   * - ``date``
     - the time the record was written, UTC
   * - ``files``
     - the sha256 of each output, by its path below the record's folder

.. list-table::
   :header-rows: 1

   * - step
     - record's folder
     - outputs
   * - ``final-core_slice``, ``final-spike_hub``
     - ``build/<level>/final``
     - DEF, netlist, parasitics, constraints, GDS and picture
   * - ``abstract-core_slice``, ``abstract-core_slice-b0``,
       ``abstract-core_slice-b1``
     - ``build/core_slice/abstract``, ``build/b0/abstract``,
       ``build/b1/abstract``
     - every file of the folder
   * - ``build/b0/final/core_slice.def``
     - ``build/b0/final``
     - the B0 partition's DEF, netlist, parasitics, constraints and GDS
   * - ``build/b0/final/core_slice_slow.spef``
     - ``build/b0/final``
     - the B0 partition's parasitics of each corner
   * - ``build/b1/final/core_slice.def``,
       ``build/b1/final/core_slice_slow.spef``
     - ``build/b1/final``
     - the B1 partition's files, as for B0
   * - ``final-spike_hub-b0``, ``final-spike_hub-b1``
     - ``build/b0/spike_hub/final``, ``build/b1/spike_hub/final``
     - the stepping top's DEF, netlist, parasitics, constraints and GDS
   * - each sign-off run of ``make signoff``
     - ``build/signoff/<configuration>``
     - every file of the folder, passed or failed (the base partition's
       only when it passes, since ``make signoff`` stops on its failure)

A make target records its outputs with
``$(call provenance,FOLDER,FILES)`` as the last line of its recipe, a folder
among ``FILES`` standing for every file below it. The hand-off copies each
file and then looks for the newest record that names it, in the file's
folder or the nearest folder above it, and the copy must have the digest
that the record holds. A file that the hand-off makes itself (abstract, pin
order, timing views, constraints and reports) is named after the hand-off's
own run. A layout built before these records existed has none, so
``make handoff`` fails on it until it is built again. ``make handoff``
writes the views of all three revisions.

The base revision
~~~~~~~~~~~~~~~~~

The timing of the hand-off views of the base revision (runs ``signoff-11``
and ``top-route-12``, ``make handoff`` of run ``release-3``), in the
functional mode (the shift mode has more slack at every corner):

.. list-table::
   :header-rows: 1

   * - level
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - ``core_slice``
     - +212.4 ps
     - +32.9 ps
     - +294.9 ps
     - +20.5 ps
     - +337.8 ps
     - +11.9 ps
   * - ``spike_hub``
     - +46.6 ps
     - +33.1 ps
     - +189.1 ps
     - +22.0 ps
     - +257.7 ps
     - +13.8 ps

The partition's figures include the paths into and out of its SRAMs, which
are estimates. Their own slacks were not measured again on the final layout.
No path from a port reaches an SRAM, so the partition's timing views carry no
SRAM arc.

Stepping B0
~~~~~~~~~~~

The B0 partition comes from an ECO on the routed base partition, and the B0
top is the base top's layout with the B0 partition merged into its GDS. Both
revisions therefore share the top's netlist, parasitics and placement, and
the B0 partition must keep the base abstract and pin order exactly, which
``make handoff`` checks. Its layouts are those of the ECO of run
``release-3``, and its IR reports come from the sign-off runs in
``build/signoff/core_slice-b0`` (``b0-signoff-3``, SIGNOFF PASS, setup
+75.1 ps at SS) and ``build/signoff/spike_hub-b0`` (``b0-top-signoff-3``).
The B0 partition's hand-off views read setup +61.2 ps at SS and hold
+12.0 ps at FF. Until every input
exists ``make handoff-b0`` fails and names each missing file.

What the views were checked against
-----------------------------------

The base partition's hand-off views were checked in two ways.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - the top's whole sign-off (``top-signoff-6``), timed through the
       partition's slow, typical and fast views
     - setup +63.9 ps at SS between registers (``u_output_east`` credit to
       ``u_input_east`` head), +113.8 ps at the mesh outputs, hold
       +13.4 ps at FF, met in both modes, every check passed
   * - flat timing of the same layout with every partition read from its own
       netlist and parasitics (``flat-timing``)
     - setup +46.6 ps at SS at the same register end, hold +33.1 ps at SS
       and +11.9 ps at FF

The hand-off's own timing through the views ends on the same register as
flat timing and sign-off, at +46.6 ps, with the same hold figures at SS;
sign-off reads 17.3 ps more there. Run top-timing-3 measured the difference
on this layout: on sign-off's parasitics the flow's timer reads the path
within 0.5 ps of sign-off, and the rest is the flow's extraction, which puts
7.4% more capacitance on the top's nets (11.0 ps on the data path) and less on
the capturing clock branch (6.1 ps). The timers' reading of the output
budget's reference (Run top-timing-1) is unchanged.

Not checked:

- the typical views against flat timing, and setup at FF,
- crosstalk, since coupling capacitance is taken to ground,
- separate parasitics for each corner,
- the merged GDS of the B0 top against the B0 partition's GDS,
- the B0 views in any way, since they have not been written,
- the top's output loads on the partition on the final layouts.

The hand-off's own timing reports differ from the sign-off's by some
picoseconds (setup +228.0 ps against +238.6 ps, hold +12.0 ps against
+10.8 ps for the partition). The sign-off extracts its own parasitics,
while the hand-off uses the flow's.
