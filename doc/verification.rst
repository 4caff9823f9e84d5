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
       output, both ports at once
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
       stalls, a neighbour that stops taking flits
   * - ``spike_hub``
     - ``test=local``
     - the down tree and the up tree at one flit a cycle, round-robin at every
       output

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``core_slice``
     - ``spike_hub``
   * - bench runs passing
     - 8 of 8
     - 11 of 11
   * - line and branch coverage
     - 100% and 100%
     - 100% and 100%
   * - mutants caught (all / control)
     - 29 of 30, 19 of 20
     - 26 of 30, 20 of 20
   * - workload figures
     - ``egress_rate`` 1.000, ``filter_rate`` 1.000
     - ``mesh_rate`` 1.000, ``mesh_latency`` 4

The partition's figures come from its whole sign-off run (``route-2``, see the
run records). The hub's come from ``signoff run --only coverage,mutants`` on
the RTL after the crossbar-cycle VC select.

Surviving mutants
~~~~~~~~~~~~~~~~~

These mutants survive the benches. None is caught by a port check that the
specification supports, and each stays listed until a better test catches it.

.. list-table::
   :header-rows: 1

   * - level
     - mutant
     - why the benches miss it
   * - ``core_slice``
     - ``u_table_port.write`` inverted (``table_port.v``)
     - the register is reloaded at every access start and read only after
       that
   * - ``core_slice``
     - ``u_table_port`` reset stuck at 0 in its state register
     - a write cut short by a reset completes afterwards, which the
       specification allows, and the next access waits for it
   * - ``spike_hub``
     - a reset constant inverted in ``table_port.v`` (SRAM write enable during
       reset)
     - the SRAM is written during reset only with a word that the bench then
       rewrites before reading it
   * - ``spike_hub``
     - ``u_bridge.accept`` stuck at 1 at the address capture
     - the address register is reloaded only while the handshake is idle, and
       the fabric side holds it in that state
   * - ``spike_hub``
     - a slice's axon output register leaves reset with the port reset instead
       of one cycle later
     - the axon queue is empty at that point, so the output register loads
       nothing visible
   * - ``spike_hub``
     - an SRAM ``ce_in`` stuck at 1
     - reads with no consumer change no port; the sign-off command sets such
       mutants aside only when its analysis finishes

Own tests
---------

These tests stand beside the sign-off benches.

.. list-table::
   :header-rows: 1

   * - test
     - make target
     - checks
   * - mesh pair
     - ``mesh-pair``
     - two hubs, then a row of four, joined by their links: reset releases up
       to 16 cycles apart in both orders (every sender ends with 8 credits per
       VC, traffic at full rate), and a stalled core in the row (VC0 traffic
       bound for it waits, nothing is lost after the core resumes)
   * - scan shift
     - ``scan-core_slice``, ``scan-spike_hub``
     - a pattern through every chain of the final netlist, with length and
       polarity taken from the netlist
   * - four-state reset
     - ``xprop``
     - no control output is unknown after reset, on the RTL of both levels
   * - equivalence
     - ``equiv-core_slice``, ``equiv-spike_hub``
     - the globally placed partition (scan stitched, ``scan_en`` held at 0)
       and the synthesized top against the RTL
   * - floorplan and scan targets
     - ``check-core_slice``, ``check-spike_hub``
     - utilization, outline, macro places and orientations, pin sides,
       routing layers, chains, keep-out and channels
   * - SLVT share
     - ``threshold-core_slice-placed``
     - at most 35% of logic cells
   * - flat timing
     - ``flat-timing``
     - the top with every partition's netlist and parasitics at its instance

Each own check has a target that damages its input and passes only when the
check fails (``equiv-core_slice-fault``, ``scan-core_slice-fault``,
``xprop-core_slice-fault``, ``threshold-core_slice-fault``), except the
floorplan checks, whose failure on a damaged layout is recorded in the run
records.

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
     - not covered: no test drives a short shared reset into skewed hubs
   * - reset in mid-traffic, neighbours reset alike
     - hub ``test=resets``
   * - VC0 flits waiting for a VC1 credit one hop before a stalled cluster
     - own test ``mesh-pair`` (row with a stalled core)
   * - a packet for a stalled core holding up its row's egress
     - not covered
   * - down tree flit waiting on one stalled core of its mask
     - hub ``test=stalls``
   * - longest wait of an eligible head at the allocator (3 cycles)
     - not covered as a bound; round-robin rotation is checked in hub
       ``test=local``
   * - credit loop against a 6-flit VC
     - hub ``test=workload`` (``mesh_rate``)

Not checked
-----------

- The scan tests shift only. Capture, ATPG and the functional mode of the
  scan netlist are not simulated, and the shift runs without delays.
- The four-state test uses one seed, one traffic pattern and one cluster
  position, and checks control outputs only.
- Drop counters are not driven to saturation (0xFFFF).
- The equivalence of the top holds ``control_rule`` off, because of its two
  clocks, so glitches and crossings are left to the crossings check.
