Run flat-timing: the routed top with its partitions flattened in
================================================================

The sign-off times ``spike_hub`` through the Liberty views of ``core_slice``,
so it sees neither the paths inside the eight copies nor the real clock
arrival at their registers. ``make flat-timing`` (``flow/flat.mk``) links the
top's final netlist with the partition's final netlist as a module, reads the
top's parasitics and the partition's parasitics at each of ``u_slice0`` to
``u_slice7``, and times the result in both modes under the sign-off
constraints with propagated clocks and the 5% derate that they set.

Inputs
------

.. list-table::
   :header-rows: 1

   * - input
     - file
     - written
   * - partition netlist and parasitics
     - ``build/core_slice/final/core_slice.v``, ``core_slice.spef``
     - 19:37, signed off with setup +259.6 ps and hold +12.0 ps
   * - top netlist and parasitics
     - ``build/spike_hub/final/spike_hub.v``, ``spike_hub.spef``
     - 19:57, from ``6_final.odb``, router violations 0
   * - Liberty
     - the platform's NLDM cells at SS or FF (RVT, LVT, SLVT) and
       ``fakeram_256x64`` (typical, derated 10% by the constraints)
     -
   * - constraints
     - ``constraints/spike_hub_func.sdc``, ``constraints/spike_hub_shift.sdc``
     -

The linked design has 94,181 cells, 37,293 of the top and 7,111 in each
partition. A run is one session of the place-and-route tool (``$(PNR)``, four
threads) and takes about 15 s. Until ``build/spike_hub/final`` holds the
netlist and the SPEF, the target writes both from the newest routed database
(``6_final.odb`` or ``5_route.odb``) into ``build/spike_hub/extracted``, with
the platform's ``rcx_patterns.rules``. Extraction stops on shorts and opens,
and ``FLAT_EXTRACT_ARGS=-allow_connection_faults`` lets it go on where the
router has not closed the top. The parasitics are read before the
constraints, as the sign-off does, because the port budgets count from the
registers' mean clock arrival.

A run fails, with ``FAIL`` in its summary line and a non-zero exit, when:

- an input is missing or empty, or the partition's netlist is newer than the
  top's layout, which was then built on an earlier partition,
- a cell is in no Liberty file, or a partition instance is not linked as a
  module,
- ``read_spef`` warns or stops, a driver is annotated only in part, or a
  driver is unannotated while its net has a load,
- the constraints warn,
- setup slack at SS or hold slack at SS or FF is negative.

The drivers left unannotated are 327 ``CON`` outputs of ``FAx1`` cells whose
carry is not used (39 in the top and 36 in each partition). Their nets have no
load and no wire, so the SPEF has no entry for them.

Results
-------

Setup is judged at SS only. The reports are
``build/flat/flat_{func,shift}_{slow,fast}.txt``, and
``build/flat/summary.txt`` holds their last lines::

  flat func slow: PASS, setup 52.7 ps (TNS 0.0), hold 31.5 ps (TNS 0.0), 1 unconstrained endpoints
  flat func fast: PASS, setup not judged, hold 12.3 ps (TNS 0.0), 1 unconstrained endpoints
  flat shift slow: PASS, setup 589.9 ps (TNS 0.0), hold 31.5 ps (TNS 0.0), 1 unconstrained endpoints
  flat shift fast: PASS, setup not judged, hold 12.3 ps (TNS 0.0), 1 unconstrained endpoints

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS
     - setup TNS
     - hold WNS
     - hold TNS
   * - func
     - SS
     - +52.7 ps
     - 0
     - +31.5 ps
     - 0
   * - func
     - FF
     -
     -
     - +12.3 ps
     - 0
   * - shift
     - SS
     - +589.9 ps
     - 0
     - +31.5 ps
     - 0
   * - shift
     - FF
     -
     -
     - +12.3 ps
     - 0

The worst setup path runs from ``u_output_west/out_flit[16]`` to the port
``west_out_flit[16]``. In shift mode it is the crossing from
``u_bridge/spike_active`` into its synchronizer, bounded to 1,176 ps. The
worst hold paths are scan paths of the top's own queues
(``u_row0/g_slice[3].u_queue``). The only unconstrained endpoint is the
input ``ahb_htrans[0]``, which no logic reads, and no register clock pin is
without a clock in either mode.

A path crosses the boundary when its data passes a pin of a partition
instance. A path lies inside a partition when every pin of it lies in the
same instance.

.. list-table::
   :header-rows: 1

   * - class
     - check
     - slack
     - path
   * - boundary
     - setup, SS
     - +102.5 ps
     - ``u_down/down_valid[0]`` to ``u_slice0/u_ingress_queue/arrival_source[6]``
   * - boundary
     - hold, SS
     - +47.6 ps
     - ``core1_axon_ready`` to ``u_slice1/u_axon_queue/core_axon_valid``
   * - boundary
     - hold, FF
     - +12.6 ps
     - ``core1_spike_neuron[0]`` to ``u_slice1/u_egress_lookup/skid_neuron[0]``
   * - inside
     - setup, SS
     - +306.1 ps
     - ``u_egress_lookup/head_descriptors[14]`` to ``tail_timestep[2]``, every copy
   * - inside
     - hold, SS
     - +44.5 ps
     - ``u_ingress_filter/lookup_source[7]`` to ``u_ingress_queue/owed[2]`` (SI)
   * - inside
     - hold, FF
     - +14.2 ps
     - ``u_egress_queue/entry[1].word[25]`` to ``entry[4].word[11]`` (SI)

Comparison
----------

The partition's own sign-off is bound by its port budgets, with setup
+259.6 ps from ``core_axon_ready`` and hold +12.0 ps from ``scan_in[0]`` at
FF. At the top these are boundary paths, with the top's real port delays and
buffers in place of the budgets, and they keep more slack. Paths inside a
partition have the same slack flat as alone (the partition's database with the
same parasitics), to 0.1 ps at both corners, because launch and capture share
the partition's own tree and the common part of the top's tree is taken back
as reconvergence pessimism.

.. list-table::
   :header-rows: 1

   * - path
     - check
     - partition alone
     - flat, worst copy
   * - ``core_axon_ready`` to ``u_axon_queue/storage[2][3]``
     - setup, SS
     - +259.6 ps (sign-off)
     - +262.7 ps (``u_slice5``)
   * - ``scan_in[0]`` to ``u_egress_queue/entry[44].word[17]`` (SI)
     - hold, FF
     - +12.0 ps (sign-off)
     - +57.1 ps (``u_slice5``)
   * - ``head_descriptors[14]`` to ``tail_timestep[2]``
     - setup, SS
     - +306.1 ps
     - +306.1 ps
   * - ``entry[1].word[25]`` to ``entry[4].word[11]`` (SI)
     - hold, FF
     - +14.2 ps
     - +14.2 ps

The top timed through the partition's routed views, on the same database and
top parasitics (parasitics read before the constraints), gives:

.. list-table::
   :header-rows: 1

   * - figure
     - views
     - flat
   * - setup WNS, func, SS
     - +46.8 ps (``west_out_flit[16]``)
     - +52.7 ps (the same path)
   * - hold WNS, func, SS
     - +31.5 ps
     - +31.5 ps
   * - hold WNS, FF
     - +11.5 ps (``core1_spike_neuron[0]`` into ``u_slice1``)
     - +12.3 ps (top scan path), +12.6 ps on the same path
   * - boundary setup into a partition, SS
     - +101.0 ps (``u_down/down_valid[0]`` to ``u_slice0``)
     - +102.5 ps
   * - boundary setup out of a partition, SS
     - +115.6 ps (``u_slice0/up_flit[30]`` to ``u_row0``)
     - +120.3 ps
   * - boundary hold into a partition, SS
     - +45.7 ps (``core1_axon_ready``)
     - +47.6 ps

The views are 1 to 5 ps pessimistic at the boundary, so they hide no miss.
The difference on ``west_out_flit[16]`` comes from the port budgets. They count
from the register nearest the mean clock arrival, and flat the mean takes in
the partitions' registers, which the views leave out (476.5 ps against
480.8 ps for ``spike_clk`` at SS), so another register is chosen. The flow's
own final report (``build/spike_hub/final_timing_*.txt``) reads the
constraints before the parasitics, chooses its registers on clock wires
without parasitics, and gave the views +63.0 ps of setup at SS and +7.1 ps of
hold at FF.

The top's sign-off run of the same layout (timing stage, in
``build/signoff/spike_hub/timing``) extracts both levels itself. Read flat,
its parasitics (``build/signoff/*/parasitics``) move the figures by up to
4 ps against the flow's:

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off of the top, views
     - flat, sign-off's parasitics
     - flat, flow's parasitics
   * - setup, func, SS
     - +74.0 ps at registers, +98.4 ps at ports (``west_out_flit[16]``)
     - +56.5 ps (``west_out_flit[16]``)
     - +52.7 ps
   * - hold, SS
     - +29.3 ps (scan path in ``u_row0/g_slice[3].u_queue``)
     - +29.3 ps (the same path)
     - +31.5 ps
   * - hold, FF
     - +10.1 ps (``core1_spike_neuron[0]`` into ``u_slice1``)
     - +10.9 ps (top scan path), +11.2 ps on the same path
     - +12.3 ps, +12.6 ps

The flow's extraction reads hold about 2 ps better than the sign-off's. The
sign-off judges output ports apart from registers, and its +98.4 ps on
``west_out_flit[16]`` against +56.5 ps flat on the same parasitics was not
traced.

The partitions' registers are clocked up to 59 ps before the top's at SS:

.. list-table::
   :header-rows: 1

   * - registers of
     - count
     - ``spike_clk`` arrival, SS
     - arrival, FF
   * - top
     - 7,258
     - 493.4 to 538.0 ps
     - 274.6 to 307.1 ps
   * - ``u_slice0``, ``u_slice4``
     - 2,363 each
     - 438.5 to 503.7 ps
     - 252.0 to 289.9 ps
   * - ``u_slice1``, ``u_slice2``, ``u_slice6``
     - 2,363 each
     - 454.4 to 523.4 ps
     - 257.4 to 301.4 ps
   * - ``u_slice3``, ``u_slice7``
     - 2,363 each
     - 434.3 to 499.2 ps
     - 245.2 to 282.8 ps
   * - ``u_slice5``
     - 2,363
     - 471.0 to 535.8 ps
     - 269.5 to 307.0 ps

First routed top
----------------

The first route of the top (19:21, on the partition written at 18:13) was
timed flat while it still had 4,741 router violations. Its extraction
stopped on 321 layout faults, nets touching others, and ran again with
``FLAT_EXTRACT_ARGS=-allow_connection_faults``.

.. list-table::
   :header-rows: 1

   * - figure
     - first route
     - final
   * - setup WNS, func, SS
     - +3.5 ps (router credit to ``u_input_local/switch_flit[8]``)
     - +52.7 ps
   * - hold WNS, SS
     - +30.7 ps
     - +31.5 ps
   * - hold WNS, FF
     - +8.8 ps (scan path in ``u_input_west``)
     - +12.3 ps
   * - boundary setup, SS
     - +132.2 ps
     - +102.5 ps
   * - boundary hold, FF
     - +17.4 ps
     - +12.6 ps
   * - inside hold, FF
     - +13.6 ps (the partition's sign-off +12.9 ps)
     - +14.2 ps (partition alone +14.2 ps)

The partition was then laid out again with new pins, after the top had been
routed. The next ``make flat-timing`` refused the pair, and passed once the
top was routed on the new partition::

  FAIL: build/core_slice/final/core_slice.v is newer than the top's layout build/spike_hub/results/asap7/spike_hub/base/5_route.odb
  flat func slow: FAIL, 1 inputs missing or out of date

Failure on a short period
-------------------------

A copy of ``spike_hub_func.sdc`` with ``spike_period`` set to 500 in place of
1176 must fail::

  make flat-timing FLAT_SDC_DIR=build/flat/short FLAT_BUILD=build/flat/short \
      FLAT_MODES=func FLAT_CORNERS=slow

  flat func slow: FAIL, setup -623.3 ps (TNS -2719748.3), hold 31.5 ps (TNS 0.0), 1 unconstrained endpoints
  make: *** [flow/flat.mk:61: flat-timing] Error 1

Every class loses the same 676 ps. The boundary path falls to -573.5 ps and
the path inside the partitions to -369.9 ps.

Not checked
-----------

- The typical corner, and setup at FF.
- Crosstalk. Coupling capacitance is taken to ground.
- Corner parasitics. One extraction of the flow serves SS and FF.
- Slew, capacitance and fanout limits, pulse widths and the minimum period
  are left to the sign-off of each level.
- SRAM arcs rest on the typical view with the 10% derate, so every path
  through an SRAM is an estimate.
- The cells' Liberty is taken as the platform ships it. The sign-off reads
  copies without the ``when`` condition on the clock gates' arcs. Flat, every
  register clock pin had a clock in both modes.
- The port budgets count from a register chosen over the top and the
  partitions together, not over the top alone as the sign-off of the top
  counts them.
