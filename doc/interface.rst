Interface
=========

This is what the hub shows at its ports and registers. It is the reference
for the testbenches and for chip integration. The internal structure is in
the specification.

Muggy-RTR connects one cluster of eight cores to its neighbours in a 4x4 mesh.
A spike from a core is expanded into up to four packets, which climb the up
tree into the router and travel across the mesh. Packets that arrive for the
cluster are broadcast down to the slices whose mask bits are set, filtered
against the subscription table, and handed to the core as axon events.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - functional period
     - shift period
     - contents
   * - ``spike_clk``
     - 1.176 ns (850 MHz)
     - 10 ns
     - router, trees, slices, ``cfg_regs``, spike half of ``cfg_bridge``
   * - ``fabric_clk``
     - 2.5 ns (400 MHz)
     - 10 ns
     - ``ahb_slave`` and the fabric half of ``cfg_bridge`` (HCLK)

The two clocks are asynchronous. The ``spike_clk`` period must be at most
three ``fabric_clk`` periods. ``fabric_clk`` may stop while no AHB transfer is
in progress, and the spike domain keeps working. Every port is sampled and
driven on the rising edge of its clock.

``spike_rst_n`` is asynchronous and active low. It is shared by every hub of
the mesh, and no hub is reset alone. It must be held low for at least 17
``spike_clk`` cycles, so that every hub is in reset together although the
assertion, like the release, may reach neighbouring hubs up to 16 cycles
apart. With a shorter pulse a flit sent on a credit from before the reset can
reach a receiver during its holdoff, and the sender ends up with more credits
than the receiver has room. It is synchronized inside the hub, so the hub leaves reset two
or three ``spike_clk`` cycles after the pin rises, and the slices one cycle
later. ``ahb_hresetn`` is HRESETn: it is
synchronous to ``fabric_clk``, asserted and deasserted on its rising edge.

The reset assertions and the reset releases of two neighbouring hubs may
each differ by at most 16 ``spike_clk`` cycles. This bound is a chip-level
requirement on the distribution of ``spike_rst_n``.

A reset of one domain leaves the other working. The effects are listed under
`Resets in mid-operation`_.

Packet format
-------------

A spike packet is one 34-bit flit.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - [33:31]
     - ``x_hops``
     - signed hops still to go in x, plus is east
   * - [30:28]
     - ``y_hops``
     - signed hops still to go in y, plus is north
   * - [27:20]
     - ``core_mask``
     - target cores of the destination cluster, bit n for core n
   * - [19:16]
     - ``src_cluster``
     - cluster of the source core
   * - [15:13]
     - ``src_core``
     - source core within its cluster
   * - [12:5]
     - ``src_neuron``
     - source neuron
   * - [4:1]
     - ``timestep``
     - timestep of the spike
   * - [0]
     - ``parity``
     - even parity, so the XOR of all 34 bits is 0

The cluster id gives the mesh position: ``cluster_id[1:0]`` is the column
(0 west to 3 east) and ``cluster_id[3:2]`` the row (0 south to 3 north).

Table formats
-------------

Each slice holds an egress table and a subscription table of 1,024 words of
32 bits each.

An egress descriptor is word ``4 * neuron + d`` of the egress table, for
descriptor ``d`` (0 to 3) of a neuron.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [31]
     - valid
   * - [30:28]
     - x hops of the packet
   * - [27:25]
     - y hops of the packet
   * - [24:17]
     - core mask of the packet
   * - [16:0]
     - reserved, stored and read back

A subscription entry is word ``4 * set + way`` of the subscription table.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - [31]
     - valid
   * - [30]
     - wildcard (reserved in the base revision, stored and read back)
   * - [29:26]
     - source cluster
   * - [25:23]
     - source core
   * - [22:15]
     - source neuron
   * - [14:12]
     - reserved, stored and read back
   * - [11:0]
     - axon base

The set of a packet depends on its source core ``c`` and source neuron ``n``
only::

    set[7:5] = n[7:5] ^ c[2:0]
    set[4:2] = n[4:2] ^ c[2:0]
    set[1:0] = n[1:0] ^ c[2:1]

An entry hits when it is valid and its source cluster, core and neuron equal
the packet's. When several ways of the set hit, the lowest way wins. A hit
delivers one axon event with the entry's axon base as its index. A miss
delivers nothing and is not counted.

In the base revision the wildcard bit takes no part in the compare: it is
stored and read back, and an entry with it set hits only its own source
cluster.

Stepping B0
~~~~~~~~~~~

In stepping B0 an entry with the wildcard bit set hits when it is valid and
its source core and neuron equal the packet's, whatever the packet's source
cluster. The entry's source cluster field is then ignored, and it is still
stored and read back. An entry with the bit clear hits as in the base
revision.

When several ways of the set hit, exact and wildcard entries alike, the
lowest way wins. A hit on a wildcard entry delivers the index::

    index[11:0] = (axon_base + source_cluster) mod 4096

where ``source_cluster`` is the packet's 4-bit source cluster, zero-extended.
The carry out of bit 11 is dropped, so an entry whose axon base lies above
4,080 wraps to the bottom of the axon range for the highest clusters. The
mapping software keeps a wildcard entry's axon base at most 4,080, so that
the 16 clusters' axons lie in one run. A hit on an exact entry delivers its
axon base as in the base revision.

Table writes and reads over the configuration port are the same in both
revisions, and the lookup's latency and rate are unchanged.

Stepping B1
~~~~~~~~~~~

Stepping B1 is B0 with one change: a wildcard entry does not hit a packet
whose source cluster equals the hub's own ``cluster_id``. Such a packet hits
only an exact entry (wildcard bit clear) whose source cluster, core and
neuron equal the packet's. A wildcard entry never hits a packet of the own
cluster, whatever its stored source cluster field holds, even when that
field equals the own cluster.

Everything else is as in B0. An exact entry hits as in B0. A wildcard entry
hits a packet from any other cluster when it is valid and its source core
and neuron equal the packet's, and delivers::

    index[11:0] = (axon_base + source_cluster) mod 4096

When several ways of the set hit, exact and wildcard entries alike, the
lowest hitting way wins; a wildcard entry that does not hit an own-cluster
packet takes no part in that choice, so an exact entry in a higher way of the
same set wins. Table writes and reads, the lookup's latency and rate are
those of B0. The mapping software of B1 keeps wildcard entries for remote
clusters, and writes an exact entry for each own-cluster subscription.

``cluster_id`` is the hub's static strap (section Top ports), seen by the
partition on its ``cluster_id`` inputs; it is not changed while the hub
runs, nor in the first cycle after a reset ends.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - clock
     - function
   * - ``spike_clk``, ``fabric_clk``
     - in
     -
     - clocks
   * - ``spike_rst_n``
     - in
     - asynchronous
     - spike domain reset, active low
   * - ``ahb_hresetn``
     - in
     - ``fabric_clk``
     - fabric domain reset, active low (HRESETn)
   * - ``cluster_id[3:0]``
     - in
     - static
     - mesh position of this hub, tied at chip level
   * - ``<side>_in_valid``, ``<side>_in_vc``, ``<side>_in_flit[33:0]``
     - in
     - ``spike_clk``
     - flit from the neighbour on that side
   * - ``<side>_in_credit[1:0]``
     - out
     - ``spike_clk``
     - credit returned to that neighbour, one bit per VC
   * - ``<side>_out_valid``, ``<side>_out_vc``, ``<side>_out_flit[33:0]``
     - out
     - ``spike_clk``
     - flit to the neighbour on that side
   * - ``<side>_out_credit[1:0]``
     - in
     - ``spike_clk``
     - credit from that neighbour, one bit per VC
   * - ``core<n>_spike_valid``, ``core<n>_spike_neuron[7:0]``,
       ``core<n>_spike_timestep[3:0]``
     - in
     - ``spike_clk``
     - spike from core n
   * - ``core<n>_spike_ready``
     - out
     - ``spike_clk``
     - slice n takes the spike
   * - ``core<n>_axon_valid``, ``core<n>_axon_index[11:0]``
     - out
     - ``spike_clk``
     - axon event to core n
   * - ``core<n>_axon_ready``
     - in
     - ``spike_clk``
     - core n takes the event
   * - ``ahb_hsel``, ``ahb_haddr[16:0]``, ``ahb_htrans[1:0]``,
       ``ahb_hwrite``, ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``,
       ``ahb_hready``
     - in
     - ``fabric_clk``
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata[31:0]``
     - out
     - ``fabric_clk``
     - AHB-Lite slave outputs
   * - ``scan_en``
     - in
     - static in each mode
     - scan shift enable, 0 in functional mode
   * - ``scan_in[36:0]``, ``scan_out[36:0]``
     - in, out
     - clock of the chain
     - scan chains

``<side>`` is ``north``, ``east``, ``south`` or ``west``, and ``<n>`` is 0 to
7. Scan chain ``4 * s + c`` is chain ``c`` of slice ``s``. Chains 32 to 35 are
the top's own ``spike_clk`` chains and chain 36 its ``fabric_clk`` chain. A
chain never mixes clocks.

Partition ports
---------------

``core_slice`` is placed as ``u_slice0`` to ``u_slice7``. Its core ports are
the top's ``core<n>_*`` ports, passed through with buffers only.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - function
   * - ``spike_clk``
     - in
     - clock
   * - ``spike_rst_n``
     - in
     - the top's synchronized reset, active low, synchronous
   * - ``slice_id[2:0]``, ``cluster_id[3:0]``
     - in
     - static, the slice's core number and the hub's cluster id
   * - ``core_spike_valid``, ``core_spike_neuron[7:0]``,
       ``core_spike_timestep[3:0]``, ``core_spike_ready``
     - in, in, in, out
     - spike port
   * - ``core_axon_valid``, ``core_axon_index[11:0]``, ``core_axon_ready``
     - out, out, in
     - axon port
   * - ``up_valid``, ``up_flit[33:0]``, ``up_credit``
     - out, out, in
     - up tree
   * - ``down_valid``, ``down_flit[33:0]``, ``down_credit``
     - in, in, out
     - down tree
   * - ``cfg_valid``, ``cfg_write``, ``cfg_table``, ``cfg_addr[9:0]``,
       ``cfg_wdata[31:0]``
     - in
     - table access request
   * - ``cfg_done``, ``cfg_rdata[31:0]``
     - out
     - table access completion
   * - ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - in, in, out
     - scan

Every partition output is driven by a register, and every input other than
``core_axon_ready`` goes to a register through at most a little logic.

Core ports
----------

Both core ports are valid/ready. A transfer takes place at a rising edge at
which valid and ready are both high. Valid, once high, must stay high with its
data unchanged until the transfer. Ready may change freely, and valid may not
wait for ready.

A slice takes at most one spike per cycle. It expands the spike into one
packet for each valid descriptor of the neuron, in descriptor order, one
packet per cycle. The packet is built as follows.

.. list-table::
   :header-rows: 1

   * - packet field
     - value
   * - ``x_hops``, ``y_hops``, ``core_mask``
     - the descriptor's
   * - ``src_cluster``
     - ``cluster_id``
   * - ``src_core``
     - the slice number
   * - ``src_neuron``, ``timestep``
     - the spike's
   * - ``parity``
     - even parity

A spike whose neuron has no valid descriptor produces no packet. While a spike
is being expanded, the slice reads the next spike's descriptors, so with four
valid descriptors a neuron is taken every four cycles and the up tree gets a
packet every cycle.

A core must keep taking axon events while its spike port is held off. A core
that stops taking axon events for longer than its slice's queues absorb holds
up ejection for the whole cluster, and through the mesh's VC1 credits it can
stall VC0 traffic in neighbouring hubs that is bound for this cluster, and
traffic queued behind it. Through traffic in a hub is held up only when it
waits behind such a packet. A packet from the cluster's own cores for a
stalled core also holds up the up tree: it waits at the head of its row, so
the other cores of that row cannot send into the mesh until the stalled core
takes events again. If a core also waits for its spike port before taking
axon events, the mesh can deadlock.

Mesh links
----------

A mesh link carries one flit per cycle in each direction, on one of two
virtual channels (VC). Flow control is by credits, one counter per VC in the
sender.

- The sender drives ``out_valid``, ``out_vc`` and ``out_flit`` for one cycle
  for each flit, and only while it holds a credit of that VC. The flit is
  taken at that edge.
- The receiver pulses ``in_credit[v]`` for one cycle for each flit of VC
  ``v`` that leaves its buffer or is dropped. At most one credit per VC is
  returned in a cycle. A credit that cannot be returned in its cycle is
  returned in a later one.
- Every counter resets to zero. A receiver waits 32 cycles after its own
  reset ends, then hands out 8 credits on each VC, one per cycle. A sender
  therefore sends nothing in its first 33 cycles out of reset.
- ``out_vc`` and ``out_flit`` read 0 while ``out_valid`` is low, except in
  the first cycle in which the hub is in reset, when they may still hold a
  flit. The inputs are sampled in every cycle and ignored while ``in_valid``
  is low.

Each VC holds 8 flits. The credit loop of one VC is 7 cycles, so one VC alone
carries a flit every cycle. Every input hands out its credits whatever the
hub's position, including inputs on the edge of the mesh that have no
neighbour, and routes, drops and counts its flits like any other input.

The VC of a flit on a link into a router is 1 when the flit will leave that
router through its local port, and 0 otherwise. A stalled core can fill only
VC1 of the links into its own hub.

Routing
-------

Routing is x before y. Each router looks at the hops of the flit in its input
register.

.. list-table::
   :header-rows: 1

   * - hops
     - output
     - change
   * - ``x_hops`` > 0
     - east
     - ``x_hops`` minus 1
   * - ``x_hops`` < 0
     - west
     - ``x_hops`` plus 1
   * - ``x_hops`` = 0, ``y_hops`` > 0
     - north
     - ``y_hops`` minus 1
   * - ``x_hops`` = 0, ``y_hops`` < 0
     - south
     - ``y_hops`` plus 1
   * - both 0
     - local
     - none

The parity bit is toggled once for each hop bit that the change flips, so a
flit that was correct at its source is still correct at its destination, and
a flit with bad parity keeps it.

A flit is dropped and counted in ``ROUTE_DROPS`` when its output would be:

- a side that has no neighbour (east of column 3, west of column 0, north of
  row 3, south of row 0), whichever input it came from, local included;
- the side that it arrived on;
- east or west, for a flit that arrived from north or south.

A flit from the local input with both hops zero leaves through the local
output, so a core can send to its own cluster. A flit is buffered on the VC
that it arrived on. Its VC on the next link is computed from its hops after
the change.

A dropped flit returns its credit like any other and delays no other flit.

A flit that enters a mesh input in cycle 0 of an idle router leaves on the
mesh output in cycle 4. The router allocates each output to one input per
cycle, round-robin among inputs, and each input to one of its VCs per cycle,
round-robin between VCs. The order of flits on one VC of one input is kept.
Flits on different VCs or inputs may overtake one another.

Down tree and ingress
---------------------

Flits that leave the router through its local port enter the down tree,
which takes them into an 8-entry queue on credits, as a mesh link with one
channel. It
drops a flit with bad parity and counts it in ``PARITY_DROPS``. It drops a
flit with good parity and an empty core mask and counts it in ``MASK_DROPS``.
A flit with both faults counts only as a parity drop. Otherwise it
waits until every slice that the mask names holds a credit, and then sends the
flit to all of them in the same cycle.

At the partition boundary ``down_valid`` and ``down_flit`` carry one flit per
cycle at most, and ``down_credit`` returns one credit for each flit that the
slice stores, when the flit leaves its ingress queue. The down tree raises
``down_valid`` only towards slices whose mask bit is set and takes a credit
from exactly those. A slice ignores a flit whose mask bit for it is clear, and
returns no credit for it. The ingress queue holds 8 flits. Credits reset to
zero, and after its reset the slice waits 32 cycles and then returns 8 credits,
one per cycle.

Behind the ingress queue, one lookup register and 5 axon slots (a 4-entry
axon queue and its output register) absorb flits, so a slice whose core holds
its axon port off takes 14 flits before it stops returning credits.

The filter looks each flit up in the subscription table and delivers one axon
event per hit, in the order the flits arrived. A slice filters one flit per
cycle while its core takes one axon event per cycle.

Up tree
-------

``up_valid`` and ``up_flit`` carry one packet per cycle at most, and only
while the slice holds a credit. ``up_credit`` returns credits in the same way
as on the down tree: zero at reset, 8 credits handed out one per cycle after
32 cycles, then one per packet forwarded. Two levels of round-robin arbitration
(slices 0 to 3 and slices 4 to 7 in two rows, then the two rows) take packets
into the router's local input. A packet enters the router's local input on VC
1 when both its hops are zero, and on VC 0 otherwise. Packets of one slice
keep their order up to the router. Inside the router, packets on different VCs
may overtake one another.

Configuration bus
-----------------

The top reaches a slice's tables over the configuration bus. One access is
outstanding at a time in the whole hub.

- The top drives ``cfg_valid`` high for one cycle, with ``cfg_write``,
  ``cfg_table`` (0 egress, 1 subscription), ``cfg_addr`` (the word) and
  ``cfg_wdata``. These stay unchanged until ``cfg_done``.
- The slice pulses ``cfg_done`` for one cycle when the access is complete.
  For a read, ``cfg_rdata`` holds the word in that cycle.
- A write stores the 32-bit word. The slice reads the 64-bit SRAM word,
  merges the new half and writes it back. The other half is unchanged.
- ``cfg_rdata`` is valid only in the ``cfg_done`` cycle of a read. A
  ``cfg_valid`` while an access is in progress is ignored.
- A read completes 3 cycles after ``cfg_valid`` and a write 4 cycles after
  it. The lookups of that table wait for one cycle during a read and two
  during a write.

The tables are not cleared by reset and are unknown after power-up, so
software must write every word that a lookup can reach before traffic
starts.

AHB-Lite slave
--------------

The slave follows AHB-Lite. Only word transfers are legal (``ahb_hsize`` 2,
``ahb_haddr[1:0]`` zero). IDLE and BUSY transfers get a zero-wait OKAY.

.. list-table::
   :header-rows: 1

   * - ``ahb_haddr``
     - target
   * - 0x0_0000 to 0x0_FFFF
     - tables: slice ``[15:13]``, table ``[12]`` (0 egress, 1 subscription),
       word ``[11:2]``
   * - 0x1_0000 to 0x1_000C
     - registers, below
   * - other
     - none

A transfer with another size, an unaligned address or no target gets the
two-cycle ERROR response and changes nothing. While the spike domain is in
reset or has not yet been active for 31 cycles, every legal transfer also gets
one wait state and then the two-cycle ERROR response. The slave sees the spike
domain's state through a two-stage ``fabric_clk`` synchronizer and judges a
transfer in its first data-phase cycle. Any other legal transfer is passed to
the spike domain and completed with wait states, counted in the first row
that applies:

.. list-table::
   :header-rows: 1

   * - legal transfer
     - wait states at the rated clocks
     - at most, for periods ``Ts`` of ``spike_clk`` and ``Tf`` of ``fabric_clk``
   * - first after a fabric reset
     - up to 21
     - 12 + 21 Ts / Tf
   * - isolated: address phase 3 or more ``spike_clk`` periods after the
       end of the previous transfer's last data-phase cycle
     - register 5 or 6, table read 7 or 8, table write 8
     - 4 + 10 Ts / Tf
   * - any other
     - up to 10
     - 5 + 13 Ts / Tf

``ahb_hreadyout`` is high from the first ``fabric_clk`` edge that samples
``ahb_hresetn`` low, and in the first cycle after the reset, so a transfer may
start in that cycle.

Registers
---------

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - bits
   * - 0x1_0000
     - ``CLUSTER_ID``
     - read only, writes ignored
     - [3:0] the ``cluster_id`` pins
   * - 0x1_0004
     - ``ROUTE_DROPS``
     - read, write clears
     - [15:0] flits dropped by the router
   * - 0x1_0008
     - ``PARITY_DROPS``
     - read, write clears
     - [15:0] flits dropped by the down tree for bad parity
   * - 0x1_000C
     - ``MASK_DROPS``
     - read, write clears
     - [15:0] flits dropped by the down tree for an empty mask

Unused bits read 0. A write to ``CLUSTER_ID`` completes with OKAY and changes
nothing. The write data of a clearing write is ignored. ``ahb_hrdata`` is
valid only in the last cycle of a read. It is unknown after reset and
undefined after a write. The counters saturate at 0xFFFF and reset to 0 with the
spike domain. The router can drop up to five flits in a cycle, and each
counts.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - table write and spike lookup of the same egress word
     - order is free. The spike uses either the old or the new descriptor,
       never a mix of the two, and the other descriptors of the neuron are
       unaffected. A spike taken before the write ends may still be expanded
       with the old descriptors.
   * - table write and filter lookup of the same subscription set
     - order is free. Each flit sees either the old or the new entry.
   * - table read-merge-write against lookups of the same SRAM
     - the table access holds the SRAM for its read and write cycles, and
       lookups wait, so no lookup sees a half-written word and no write is
       lost.
   * - counter event and clearing write in one cycle
     - the write clears the counter, and the events of that cycle are counted
       after it.
   * - two inputs for one output
     - round-robin among inputs; the output's pointer moves past the input
       granted.
   * - two VCs of one input with flits to send
     - round-robin between the VCs. The pointer moves past the VC granted,
       and only when the input wins its output.
   * - down tree flit whose mask names a slice without a credit
     - the flit waits. No slice gets it until all named slices have a credit.
   * - down tree drop and send in one cycle
     - two credits are owed to the router. One is returned at once and one in
       a later cycle.
   * - pop and drop on one VC in one cycle
     - two credits are owed; one is returned at once and one in a later cycle.
   * - AHB transfers
     - served one at a time, in order.

Resets in mid-operation
-----------------------

.. list-table::
   :header-rows: 1

   * - event
     - outcome
   * - spike reset at a slice port
     - the slice's outputs go low from the cycle after ``spike_rst_n`` is
       first sampled low, and the rest of the slice resets one cycle later.
       A transfer in that first low cycle may still be taken, and is then
       lost. Any reset of one cycle or more is handled.
   * - spike reset
     - flits in the hub and on its links are lost. Credit counters return to
       zero and credits are handed out again 32 cycles after the reset ends.
       Tables keep their contents. Drop counters clear. No mesh, core, tree or
       configuration port takes a transfer during the reset.
   * - spike reset, fabric running
     - every AHB table or register access gets an ERROR response, including
       one in progress when the reset arrives (its write may already have
       taken effect). An access that starts during the reset is never
       performed. Accesses are served again from 31 ``spike_clk`` cycles
       after the reset ends, plus the synchronizer delay.
   * - fabric reset, spike running
     - an AHB access in progress is abandoned. If it had reached the spike
       domain, it is completed there. Its write takes effect and no other word
       changes. After the reset, the slave accepts transfers at once but
       completes none until the spike domain has been seen idle on 8
       consecutive ``fabric_clk`` cycles, so a new access never picks up the
       old one's acknowledge.
   * - spike reset released after a neighbour's, within 16 cycles
     - every sender ends up with 8 credits per VC.
