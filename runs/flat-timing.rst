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
     - 19:37, run ``route-3``, signed off with setup +259.6 ps and hold
       +12.0 ps
   * - top netlist and parasitics
     - ``build/spike_hub/final/spike_hub.v``, ``spike_hub.spef``
     - 20:17, run ``top-route-1`` from ``6_final.odb``, router violations 0
   * - the partition the top was built on
     - ``2_floorplan_core_slice.sha256`` in the top's results
     - written for this layout (see below)
   * - Liberty
     - the platform's NLDM cells at SS or FF (RVT, LVT, SLVT) and
       ``fakeram_256x64`` (typical, derated 10% by the constraints)
     -
   * - constraints
     - ``constraints/spike_hub_func.sdc``, ``constraints/spike_hub_shift.sdc``
     -

The linked design has 93,943 cells, 37,055 of the top and 7,111 in each
partition. A run is one session of the place-and-route tool (``$(PNR)``, four
threads) and takes about 15 s. The parasitics are read before the
constraints, as the sign-off does, because the port budgets count from the
registers' mean clock arrival.

Pairing
-------

The top must be timed with the partition it was built on. When the top's
floorplan is made anew, its rule in ``flow/spike_hub.mk`` records the
SHA-256 of the partition files it was built on: the abstract and the slow
and fast views that the floorplan reads, and the partition's final netlist,
parasitics and GDS. Flat timing takes the digest of the netlist and
parasitics it reads, of the partition's GDS and of its routed views, and
compares each with the record by file name. A file that differs, is missing
or is not in the record fails the run. Dates play no part, so a copy with
the same content passes and a rebuilt partition with the same date fails.

The top's netlist and parasitics are the final views when they equal the
final stage's ``6_final.v`` and ``6_final.spef`` and that stage began from
the present route (its ``6_1_fill.odb`` equals ``5_route.odb``). Otherwise
the target writes both from ``5_route.odb`` into ``build/spike_hub/extracted``
with the platform's ``rcx_patterns.rules``, and writes them again whenever
the database's digest or the extraction options change. Extraction stops on
shorts and opens, and ``FLAT_EXTRACT_ARGS=-allow_connection_faults`` lets it
go on where the router has not closed the top. Here the final views passed,
and the run read::

  paired build/core_slice/final/core_slice.v, sha256 18e2b1cd9374c2ba7c0975b6b5442aa3ba39f0c619ef6d47dd06b0b0b5183b1b
  flat timing reads the top's layout, netlist and parasitics: build/spike_hub/results/asap7/spike_hub/base/6_final.odb build/spike_hub/final/spike_hub.v build/spike_hub/final/spike_hub.spef

The layout of ``top-route-1`` is older than the record. Its record was
written by the same command as the rule's, after its floorplan log showed
that it had read ``build/core_slice/abstract``, and after every partition
file was seen unchanged since 19:37, before the top's floorplan at 20:03.

``make flat-timing-fault`` makes a copy of the partition's netlist in
which one ``BUFx2`` becomes a ``BUFx3``, and passes only if flat timing
refuses it::

  FAIL: build/checks/flat_fault/partition/core_slice.v is not the partition the top was built on: sha256 8a10e3736cdbefa64e96e3fba7b8c91bf2c29bf43e540238e96f7b9d4c4b30f6, the top's floorplan read build/core_slice/final/core_slice.v with sha256 18e2b1cd9374c2ba7c0975b6b5442aa3ba39f0c619ef6d47dd06b0b0b5183b1b
  flat func slow: FAIL, 1 inputs missing or not paired

A plain copy of the same three partition files, written at 22:16, passed
with the same slack as the originals (``FLAT_PARTITION_DIR``, func at SS,
setup +98.4 ps).

A run fails, with ``FAIL`` in its summary line and a non-zero exit, when:

- an input is missing or empty, or the partition is not the one the top was
  built on,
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

  flat func slow: PASS, setup 98.4 ps (TNS 0.0), hold 23.4 ps (TNS 0.0), 1 unconstrained endpoints
  flat func fast: PASS, setup not judged, hold 9.9 ps (TNS 0.0), 1 unconstrained endpoints
  flat shift slow: PASS, setup 596.8 ps (TNS 0.0), hold 23.4 ps (TNS 0.0), 1 unconstrained endpoints
  flat shift fast: PASS, setup not judged, hold 9.9 ps (TNS 0.0), 1 unconstrained endpoints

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
     - +98.4 ps
     - 0
     - +23.4 ps
     - 0
   * - func
     - FF
     -
     -
     - +9.9 ps
     - 0
   * - shift
     - SS
     - +596.8 ps
     - 0
     - +23.4 ps
     - 0
   * - shift
     - FF
     -
     -
     - +9.9 ps
     - 0

The worst setup path runs from the credit of ``u_output_north`` to the credit
count of ``u_output_south`` (``g_mesh.u_credit0``), and the next ones end at
the mesh output ports. In shift mode it is the crossing from
``u_bridge/spike_active`` into its synchronizer, bounded to 1,176 ps. The
worst hold paths are scan paths of the top's own queues, in
``u_row0/g_slice[3].u_queue`` at SS and a VC buffer of ``u_input_west`` at
FF. The only unconstrained endpoint is the input ``ahb_htrans[0]``, which no
logic reads, and no register clock pin is without a clock in either mode.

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
     - +120.9 ps
     - ``u_slice6/u_up_port/up_flit[28]`` to ``u_row1/g_slice[2].u_queue/head_info``
   * - boundary
     - hold, SS
     - +42.2 ps
     - ``core5_axon_ready`` to ``u_slice5/u_axon_queue/core_axon_valid``
   * - boundary
     - hold, FF
     - +13.9 ps
     - ``core5_spike_timestep[1]`` to ``u_slice5/u_egress_lookup/skid_timestep[1]``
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

The paths inside a partition have the same slack as on the earlier layout
and as the partition alone, because launch and capture share the partition's
own tree and the common part of the top's tree is taken back as
reconvergence pessimism. The clock arrival at every register and SRAM of the
flat design is in run record ``clock-skew``.

Against the sign-off
--------------------

The top's sign-off run of the same layout (``top-signoff-2``) times the
partitions through their views and extracts both levels itself.

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off of the top, views
     - flat
   * - setup, func, SS
     - +98.2 ps (``u_output_north`` credit to ``u_output_south`` credit count)
     - +98.4 ps (the same credit path)
   * - hold, func, SS
     - +25.6 ps
     - +23.4 ps
   * - hold, func, FF
     - +9.9 ps (within a VC buffer of ``u_input_west``)
     - +9.9 ps (a VC buffer of ``u_input_west``)

Flat and through the views the figures agree to 2.2 ps. The port budgets
count from the mean clock arrival over the flat design, 440.3 ps for
``spike_clk`` at SS, where the views give 454.6 ps.

Earlier layouts
---------------

The first routed top (19:21, on the partition written at 18:13) still had
4,741 router violations, and its extraction needed
``FLAT_EXTRACT_ARGS=-allow_connection_faults``. A later top (19:57) on the
partition of ``route-3`` was compared in detail with the views and with the
sign-off's parasitics. The views were 1 to 5 ps pessimistic at the boundary,
and the sign-off's parasitics moved the flat figures by up to 4 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - first route
     - top at 19:57
     - ``top-route-1``
   * - setup WNS, func, SS
     - +3.5 ps
     - +52.7 ps
     - +98.4 ps
   * - hold WNS, SS
     - +30.7 ps
     - +31.5 ps
     - +23.4 ps
   * - hold WNS, FF
     - +8.8 ps
     - +12.3 ps
     - +9.9 ps
   * - boundary setup, SS
     - +132.2 ps
     - +102.5 ps
     - +120.9 ps
   * - boundary hold, FF
     - +17.4 ps
     - +12.6 ps
     - +13.9 ps
   * - inside hold, FF
     - +13.6 ps
     - +14.2 ps
     - +14.2 ps

When the partition was laid out again with new pins after the first route,
the date check of that time refused the pair. The content pairing has
replaced it.

Failure on a short period
-------------------------

On the top at 19:57, a copy of ``spike_hub_func.sdc`` with ``spike_period``
set to 500 in place of 1176 failed::

  make flat-timing FLAT_SDC_DIR=build/flat/short FLAT_BUILD=build/flat/short \
      FLAT_MODES=func FLAT_CORNERS=slow

  flat func slow: FAIL, setup -623.3 ps (TNS -2719748.3), hold 31.5 ps (TNS 0.0), 1 unconstrained endpoints

Every class lost the same 676 ps. The boundary path fell to -573.5 ps and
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
- A floorplan made again without the later stages leaves a record newer than
  the routed layout, which then reads as built on the new partition. The
  record is written only when the floorplan database is new, but the flow
  keeps no digest of it in the routed database.
