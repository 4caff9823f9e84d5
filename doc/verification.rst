Verification
============

Each level has a self-checking testbench written from the interface
specification, with a reference model that predicts every packet, axon event,
credit and register value. The benches check the ports in every cycle, not
only at the end of a run. The sign-off command runs them on the RTL, on the
synthesized and final netlists (gate-level simulation from random and all-ones
start states), and under mutation. The figures below name the run that made
them.

Benches
-------

.. list-table::
   :header-rows: 1

   * - level
     - run
     - what it checks
   * - ``core_slice``
     - ``test=workload``
     - ``egress_rate`` and ``filter_rate`` over 1,000 cycles from the first
       output, both ports at once; then a phase of spikes of one valid
       descriptor each, offered back to back, that must give one packet per
       cycle over 1,000 cycles, which needs a descriptor read in every cycle
       (Specification, section Data flow)
   * - ``core_slice``
     - ``test=random`` (seeds 1 to 3)
     - random spikes, descriptors, down flits (hits, near misses, other
       slices' flits), stalls on every port, table traffic racing lookups
   * - ``core_slice``
     - ``test=tables``
     - every address bit of both tables, ones then zeros in both halves of
       every SRAM word, half-word merge, reserved bits, lookups on words being
       rewritten
   * - ``core_slice``
     - ``test=reset``
     - resets of one cycle and more in mid-traffic and in mid-access, and a
       spike, a flit and a table read offered in the first cycle after
   * - ``core_slice``
     - ``test=stalls``
     - axon stalls of one, two and three cycles, a long stall, up credits
       withheld
   * - ``core_slice``
     - ``test=drops``
     - misses and other slices' flits beyond the queue depth, followed by a
       good flit, with every credit returned
   * - ``core_slice``
     - ``test=retention``
     - every word of both tables written, each group of four words upward or
       downward, then a reset of 12 cycles and one of one cycle in
       mid-traffic, with table requests offered inside the reset and in the
       cycle the port rises; every word read back after each reset
   * - ``spike_hub``
     - ``test=workload``
     - idle latency from every input to every output, all four inputs
       straight through on one VC
   * - ``spike_hub``
     - ``test=random`` (seeds 1 to 4)
     - random mesh and core traffic at centre, corner and edge positions, with
       tables loaded over AHB during traffic
   * - ``spike_hub``
     - ``test=tables``
     - AHB read-back of every slice and table, lookups against rewrites,
       ``CLUSTER_ID``, clearing writes
   * - ``spike_hub``
     - ``test=ahb_errors``
     - every illegal size, unaligned and unmapped access, IDLE and BUSY
       transfers, errors back to back with legal transfers
   * - ``spike_hub``
     - ``test=resets``
     - each domain's reset alone in mid-traffic and mid-handshake, the
       stale-acknowledge sweep, and accesses in the first cycle after
   * - ``spike_hub``
     - ``test=errors``
     - parity, empty-mask and off-mesh drops at every edge position, with
       traffic behind them at full rate
   * - ``spike_hub``
     - ``test=stalls``
     - a core stalled for 200 cycles beside full through traffic, short axon
       stalls, a neighbour that stops taking flits, a packet for a stalled
       core holding up its row of the up tree
   * - ``spike_hub``
     - ``test=local``
     - the down tree and the up tree at one flit a cycle, round-robin at every
       output, the allocator's longest wait
   * - ``spike_hub``
     - ``test=retention``
     - four groups of four words in each of the 16 tables besides the words
       that traffic reads (352 words), each group written upward or downward,
       then the spike reset alone and the fabric reset alone in mid-traffic;
       every written word read back after each

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``core_slice``
     - ``spike_hub``
   * - bench runs passing
     - 9 of 9
     - 12 of 12
   * - line and branch coverage
     - 100% and 100%
     - 100% and 100%
   * - mutants caught (all / control)
     - 29 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - workload figures
     - ``egress_rate`` 1.000, ``filter_rate`` 1.000
     - ``mesh_rate`` 1.000, ``mesh_latency`` 4

The workload figures come from the whole sign-off runs (``route-2`` for the
partition, see the run records). The other figures come from the runs
``verif-core_slice`` and ``verif-spike_hub``, made one after the other on the
frozen RTL with ``signoff run signoff/LEVEL.toml --only
lock,design,bench,coverage,mutants``. Before and after the retention, stall
and allocator tests:

.. list-table::
   :header-rows: 1

   * - level
     - mutants before (all / control)
     - mutants after (all / control)
     - coverage before and after
   * - ``core_slice``
     - 29 of 30, 19 of 20
     - 29 of 30, 20 of 20
     - 218 of 218 lines, 124 of 124 branches
   * - ``spike_hub``
     - 26 of 30, 20 of 20
     - 27 of 30, 20 of 20
     - 464 of 464 lines, 248 of 248 branches

Surviving mutants
~~~~~~~~~~~~~~~~~

Two survivors of the earlier runs now have a test that catches them. Both are
caught by ``test=retention`` of their level.

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - caught by
   * - ``core_slice``
     - ``u_table_port.reading`` loses its reset (``table_port.v`` line 38)
     - a table request in the cycle in which ``spike_rst_n`` is first sampled
       high again. The table port is still in reset in that cycle, so the
       request must be ignored. With the mutant it is performed without its
       SRAM read, and ``cfg_done`` follows with no access outstanding.
   * - ``spike_hub``
     - an SRAM ``ce_in`` stuck at 1 (egress SRAM 1 of slice 4)
     - groups written downward. A write to the other SRAM of the table then
       also lands in this one, on a word that is not written again. Written
       upward, the corrupted word was rewritten by the write of its own half
       before it was read.

The remaining survivors change no port under any input sequence that the
specification allows. Each stays listed, with the argument below.

``core_slice``: ``u_table_port.write`` inverted (``table_port.v`` line 49)
    The mutant inverts the register's output, and the inverted value is also
    what the register reloads when no access starts. Between accesses the
    register therefore toggles in every cycle. It is loaded with
    ``cfg_write`` when an access starts and is read in one cycle only, the
    cycle in which ``merging`` is high (the SRAM write, its enable and
    ``cfg_done`` of a read). ``merging`` is high exactly two cycles after
    the start, because ``reading`` follows ``start`` and ``merging`` follows
    ``reading``, and a reset clears both. In that cycle the register has
    toggled once since its load, so its inverted output equals
    ``cfg_write``. No other logic reads it. The mutant is equivalent, and
    the sign-off command's proof does not find the relation between the
    register and the two state bits.

``spike_hub``: reset value of ``sram_write`` inverted (``table_port.v`` line 38, slice 2)
    During the slice's reset the mutant holds ``sram_write`` at 1, but the
    SRAM enables are held at 0 by their own reset, so no SRAM is written,
    and ``test=retention`` does not catch it. In the first cycle after
    the slice's reset ``sram_write`` is still 1, which blocks a request in
    that cycle, and in the second cycle it pulses ``cfg_done``. In the hub no
    request can reach a slice in those cycles. ``cfg_regs`` is reset with
    the slices, and the bridge accepts no request until the spike side has
    been active for 31 cycles. The stray ``cfg_done`` reaches ``cfg_regs``
    and the bridge's ``ack``, but the fabric side completes a transfer only
    while it holds a request and sees the spike side active, neither of
    which is true then. The stray ``ack`` can restart the bridge's count of
    8 idle cycles after a fabric reset. That count ends at most about 31 ns
    after the hub's reset ends, and the fabric side sees the spike side
    active no earlier than 39 ns after it, so the first transfer is served
    in the same cycle either way. The register that the stray done loads in
    ``cfg_regs`` is reloaded by the next access before it is read.

``spike_hub``: ``u_bridge.accept`` stuck at 1 at the address capture (``cfg_bridge.v`` line 141)
    With the mutant the spike side copies the request's write bit, address
    and data in every cycle instead of only when it accepts a request. The
    fabric side changes these registers only when it starts a request, and
    only after the spike side has been idle (neither busy nor acknowledging)
    for the synchronizer delay, and for 8 cycles after a fabric reset. The
    spike side uses the copies only from its acceptance until ``cfg_done``,
    and is busy all that time, so the copies hold the accepted values in
    every cycle in which they are used. ``cfg_regs`` decodes the address
    for a slice's ``cfg_done`` in every cycle, but a slice raises
    ``cfg_done`` only for an access in progress.

``spike_hub``: a slice's axon output register reset by the port alone (``core_slice.v`` line 51, slice 6)
    The mutant drops the retimed reset from the output register of the axon
    queue, so the register leaves reset one cycle before the rest of the
    slice. In that cycle the queue's pointers and ``hit_valid`` are still
    held in reset, unless the reset lasted one cycle only, in which case
    they hold the values from before it and a stale event is put out. The
    specification requires ``spike_rst_n`` to be held low for at least 17
    cycles, and the two-stage synchronizer passes it on to the slices with
    at least 16. With any reset of two cycles or more at a slice, the queue
    is empty and ``hit_valid`` is 0 in the cycle in question, and the
    output stays low. The partition's ``test=reset`` resets the slice for
    one cycle and fails on the same fault ("output active in reset").

Own tests
---------

These tests stand beside the sign-off benches. ``make signoff`` runs the
scan, four-state, flat timing, clock skew, boundary, floorplan and SLVT checks on the
final layouts of each revision (``signoff-own-checks`` and
``signoff-own-checks-b0``). The B0 targets read the B0 partition's netlist,
DEF and parasitics, the B0 top and the patched sources, and write into
folders of their own, so the base results are kept.

.. list-table::
   :header-rows: 1

   * - test
     - make target
     - on B0
     - checks
   * - mesh pair
     - ``mesh-pair``
     - not run
     - two hubs, then a row of four, joined by their links: reset releases up
       to 16 cycles apart in both orders (every sender ends with 8 credits per
       VC, traffic at full rate), a shared reset of 17 cycles in mid-traffic
       reaching neighbours 16 cycles apart in both orders (no flit reaches a
       hub between its reset and its first credit on that link), and a
       stalled core in the row (VC0 traffic bound for it waits, nothing is
       lost after the core resumes)
   * - scan shift
     - ``scan-core_slice``, ``scan-spike_hub``
     - ``scan-core_slice-b0``, ``scan-spike_hub-b0``
     - a pattern through every chain of the final netlist, with length and
       polarity taken from the netlist; the top runs with the partition's
       netlist at every instance
   * - four-state reset
     - ``xprop``
     - ``xprop-b0``
     - no control output is unknown after reset, on the RTL of both levels
   * - equivalence
     - ``equiv-core_slice``, ``equiv-spike_hub``
     - ``equiv-core_slice-b0``
     - the globally placed partition (scan stitched, ``scan_en`` held at 0)
       and the synthesized top against the RTL; on B0, the routed partition
       after the ECO against the patched RTL
   * - floorplan and scan targets
     - ``check-core_slice``, ``check-spike_hub``
     - ``check-core_slice-b0``
     - utilization, outline, macro places and orientations, pin sides,
       routing layers, chains, keep-out and channels
   * - SLVT share
     - ``threshold-core_slice-placed``, ``threshold-final``
     - ``threshold-final-b0``
     - at most 35% of logic cells
   * - flat timing
     - ``flat-timing``, ``clock-skew``
     - ``flat-timing-b0``, ``clock-skew-b0``
     - the top with every partition's netlist and parasitics at its instance,
       in both modes at SS and FF, and the clock arrival at every register,
       clock gate and SRAM; a third reading (mode ``transition``) leaves
       ``scan_en`` free and times its switch between shift and capture into
       every scan flop and clock gate of both levels against the shift period
       (``constraints/spike_hub_transition.sdc``)
   * - partition boundary
     - ``boundary``
     - ``boundary-b0``
     - at every copy, each partition input's latest and earliest arrival
       against that copy's register mean and the partition's budget, each
       input's driver against the contract's, each output's load
       against 10 fF, and each output's top side (the latest arrival and
       earliest change the top takes at the copy's driver) against the
       output budget and hold floor, in both modes at SS and FF
       (Integration, section Constraints for integration)

Each own check has a target that damages its input and passes only when the
check fails (``equiv-core_slice-fault``, ``scan-core_slice-fault``,
``scan-core_slice-spare-fault``, ``xprop-core_slice-fault``,
``threshold-core_slice-fault``, ``flat-timing-fault``,
``flat-scan-en-fault``, ``clock-skew-fault``, ``boundary-fault``,
``boundary-output-fault``). The chain trace's copy has a spare flop's D taken
off its tie net with the flop on no chain. The floorplan check has one such
target for its spare flop rule (``check-core_slice-spare-fault``: a taken
spare flop on no chain, and an untaken one with its SE off the tie net); its
other failures on a damaged layout are recorded in the run records.

Model counterexamples
---------------------

Each counterexample of the protocol models (Protocol models) is meant to
become a directed test. Their state:

.. list-table::
   :header-rows: 1

   * - counterexample
     - covered by
   * - reset releases 16 cycles apart, both orders
     - own test ``mesh-pair``
   * - reset pulse shorter than the assertion skew
     - own test ``mesh-pair`` (17-cycle reset, neighbours 16 cycles apart)
   * - reset in mid-traffic, neighbours reset alike
     - hub ``test=resets``
   * - VC0 flits waiting for a VC1 credit one hop before a stalled cluster
     - own test ``mesh-pair`` (row with a stalled core)
   * - a packet for a stalled core holding up its row's egress
     - hub ``test=stalls``
   * - down tree flit waiting on one stalled core of its mask
     - hub ``test=stalls``
   * - longest wait of an eligible head at the allocator (3 cycles)
     - hub ``test=local``
   * - credit loop against a 6-flit VC
     - hub ``test=workload`` (``mesh_rate``)

The directed tests for a short reset, a stalled core in the own cluster and
the allocator's wait work as follows.

Short shared reset
    A row of four hubs carries traffic in both directions. The shared reset
    is then held low for 17 cycles at each hub, with the hubs' delays
    alternating between 0 and 16 cycles, so that every hub is in reset in
    the same cycle only, and again with the delays swapped. Flits and
    credits in flight are lost, and the scoreboard starts again once every
    hub is in reset. A checker on every link between hubs fails when a flit
    reaches a hub after its reset and before its first credit pulse on that
    link. Afterwards every sender must hold 8 credits per VC, and traffic
    must cross the row at one flit a cycle. With the pulse shortened to 3
    cycles the checker fails, as the model predicts.

Stalled core in the own cluster
    Core 0 holds its axon port off. Core 1 streams a neuron whose first
    descriptor is a packet for core 0 of the own cluster (a hit in its
    subscription table) and whose other three lead to three sides. Once that
    path is full, the packet for core 0 waits at the head of row 0 of the up
    tree. Cores 2 and 3 then start streaming to the mesh as well, and cores
    4 to 7 in row 1. Over a window of 100 cycles cores 1 to 3 must send
    nothing into the mesh, and row 1 must send at least 90 packets, each of
    its cores some. After core 0 takes events again, every packet and event
    must be delivered, and the packets of one core on one output must carry
    consecutive timesteps. The model routes no packet from the local input
    back to the local output, so the bench expands these spikes itself.

Allocator wait
    The west and east inputs each carry VC0 flits to the north output and
    VC1 flits for one core (west to core 2, east to core 3). The north
    neighbour takes its flits at random with 30% probability, so the north
    credits come back one at a time and both outputs stay contested. The
    path from the local output to the cores is never backed up here, so a
    VC1 head is eligible from the cycle it reaches the allocator, and its
    grant is found from its axon event a fixed number of cycles later. A
    lone flit of each stream first gives that latency. The bench counts the
    cycles each head waited and fails when a head waits more than
    ``wait_limit`` cycles (3). The longest wait seen is 3 cycles on both
    inputs. With ``+wait_limit=2`` the run fails with ``allocator wait: VC1
    head from east lost 3 eligible cycles, more than 2``.

Not checked
-----------

- The scan tests shift only. Capture, ATPG and the functional mode of the
  scan netlist are not simulated, and the shift runs without delays.
- The four-state test uses one seed, one traffic pattern and one cluster
  position, and checks control outputs only.
- Drop counters are not driven to saturation (0xFFFF).
- The hub's retention test reads back 352 words, not all 16,384. Every word
  of a table goes through the same SRAMs, which the partition's retention
  test reads back in full, and each of the hub's transfers takes up to 10
  wait states, so a full read-back would take about a minute of simulation
  for each reset.
- The allocator's wait bound is checked for two inputs and the VC1 heads
  only, as the model states it.
- The equivalence of the top holds ``control_rule`` off, because of its two
  clocks, so glitches and crossings are left to the crossings check.

Stepping B0
-----------

Stepping B0 adds wildcard subscriptions to the filter (Interface, section
Stepping B0). Both levels are verified in B0 by the same testbenches, patched
together with the RTL. The reference models take the revision as a
parameter, ``+revision=base`` (the default) or ``+revision=b0``. At B0 an
entry with bit 30 set hits from every source cluster and delivers its axon
base plus the source cluster, modulo 4,096. At base the models are unchanged.

The B0 design files (``core_slice-b0``, ``spike_hub-b0``) run every base test
with the model at B0, followed by the B0 tests below. Because the random
entries of the base tests draw bit 30 at random, about half of their
subscriptions are wildcard entries in B0. ``make bench-b0`` runs the benches,
coverage and mutants of both levels on the patched copy, then the base
benches, and compares the workload figures.

Each B0 test also computes its expected hits and indices from the
specification without the model and stops at the first difference from the
model's prediction, so that an error in the model cannot pass unseen. The test
then counts the axon events that the design delivers.

B0 tests
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - run
     - what it checks
   * - ``core_slice``
     - ``test=wildcard``
     - 12 tags in their own sets, each from all 16 source clusters in random
       order at full rate: wildcard entries, a wildcard entry that is not
       valid, and exact entries. Then axon bases 4,080, 4,081, 4,088, 4,094,
       4,095, 0, 15 and 2,048 from all 16 clusters, where the sum wraps past
       4,095, and exact entries at 4,080 and 4,095, which take no offset
   * - ``core_slice``
     - ``test=ways``
     - all 256 arrangements of four kinds of way in one set (exact for the
       packet's cluster, wildcard, exact for another cluster, wildcard but not
       valid), each looked up from three clusters, so that the lowest hitting
       way wins in every order of exact and wildcard entries
   * - ``core_slice``
     - ``test=wildcard_tables``
     - bit 30 set and clear at every address bit over the configuration port,
       the bit alone and all bits but it in both halves of an SRAM word, and
       lookups from random clusters while bit 30 and the cluster field are
       rewritten in the ways they read
   * - ``spike_hub``
     - ``test=local +then=wildcard``
     - after the base test ``local``, wildcard entries written and read back
       over AHB-Lite in all eight slices, a different way in each, with bases
       up to 4,095 and an exact entry of one cluster above the wildcard entry
       in slices 0 to 2 and below it in slices 5 to 7. One tag from all 16
       source clusters through the four mesh inputs to every slice, twice, and
       a tag whose wildcard entry is not valid

The hub's wildcard test follows another test in the same run, because a
bench has at most 12 runs. The hub's random entries stand 16 axon bases apart
in B0. The hub's model tells the events of its four mesh inputs apart by
their index, and with a step of one, a wildcard hit from one input could give
the index of another entry's hit from another input.

Runs outside sign-off
~~~~~~~~~~~~~~~~~~~~~

These targets run the B0 tests in the simulator on the base RTL and on
damaged copies. Each passes only when every run ends as stated.

.. list-table::
   :header-rows: 1

   * - target
     - design
     - model
     - must
   * - ``bench-b0-base``
     - base RTL
     - base
     - pass: bit 30 is stored and read back and takes no part in the compare
   * - ``bench-b0-fault``
     - base RTL
     - B0
     - fail, in each of the four partition tests and the hub test
   * - ``bench-b0-fault``
     - B0 RTL
     - base
     - fail, in ``wildcard``, ``ways`` and ``wrap`` of the partition and in
       the hub test
   * - ``bench-b0-fault``
     - B0 RTL, the table port dropping bit 30 of every write
     - B0
     - fail in ``wildcard_tables`` on a read-back
   * - ``bench-b0-fault``
     - a B0 report with ``bench_filter_rate`` changed to 0.999
     -
     - fail the figure comparison

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - ``core_slice-b0``
     - ``spike_hub-b0``
   * - bench runs passing
     - 12 of 12
     - 12 of 12
   * - line and branch coverage
     - 100% and 100%
     - 100% and 100%
   * - mutants caught (all / control)
     - 29 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - workload figures, base and B0
     - ``egress_rate`` 1.000 and 1.000, ``filter_rate`` 1.000 and 1.000
     - ``mesh_rate`` 1.000 and 1.000, ``mesh_latency`` 4 and 4

The figures come from one ``make bench-b0`` run on the committed benches
(``bench-b0-1``), which also ran the base benches and compared the workload
figures (2 equal at each level).

The surviving mutants are those listed for the base revision:
``u_table_port.write`` inverted in the partition, and in the hub the reset
constant of ``table_port.v``, ``u_bridge.accept`` stuck at 1 and the axon
output register's reset. No mutant of the standard
draw falls on the wildcard compare or the index adder. Two further draws of
the partition (``--seed 2`` and ``--seed 3``) caught 49 and 50 of 50, among
them the wildcard offset forced on (``|(first & any_cluster)`` stuck at 1)
and a way's cluster match stuck at 0. The one survivor of ``--seed 2`` lay in
the egress path, which B0 does not change: ``tail_valid`` stuck at 1 in the
lookup's room for a read (``~(tail_valid & reading)``), which lets a read
start only every other cycle. The workload's spikes carry four descriptors
each, so half the read rate still fed one packet a cycle. The workload run
now ends with a phase of spikes of one descriptor each, back to back, which
catches it: with the mutant put into the RTL by hand, the simulator's run of
``test=workload`` fails in that phase (500 packets in 1,000 cycles), and the
unchanged RTL passes it in both revisions. The phase lives in the workload
run, so the number of bench runs is unchanged: sign-off's design check
takes at most 12, and B0 has 12 (a thirteenth run for the phase was seen to
fail that check). The same draw (``signoff run signoff/core_slice-b0.toml
--only lock,design,bench,mutants --seed 2``, run ``b0-mutants-seed2``) then
caught 30 of 30 and 20 of 20 control mutants, and the standard draws of
``make bench-b0`` (run ``bench-b0-2``) and of the base partition (run
``verif-core_slice-2``) are unchanged: 29 of 30 and 20 of 20, the survivor
being ``u_table_port.write`` inverted, as argued above.

.. list-table::
   :header-rows: 1

   * - run
     - axon events, model at B0
     - axon events, model at base
   * - partition ``wildcard``, 192 lookups of the tags
     - 99
     - 9
   * - partition ``wildcard``, 160 lookups at the top of the range
     - 130
     - 10
   * - partition ``ways``, 768 lookups
     - 655
     - 381
   * - hub ``wildcard``, per core
     - 32 in every core
     - 4, or 2 in cores 3 and 4

Own checks on B0
~~~~~~~~~~~~~~~~

``make signoff-own-checks-b0`` runs the own checks on the outputs of
``final-spike_hub-b0``. Scan shift and the four-state test run as at base,
on the B0 netlists and the patched sources. Flat timing and clock skew read
the B0 top (the base top finished with the B0 partition's views and GDS)
with the B0 partition's netlist and parasitics at every instance. Each
partition file is paired by its SHA-256 digest with the record that
``final-spike_hub-b0`` writes when it finishes the B0 top
(``6_final_core_slice.sha256`` beside its results). The B0 top's first
database is a copy of the base's, so its final netlist and parasitics are
used only while that copy equals the base route, and are extracted again
otherwise.

The B0 partition exists only as routed. The floorplan check counts fill
cells into the utilization and cannot read routed signal nets, so
``check-core_slice-b0`` gives it a copy of the final DEF without fill cells
and signal wiring, and checks on the DEF itself that no signal wiring lies
above M5. ``check-spike_hub`` is not run on B0, because the B0 top keeps the
base top's floorplan, which the frozen check of its sign-off run compares.

.. list-table::
   :header-rows: 1

   * - check
     - ``core_slice-b0``
     - ``spike_hub-b0``
   * - scan shift
     - 4 chains of 589, 590, 591 and 590 flops pass
     - 37 chains of 110 to 727 flops pass
   * - four-state reset
     - 0 outputs and 0 samples with X over 376 cycles
     - 0 outputs and 0 samples with X over 750 cycles
   * - floorplan and scan targets
     - all pass, utilization 51.7%, core 63.666 x 128.520 um
     - not run
   * - SLVT share
     - 51 of 7,128 logic cells (0.7%)
     - 449 of 27,592 logic cells (1.6%)
   * - flat setup at SS
     -
     - +39.4 ps (func), +598.4 ps (shift)
   * - flat hold
     -
     - +36.8 ps at SS, +12.6 ps at FF, in both modes
   * - ``scan_en`` (flat, mode ``transition``)
     -
     - setup +8,566.9 ps at SS, hold +221.1 ps at SS and +128.4 ps at FF,
       26,776 ends
   * - clock skew of ``spike_clk``
     -
     - 26,130 flops, spread 78.0 ps at SS and 52.8 ps at FF
   * - partition boundary
     -
     - 744 inputs and 696 outputs timed at every copy, none over its budget

The worst flat path overall runs in the top from a row queue's head
(``u_row1/g_slice[2].u_queue/head_valid``) through the row's select of the
queue heads to ``u_row1/row_flit[31]``. The figures are those of run
``release-4``.

Each B0 target was seen to fail on a missing input (netlist, patched source,
DEF or digest record). Flat timing was seen to refuse the base partition's
files in the B0 top, and the wiring check a copy of the B0 DEF with one
signal segment moved to M6.

Not checked
~~~~~~~~~~~

- The hub test runs at one position (cluster 9). A flit from a core to its
  own cluster through the local port is not modelled, so wildcard hits of the
  hub's own cluster are tested from the mesh inputs only.
- Gate-level simulation of the B0 netlists is left to the whole sign-off run
  of each level.
- The mesh pair test runs on the base RTL only.

Stepping B1
-----------

Stepping B1 changes the wildcard compare once more (Interface, section
Stepping B1). A wildcard entry no longer hits a packet whose source cluster
equals the hub's ``cluster_id``, whatever its stored cluster field holds, and
such a packet then hits only an exact entry. The filter compares the
packet's cluster with ``cluster_id`` in the lookup cycle and registers the
result (the own-cluster flag) beside the probe, off the tag compare. The
benches of B0 are patched again, over B0's patched copy, and the reference
models take ``+revision=b1``. At B1 the models and the B0 tests' own reading
of a set pass over a wildcard way for a packet of the own cluster, so that a
lower wildcard way takes no part in the choice of the hitting way.

The B1 design files (``core_slice-b1``, ``spike_hub-b1``) run every B0 run
with the model at B1. A bench has at most 12 runs, so the B1 tests follow the
B0 wildcard tests in the same runs at B1. Each B1 test computes its expected
hits and indices from the interface without the model, stops at the first
difference from the model's prediction, and counts the axon events that the
design delivers, as the B0 tests do. ``make bench-b1`` runs the benches,
coverage and mutants of both levels on the B1 copy, and CI runs it together
with ``bench-b1-fault``. ``make bench-b1-figures`` runs the B0 benches and
compares their workload figures with those of the B1 runs. It took 204 s in
run ``bench-b1-1`` and stays out of CI, because the workload runs fail by
themselves: the partition's below one packet or one event per cycle, the
hub's below one flit per cycle on a mesh output or at a mesh latency other
than 4 cycles.

B1 tests
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - run
     - what it checks
   * - ``core_slice``
     - ``test=wildcard``, then ``own_cluster``
     - 16 tags in their own sets, each from all 16 source clusters in random
       order at full rate, beside spikes, flits for other slices and axon
       stalls: a set of wildcard entries alone, one storing the own cluster;
       a wildcard and an exact entry of the own cluster in each of the 12
       ordered pairs of ways, the wildcard storing the own cluster in every
       other pair; a wildcard storing the own cluster alone; an exact entry
       of another cluster below a wildcard; and a wildcard above an exact
       entry of the own cluster that is not valid. This runs with
       ``cluster_id`` 0, then 15. After each, the cluster id changes in the
       last cycle of a reset (12 cycles, then one cycle) to 15, then to a
       cluster from 1 to 14, and all lookups are offered again in the first
       cycle after the reset, against the same tables
   * - ``spike_hub``
     - ``test=local +then=wildcard``, then ``own_cluster``
     - the hub at cluster 0, then moved to cluster 15 under a spike reset of
       21 cycles whose ``cluster_id`` changes one cycle before the pin rises.
       One set in all eight slices, with no exact entry of the tag in slices
       0 and 4 (wildcards storing cluster 0 and cluster 15 in each), and in
       the other slices a wildcard above, between or below exact entries of
       both positions. At each position, 24 spikes of core 3 to its own cluster
       (a descriptor without hops and a full mask), the tag from the 15 other
       clusters twice through the mesh inputs and through traffic, all
       offered in one cycle, the first after the move; then the tag of the
       own cluster through the mesh inputs

The partition's test runs alone as ``+test=own_cluster`` and the hub's as
``+test=own_cluster`` or ``+then=own_cluster``. The hub's own cores' events
are kept by the bench under the north input, so the hub's test offers its
mesh flits on the other inputs that have a neighbour. The flits offered in
the first cycle after a reset reach the filter only when credits are handed
out again, more than 32 cycles later, so these phases show that the flag
follows a ``cluster_id`` changed in the last cycle of the reset.

B0 runs at B1
~~~~~~~~~~~~~

Every B0 run passes at B1 with the model at B1. The change alters what the
runs below deliver, because they offer flits of the own cluster against
wildcard entries. Every other run delivers as many events as at B0, the
workload runs among them, whose figures are unchanged. The counts at B0 are
those of the B0 benches run by ``make bench-b1-figures``, those at B1 of
``make bench-b1``, both in run ``bench-b1-1``.

.. list-table::
   :header-rows: 1

   * - run
     - axon events at B0
     - axon events at B1
     - change to the bench
   * - partition ``wildcard``, 192 lookups of the tags
     - 99
     - 93
     - the test's reading of a set
   * - partition ``wildcard``, 160 lookups at the top of the range
     - 130
     - 122
     - the test's reading of a set
   * - partition ``wildcard_tables``
     - 307
     - 293
     - none
   * - partition ``tables``, ``reset``, ``drops``, ``retention``
     - 257, 359, 189, 209
     - 256, 358, 180, 203
     - none
   * - partition ``random``, seeds 2 and 3
     - 394 and 414
     - 353 and 412
     - none
   * - hub ``wildcard``, per core
     - 32 in every core
     - 30 in every core
     - the test's reading of a set
   * - hub ``stalls``, events of core 0 in the run
     - 50
     - 50
     - the entry of the own cluster for stalled core 0 is written exact, as
       B1's mapping software writes it. B0's bench draws its wildcard bit at
       random, and a drawn 1 would leave the stalled core without the
       packets that hold up its row

The hub's random entries stand 16 axon bases apart at B1 as at B0.

Runs outside sign-off
~~~~~~~~~~~~~~~~~~~~~

These targets run the B1 tests in the simulator on the RTL of each revision
and on damaged copies. Each passes only when every run ends as stated.

.. list-table::
   :header-rows: 1

   * - target
     - design
     - model
     - must
   * - ``bench-b1-sim``
     - B1 RTL
     - B1
     - pass, in ``own_cluster``, ``wildcard``, ``wrap`` and ``ways`` of the
       partition and in the hub's ``own_cluster``
   * - ``bench-b1-sim``
     - B0 RTL
     - B0
     - pass, in the same runs
   * - ``bench-b1-fault``
     - B0 RTL
     - B1
     - fail, in ``own_cluster``, ``wildcard`` and ``wrap`` of the partition
       and in the hub's ``own_cluster``
   * - ``bench-b1-fault``
     - B1 RTL
     - B0
     - fail, in the same runs
   * - ``bench-b1-fault``
     - B1 RTL, 15 copies of the filter with one fault each
     - B1
     - fail in the partition's ``own_cluster``, with an unexpected or
       missing axon event, a wrong count or an unknown ``core_axon_valid``

The 15 faults of ``bench-b1-fault`` lie in the own-cluster flag and its use:
the flag's compare inverted, the flag stuck at 1 and at 0, each bit of
``cluster_id`` stuck at 0 and at 1 in the compare, the flag taken from the
probe's source (a cycle late) or from the ingress queue's head (a cycle
early), the wildcard way comparing the packet's cluster with its stored field
instead of taking the flag, and the wildcard select inverted. Each bit stuck
at 1 fails at cluster 0, in the first phase, and each bit stuck at 0 at
cluster 15, after the first reset. The late flag fails on an unknown
``core_axon_valid``, because the probe's source is unknown before the first
lookup. Every other fault fails on an axon event that the model does not
expect. ``bench-b1-fault`` took 18 s and ``bench-b1-sim`` 10 s.

``ways`` is not among the failing runs. Its draw gives the slice cluster 6
and looks up from clusters 1, 3 and 4, none of them the own, so it delivers
the same 655 events at B0 and B1.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - ``core_slice-b1``
     - ``spike_hub-b1``
   * - bench runs passing
     - 12 of 12
     - 12 of 12
   * - line and branch coverage
     - 221 of 221 lines, 126 of 126 branches
     - 467 of 467 lines, 250 of 250 branches
   * - mutants caught (all / control)
     - 29 of 30, 20 of 20
     - 27 of 30, 20 of 20
   * - workload figures, B0 and B1
     - ``egress_rate`` 1.000 and 1.000, ``filter_rate`` 1.000 and 1.000
     - ``mesh_rate`` 1.000 and 1.000, ``mesh_latency`` 4 and 4

The figures are those of run ``bench-b1-1``: one ``make bench-b1`` on the
committed benches, then ``make bench-b1-figures`` (2 figures equal at each
level). ``make bench-b1`` took 540 s at 8 threads, beside layout work on the
machine.

The surviving mutants are those of B0: ``u_table_port.write`` inverted in
the partition, and in the hub the reset constant of ``table_port.v``,
``u_bridge.accept`` stuck at 1 and the axon output register's reset, each
argued for the base revision. No mutant of the standard draws falls on the
own-cluster flag or the wildcard select. Five further draws of the
partition (``--seed 2`` to ``--seed 6``) caught 30, 30, 30, 30 and 29 of 30,
and 20 of 20 control mutants but for one of ``--seed 4``. Of these, only
``--seed 6`` fell on the changed compare, on the exact arm
(``entry_cluster == probe_source[14:11]`` stuck at 1 in way 1), which the
``drops`` run caught. None fell on the flag, whose faults are left to
``bench-b1-fault``. The control survivor of ``--seed 4`` is the start
condition of ``write_upper`` in ``table_port.v`` inverted, so that the
register follows ``cfg_addr[0]`` in every cycle without a start and holds
it in the start cycle. The access holds ``cfg_addr`` from ``cfg_valid``
until ``cfg_done``, and the register is read only in the write-back cycle,
by which time it has followed the held address, so no legal input sequence
tells the mutant apart. The survivor of ``--seed 6`` lies in the egress
expander: ``~|remaining`` stuck at 0 in ``head_pop``, so that a spike whose
neuron has no valid descriptor leaves only while the egress queue has room.
It changes only when such a spike is taken under back pressure from the up
tree, for which the interface gives no bound, and is not tested.

Own checks on B1
~~~~~~~~~~~~~~~~

``make signoff-own-checks-b1`` runs the own checks of B0 on the outputs of
``final-spike_hub-b1``, into ``build/b1/checks``, and adds two. The own
equivalence proof (``equiv-core_slice-b1``) proves the routed B1 partition
equal to B1's patched RTL from a reset of two cycles, since the own-cluster
flag sits in a spare flop of another name, and its damaged copy
(``equiv-core_slice-b1-fault``) must come out not equal. ``top-unchanged-b1``
compares the B1 top's DEF with B0's section by section and their netlists
by SHA-256: the top's own cells, wires, pins and vias are B0's, and only the
partition's views and GDS change. The sign-off run's ``[frozen]`` table
compares the same top with B0's routed database by kind; this check reads
the final files that the sign-off runs and the hand-off use, and fails on
any difference of text. It was seen failing on a copy with one cell moved by
a site (``top-unchanged-b1-fault``).

B1's flag flop is on partition chain 2 (Specification, section Spare flops
and scan), so the scan shift tests shift through it and the floorplan check
counts it with the chain flops. Both checks exempt only the untaken spare
flops, whose D is still on the tie net.

.. list-table::
   :header-rows: 1

   * - check
     - ``core_slice-b1``
     - ``spike_hub-b1``
   * - scan shift
     - 4 chains of 589, 590, 591 and 590 flops pass
     - 37 chains of 110 to 727 flops pass
   * - four-state reset
     - 0 outputs and 0 samples with X over 376 cycles
     - 0 outputs and 0 samples with X over 750 cycles
   * - floorplan and scan targets
     - all pass, utilization 52.4%, 11 untaken spare flops off the chains,
       1 taken and on chain 2, ``scan_en`` at 2,408 of 2,408 enable pins
     - not run (the top is B0's, compared by ``top-unchanged-b1``)
   * - SLVT share
     - 57 of 7,462 logic cells (0.8%)
     - 505 of 27,956 logic cells (1.8%)
   * - flat setup at SS
     -
     - +40.6 ps (func), +502.4 ps (shift)
   * - flat hold
     -
     - +35.6 ps at SS, +12.2 ps at FF (the flag flop's SI in each copy), in
       both modes
   * - ``scan_en`` (flat, mode ``transition``)
     -
     - setup +8,582.9 ps at SS, hold +219.8 ps at SS and +126.0 ps at FF,
       26,784 ends
   * - clock skew of ``spike_clk``
     -
     - 26,241 flops (the spare flops included), spread 64.1 ps at SS and
       48.9 ps at FF
   * - partition boundary
     -
     - 744 inputs and 696 outputs timed at every copy, none over its budget
   * - equivalence with the patched RTL
     - equal, exit 0 in 42 s; the damaged copy not equal (exit 1 in 7 s)
     -
   * - top against B0
     -
     - every DEF section and the netlist the same

The figures are those of the B1 layouts of commit ``5bf7c13`` (run
``eco-b1-2``), whose own checks ran in the working build before run
``release-6`` ran them again from a clean checkout.

Not checked
~~~~~~~~~~~

- The hub test runs at clusters 0 and 15 only, and at those corners its
  mesh flits use the inputs that have a neighbour (east at 0, south and west
  at 15).
- A change of ``cluster_id`` in the first cycle after a reset ends, or
  while the hub runs, is outside the interface and is not tested.
- No draw of sign-off's mutants has fallen on the own-cluster flag register.
