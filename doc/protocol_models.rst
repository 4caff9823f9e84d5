Protocol models
===============

The credit protocol of the mesh links and of both trees, and the router's
allocation pipeline, are model-checked in Murphi. Five small models in ``model/`` cover them. Each is checked at the
smallest size at which requests collide, and each counterexample found is
written below as a directed test for the testbenches.

Two kinds of model are used. A message model lets every transfer (a flit
entering a link, a flit leaving it, a credit pulse, a credit being counted)
happen as its own step in any order, so it covers every link latency. A cycle
model advances the whole system by one ``spike_clk`` cycle per step, with the
choices of the environment (a neighbour sends or not, a downstream allocator
pops or not, a reset edge) made freely in each cycle. In both, a message that
arrives in a state that does not expect it stops the check with an error:
a flit into a full buffer, a credit into a full counter, or a flit into a
receiver that has not yet handed out its initial credits.

Running the models
------------------

``make model`` runs every check below in sequence and is not part of CI. It
needs Rumur (Debian package ``rumur``, version 2025.02.02 was used) and a C
compiler. For each run it copies the model to ``build/model/NAME.m``, sets
the constants that the run overrides, generates ``NAME.c`` with
``rumur --threads 4``, compiles it with ``cc -O2 -mcx16 ... -lpthread`` and
runs it, writing ``NAME.log`` and a one-line ``NAME.result``. A single run is
``make build/model/NAME.result``.

Most runs must pass ("No error found"). The counterexample runs must stop
with the error named in the results table, so that a model change which
hides a known failure is noticed. ``make`` stops at the first run that
differs from its expectation. Idle fields (empty buffer slots, the contents
of an empty register) are undefined in every model to keep the state spaces
small.

Models
------

Mesh link and spike reset (``mesh_link.m``)
    A cycle model of one mesh link between two hubs. The sender holds the
    credit counters, the credit input register and its crossbar and output
    registers. The receiver holds the input register, the route stage (which
    may drop a flit and return its credit), the VC buffers, the pending
    credit count, the credit output register and the holdoff counter. The
    receiver's allocation pops at most one VC per cycle. Both hubs take a
    spike reset at any time, also in mid-traffic. Every register of a hub in
    reset takes its reset value, and a flit or credit arriving at a hub in
    reset is lost. With the shared reset, each hub asserts and releases its
    reset within ``RESET_SKEW`` cycles of the edges of one source pulse, in
    either order, and the pulse lasts at least ``RESET_MIN_WIDTH`` cycles.
    The receiver counts ``CREDIT_HOLDOFF`` cycles after its own reset, then
    loads its pending count with ``VC_DEPTH``, so initial and returned
    credits share the one pulse per VC per cycle. If the receiver's first
    cycle out of reset is cycle r, its first credit pulse is on the link in
    cycle r + ``CREDIT_HOLDOFF`` + 2, and the sender counts it only if it is
    out of reset in that cycle.

Up tree (``up_tree.m``)
    A message model of two slices, each with its ``up_port`` credit counter
    and its row FIFO, the root with the two VC credit counters of the
    router's local input, and the local input's VC buffers. A row head may
    go whenever its VC holds a credit, which covers every order the row and
    root arbiters can choose. The router takes VC 0 flits to the mesh at
    any time and VC 1 flits through the local output unless ejection is
    stalled. With ``ROW_REGISTER`` the row instead loads any waiting head
    into a register towards the root, whatever the local input's credits,
    as ``tree_arb_row`` does now.

Down tree (``down_tree.m``)
    A message model of the router's local output with its one credit
    counter, the down tree's input queue, the per-slice credit counters, and
    two slices with their ingress queues. The router sends flits with any
    core mask and good or bad parity. The down tree drops bad and empty-mask
    flits and returns their credit, and otherwise sends a flit to every
    named slice at once when each of them holds a credit.

Row of hubs (``mesh_row.m``)
    A message model of hubs 1 and 2 in a row, fed from the west by hub 0
    and draining east into hub 3. Hub 2's local output leads through the
    down tree to a core. Flits either leave through hub 2's local port or
    pass through to hub 3, and take their VC by the class rule (VC 1 on the
    link into the hub where the flit leaves through the local port).

Router allocation pipeline (``router_pipeline.m``)
    A cycle model of the router with two mesh inputs, the east output and
    the local output. It holds every table the router has: the input
    registers, the route stage with its drop, the VC buffers, the pending
    credit counts, the credit output registers, the VC pointer of each
    input, the crossbar-stage register of each input, the output registers,
    the east credit counters (one per VC at the next hop), the local credit
    counter and the input pointer of each output. Allocation follows the
    specification: each input picks an eligible VC round-robin, each output
    then picks an input round-robin, and at the grant the buffer is popped,
    the downstream credit consumed, the upstream credit returned and both
    pointers moved past the winner. There is no buffer bypass. By the class
    rule a flit on VC 1 of a mesh input always leaves through the local port
    and a flit on VC 0 through a mesh port, so the two VCs of one input never
    ask for the same output. Each input is fed by an upstream hub, and the
    east output feeds a downstream hub whose allocation pops any VC in any
    cycle.

    In the contention runs the neighbours have no link registers. A flit
    granted upstream is in the router's input register at the next edge,
    and a credit pulse is counted at once. This admits every arrival pattern
    of the real links and more. The streaming runs keep the full link
    registers on both sides (``FULL_LINKS``), so the credit loop there is
    the real one.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - model
     - kind
     - size
   * - ``mesh_link``
     - cycle
     - 2 VCs, ``VC_DEPTH`` 2, ``CREDIT_HOLDOFF`` 32, ``RESET_SKEW`` 16, ``RESET_MIN_WIDTH`` 17
   * - ``up_tree``
     - messages
     - 2 slices, row FIFO 2, local input 2 VCs of 2
   * - ``down_tree``
     - messages
     - 2 slices, down tree queue 2, ingress queue 2
   * - ``mesh_row``
     - messages
     - 2 hubs, 2 VCs of 2, ejection path 2
   * - ``router_pipeline``
     - cycle
     - 2 inputs, 2 VCs of 2, east 2 VCs of 1, local 1

Timers and the reset skew are at full size. Buffers are cut to 2 (1 for the
router's downstream credits), and flits carry only the fields the checks
need. Order is checked with sequence numbers modulo 2, which catches a
swapped, repeated or single lost flit. Longer losses break credit
conservation. In the router model, order is checked on one stream (input 0
to the east) and waiting on one head. The inputs are alike, so one stream
and one head stand for all of them.

Properties
----------

Every model checks, at every reachable state:

* No buffer overruns, and no credit arrives at a full counter.
* Credits are conserved on every link. The sender's count, the credit
  pulses and flits in flight, the receiver's occupancy and its pending
  credits add up to the buffer depth (on a mesh link, once both hubs have
  been through the current reset and the receiver has handed out its
  initial credits).
* Flits leave each FIFO path in order, and none is repeated.

In addition:

* In ``mesh_link``, no flit reaches a receiver before its initial credits,
  the pending count stays within ``VC_DEPTH``, and an idle link leaves the
  sender with exactly ``VC_DEPTH`` credits per VC. From every state the
  sender can get back all its credits, so there is no deadlock and no
  credit is lost.
* In the message models, every state has an enabled step, and from every
  state the model can drain (``up_tree``, ``mesh_row``) or the flits for
  running cores can drain (``down_tree``).
* In ``router_pipeline``, at most one flit reaches each output register per
  cycle, so a flit is granted once. An eligible head (a flit at the head of
  a VC whose next hop holds a credit) loses at most ``WAIT_LIMIT`` cycles
  in which it is eligible. In the streaming runs, once the first grant is
  made, there is a grant in every cycle.

Deadlock freedom of the router follows from the last two. A head that is
not eligible waits for a credit, conservation puts every missing credit in
a flit downstream, and an eligible head is granted within ``WAIT_LIMIT`` + 1
cycles.

Results
-------

Each run is ``make build/model/NAME.result``. The times were measured with
four threads on a shared machine under load, so they vary by about a factor
of two.

.. list-table::
   :header-rows: 1

   * - run
     - overrides
     - verdict
     - states
     - seconds
   * - ``mesh_link``
     -
     - pass
     - 397,367
     - 75
   * - ``mesh_link_holdoff_14``
     - ``CREDIT_HOLDOFF=14``
     - pass
     - 396,145
     - 72
   * - ``mesh_link_holdoff_13``
     - ``CREDIT_HOLDOFF=13``
     - credits conserved fails
     - 1,367
     - 1
   * - ``mesh_link_skew_35``
     - ``RESET_SKEW=35``
     - credits conserved fails
     - 5,609
     - 0
   * - ``mesh_link_no_holdoff``
     - ``CREDIT_HOLDOFF=0``
     - credits conserved fails
     - 45
     - 0
   * - ``mesh_link_short_reset``
     - ``RESET_MIN_WIDTH=1``
     - flit before the initial credits
     - 17,808
     - 0
   * - ``mesh_link_hub_alone``
     - ``SHARED_RESET=false``
     - credits conserved fails
     - 761
     - 0
   * - ``up_tree``
     -
     - pass
     - 4,477,456
     - 74
   * - ``up_tree_stalled``
     - ``EJECTION_STALLED=true``
     - egress to the mesh drains fails
     - 827,356
     - 16
   * - ``up_tree_row_register_stalled``
     - ``ROW_REGISTER=true EJECTION_STALLED=true``
     - egress to the mesh drains fails
     - 4,136,780
     - 144
   * - ``down_tree``
     -
     - pass
     - 879,852
     - 16
   * - ``down_tree_stalled``
     - ``STALLED_SLICE=0``
     - ejection to running cores drains fails
     - 222,006
     - 3
   * - ``mesh_row``
     -
     - pass
     - 920,000
     - 23
   * - ``mesh_row_stalled``
     - ``CORE_STALLED=true``
     - through traffic reaches hub 3 fails
     - 248,400
     - 5
   * - ``router_pipeline``
     -
     - pass
     - 1,420,360
     - 190
   * - ``router_drops``
     - ``DROPS=true CHECK_ORDER=false``
     - pass
     - 1,013,716
     - 180
   * - ``router_wait_local``
     - ``CHECK_ORDER=false CHECK_WAIT=true WATCHED_VC=1``
     - pass
     - 1,156,594
     - 153
   * - ``router_wait_east``
     - ``CHECK_ORDER=false CHECK_WAIT=true WATCHED_VC=0``
     - pass
     - 1,269,062
     - 166
   * - ``router_wait_tight``
     - as ``router_wait_local`` with ``WAIT_LIMIT=2``
     - eligible head waits beyond ``WAIT_LIMIT``
     - 713,851
     - 60
   * - ``router_stream``
     - ``NUM_INPUTS=1 VC_DEPTH=8 EAST_DEPTH=8 STREAM=true FULL_LINKS=true``
     - pass
     - 12
     - 0
   * - ``router_stream_7``
     - as ``router_stream`` with depths 7
     - pass
     - 12
     - 0
   * - ``router_stream_6``
     - as ``router_stream`` with depths 6
     - allocation gap in a stream
     - 11
     - 0

The whole of ``make model`` takes about 25 minutes. A failing run stops at
its first error, and the number of states it explored before that varies
between runs because the search is multithreaded. The streaming runs are deterministic
and close their state space after 12 cycles.

The results give these figures:

* The sender may leave reset up to ``CREDIT_HOLDOFF`` + 2 cycles after the
  receiver. A holdoff of 14 is the least that covers the specified skew of
  16, and the specified 32 covers up to 34 (35 fails).
* The credit loop of one VC is 7 cycles from a grant to the grant that
  reuses its credit, on the input link and on the output link alike. A VC
  of 7 flits streams back to back, so ``VC_DEPTH`` = 8 leaves one flit of
  margin. With 6 flits the first gap comes after six grants.
* With two inputs, an eligible head loses at most 3 cycles in which it is
  eligible, for either output.

What the models leave out
-------------------------

* Buffer depths are 2 (the router's downstream credits 1), not 8. The
  streaming runs use depth 8 with one input and one VC.
* ``mesh_link`` models one direction of one link. The other direction and
  the other links behave alike.
* The trees are message models only. Their credit loops across the
  partition boundary are not modelled cycle by cycle. That ``IQ_DEPTH`` and
  the row FIFO depth cover these loops must be derived in the
  specification.
* ``up_tree`` with ``ROW_REGISTER`` is only run with ejection stalled. Its
  passing run has 22 million states and takes 9 minutes, beyond the limit
  of 5 minutes for one run.
* The message models have no reset. A tree link follows the same receiver
  rule as a mesh link with a reset skew of one cycle, which ``mesh_link``
  covers.
* The router model has two mesh inputs, one mesh output and the local
  output, not five ports. The wait bound of 3 holds for two inputs only.
  It has no reset (covered by ``mesh_link``), and route drops are checked
  in a run of their own without the order check.
* Route computation, hop decrement, parity and table contents are not
  modelled. A flit carries only its VC, its class at the next hop, a drop
  flag and, on the checked stream, a sequence number.
* Deadlock across the whole mesh is argued from the row model and the x
  before y routing, not checked on a 4x4 mesh.

Choices made in the models
--------------------------

The specification leaves these open. The models take them as stated, and
the specification and RTL must agree with them or the models must change.

* The source of ``spike_rst_n`` reaches each hub's synchronized reset within
  ``RESET_SKEW`` = 16 cycles, for assertion as well as release.
* The receiver's holdoff counts from its first cycle out of reset. At its
  end the pending count is loaded with ``VC_DEPTH``, so initial credits
  and returned credits leave one per VC per cycle through the same register.
* The sender counts a credit from its credit input register, one cycle
  after the pulse is captured. This gives the 7-cycle loop.
* The input stage of the allocator offers only eligible VCs, a VC whose
  head has a credit for its next-hop VC (east) or the local credit. A VC
  without a credit never blocks the other VC of its input.
* Both pointers move past the winner at every grant, and only then.
* The router's local output has one credit counter for the down tree's
  input queue. Its depth is not specified yet. The models use 2 and 1.
* The up tree's row and root arbiters offer only heads whose VC holds a
  credit at the router's local input. A head without a credit does not
  block the other slices of its row. A row register loaded without this
  check breaks that (test 5).
* A flit that reaches a receiver after its reset ends but before its first
  credit pulse is an error. It cannot happen within the specified reset,
  and the testbench checks for it.

Counterexamples as directed tests
---------------------------------

Each test below is written against the hub with models of its four
neighbours and eight cores, as in the hub testbench. Tests 1 to 3 turn the
reset counterexamples into tests at the specified limits. Tests 4 to 6 show
the blocking that a stalled core causes, which the specification must state.
Tests 7 and 8 check the allocator.

1. Initial credits across reset skew (``mesh_link_no_holdoff``,
   ``mesh_link_holdoff_13``, ``mesh_link_skew_35``). In the counterexamples
   the receiver leaves reset first and the sender follows 3 cycles later
   (no holdoff), 16 cycles later (holdoff 13) or 35 cycles later (holdoff
   32). The receiver's first credit pulses reach the sender while it is
   still in reset and are lost, so the sender holds fewer than
   ``VC_DEPTH`` credits per VC for good.

   Stimulus: release the hub's spike reset. Release every neighbour model
   16 cycles later, with its credit inputs ignored while it is in reset.
   Then stall every neighbour's ejection and offer 9 flits on each VC of
   each output. Repeat with the neighbours released 16 cycles before the
   hub, each handing out 8 credits per VC after its own holdoff of 32
   cycles.

   Expected: the hub drives no ``*_in_credit`` pulse in the first 32 cycles
   after its own reset ends, then exactly 8 per VC on each link. Exactly 8
   flits per VC leave on each link, and the ninth waits until one credit
   is returned. No neighbour buffer overruns.

2. Reset shorter than the skew (``mesh_link_short_reset``). In the
   counterexample the spike reset pulse lasts 3 cycles. The sender hub is
   in reset for one cycle, 15 cycles after the pulse starts, and then takes
   credits that the receiver hands out just before its own reset. The
   receiver enters reset 2 cycles later. The sender sends a flit on one of
   those credits, and the flit reaches the receiver during its holdoff. The
   receiver would then hand out a full set of initial credits on top of
   those the sender already holds.

   Stimulus: traffic on all links, then a spike reset of the minimum width
   (17 cycles) with the neighbour models asserting and releasing 16 cycles
   after the hub, and in a second run 16 cycles before.

   Expected: a checker on every link sees no flit between the receiver's
   reset release and its first credit pulse. After the reset, test 1's
   counts hold.

3. Reset of a hub in mid-traffic (``mesh_link_hub_alone``). In the
   counterexample the sender hub resets alone for one cycle, in the cycle
   in which its neighbour sends its first initial credits. The neighbour
   never hands them out again, so the hub stays short of credits. A
   receiver reset alone instead takes flits sent on credits from before its
   reset, and then hands out a full set of credits on top of those its
   sender still holds.

   Stimulus: traffic in both directions on all four links, then a spike
   reset of the hub and of every neighbour model, with release skews of up
   to 16 cycles in both orders. Offer a flit on every link in the first
   cycle after the neighbour leaves reset.

   Expected: flits in flight at the reset are lost and none is delivered
   twice. The first flit waits for its credit, at least 32 cycles, and is
   delivered. Test 1's counts hold and no buffer overruns. A hub reset
   alone is not a supported stimulus.

4. Stalled core blocks through traffic (``mesh_row_stalled``). In the
   counterexample the flits for hub 2's cluster fill hub 2's west VC 1 and
   the ejection path while hub 2's core is stalled. The next such flit
   waits at the head of hub 1's west VC 0 for a VC 1 credit at hub 2, and a
   through flit behind it in the same VC never reaches hub 3.

   Stimulus: the east neighbour model returns no VC 1 credit after its
   initial 8 (its core is stalled). The west neighbour sends on VC 0 nine
   flits with x hops +1 (these leave east on VC 1) and then flits with x
   hops +2 (these leave east on VC 0). After 200 cycles the east neighbour
   returns one VC 1 credit per cycle.

   Expected: 8 flits leave on east VC 1. The ninth and every x +2 flit
   behind it wait, and east VC 0 stays idle. Once credits return, the held
   flits leave in order and none is lost. A through flow on an input that
   carries no flit for the stalled cluster keeps 1.0 flit a cycle.

5. Stalled core blocks its cluster's egress (``up_tree_stalled``). In the
   counterexample ejection is stalled, the local input's VC 1 is full, and
   slice 1's row FIFO has a flit for its own cluster at the head with a
   flit for the mesh behind it, which never leaves.

   Stimulus: core 0 holds ``core0_axon_ready`` low. Core 1 issues spikes
   whose first descriptor names core 0 of the own cluster and whose other
   descriptors name other clusters, until its egress queue is full. After
   500 cycles core 0 raises ``core0_axon_ready``.

   Expected: core 1's packets for other clusters stop leaving once its
   row FIFO head is a packet for core 0 that has no credit. Packets from
   cores whose heads hold no such packet keep leaving. After core 0
   recovers, every packet is delivered in order and none is lost.

   With a row register (``up_tree_row_register_stalled``) the blocking
   spreads. In that counterexample the register holds slice 1's packet for
   the stalled core, and slice 0, which has only packets for the mesh,
   cannot send either. The same stimulus then also stops the other cores
   of core 1's row, and the expected outcome above fails for them.

6. Stalled core holds up ejection to the whole cluster
   (``down_tree_stalled``). In the counterexample a flit naming slices 0
   and 1 waits in the down tree for a credit from stalled slice 0, and a
   flit for slice 1 alone waits behind it.

   Stimulus: core 0 holds ``core0_axon_ready`` low. The hub receives flits
   for cores 0 and 1, then flits for core 1 only, until no more are taken.
   Then core 0 raises ``core0_axon_ready``.

   Expected: core 1 receives nothing once the first flit for cores 0 and 1
   is held. Afterwards every flit is delivered to every named core in order.

7. Wait of an eligible head (``router_wait_tight``). In the counterexample
   input 1 holds a flit for the local port and a flit for the east port,
   both eligible. Input 1 picks east and loses it to input 0 while the
   local output stays idle. It picks east again and wins, and then input 0
   wins the local output. The local flit has lost 3 eligible cycles.

   Stimulus: flits on the west and east inputs, on VC 0 to the north and
   on VC 1 for the local port, with north and local credits held back and
   returned one at a time so that both outputs are contested. A flit from
   the north input may not turn east under dimension-order routing, so the
   case of the model is built with the west and east inputs.

   Expected: every flit is delivered in order. While only these two inputs
   are active, no head waits more than 3 cycles in which it could be
   granted.

8. Credit loop against VC depth (``router_stream_6``). With 6 flits per
   VC the stream pauses after six grants and runs at 6 flits in 7 cycles.

   Stimulus: the west input offers a flit every cycle on VC 0 to the east,
   and the east neighbour pops and returns each credit as soon as it can.

   Expected: from the first flit out, the east output sends one flit every
   cycle (``mesh_rate`` 1.0). A design whose loop grew past 8 cycles would
   show a gap here.

Consequences for the specification
----------------------------------

* The class rule does not keep a stalled core from blocking through
  traffic. A flit for a stalled cluster blocks its VC 0 at the hub before
  that cluster, with every flit behind it (test 4). The specification must
  say so, and the design review's test of a stalled core holds only for
  through traffic on inputs that carry no flit for the stalled cluster.
  With cores that keep taking axon events there is no deadlock
  (``mesh_row``).
* A stalled core also stops the mesh egress of any core of its own cluster
  whose row FIFO head is a packet for the stalled core (test 5). With the
  row register loaded regardless of credits, it stops every core of that
  row. Cores must
  take axon events without waiting for their own spikes to leave, or a
  stall can close a loop through the mesh. The specification must require
  this of the cores.
* The spike reset must be asserted long enough that every hub is in reset
  in the same cycle, which takes at least ``RESET_SKEW`` + 1 = 17 cycles
  with the assertion skew bounded like the release skew (test 2). No hub
  may be reset alone (test 3).
* ``CREDIT_HOLDOFF`` = 32 covers a release skew of up to 34 cycles. The
  specified 16 needs only 14.
* The depth of the down tree's input queue and the local output's credit
  counter must be fixed and covered by the local output's loop, like
  ``VC_DEPTH`` for the mesh links.
