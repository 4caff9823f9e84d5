Run clock-skew: clock arrival over the flat design
==================================================

The figures of the final layouts of both revisions (``top-route-3`` and the
B0 top) are in the record of the own checks; this record keeps the first
run of the check.

The sign-off of the top sees each partition as a Liberty view, so it knows
the clock only as far as the partitions' clock pins. ``make clock-skew``
(``flow/flat.mk``, ``flow/clock_skew.tcl``) reads the routed top of run
``top-route-1`` with the partition of run ``route-3`` linked in at
``u_slice0`` to ``u_slice7``, the same inputs and pairing as the flat timing
(run record ``flat-timing``), and measures the arrival of each clock at every
sink in the functional mode. The sinks are the clock pins of the top's flops,
of the partitions' flops and of the 32 SRAMs. Clock gates pass the clock on
and are not counted as sinks.

SS and FF are timed in two sessions of the place-and-route tool, each with
only its own corner's Liberty loaded, with the sign-off constraints, the
flow's extraction of both levels and propagated clocks. An arrival is the late
rising arrival from the clock port, with the 5% derate that the constraints
set, as a launching register sees it at setup. A session takes about 15 s.

The target fails, with ``FAIL`` in the summary and a non-zero exit, when an
input is missing or not paired with the top, a partition is not linked as a
module, the parasitics or the constraints warn, a driver of a loaded net has
no parasitics, a register clock pin has no arrival, or a skew report cannot
be read. The reports are ``build/flat/clock_skew_{slow,fast}.txt`` and the
summary ``build/flat/clock_skew_summary.txt``::

  clock skew spike_clk slow: PASS, 26130 flops, insertion 451.5 / 473.1 / 496.1 ps, spread 44.6 ps, 32 srams 60.3 to 62.0 ps early, path skew over every check setup 178.2 and hold 124.3 ps, path skew over flops setup 75.8 and hold -84.5 ps
  clock skew fabric_clk slow: PASS, 110 flops, insertion 85.7 / 87.0 / 88.0 ps, spread 2.4 ps, path skew over every check setup 7.7 and hold -8.4 ps, path skew over flops setup 7.7 and hold -8.4 ps
  clock skew spike_clk fast: PASS, 26130 flops, insertion 239.7 / 263.9 / 281.9 ps, spread 42.2 ps, 32 srams 32.9 to 33.9 ps early, path skew over every check setup 102.6 and hold -52.9 ps, path skew over flops setup 54.2 and hold -52.9 ps
  clock skew fabric_clk fast: PASS, 110 flops, insertion 47.2 / 48.8 / 49.9 ps, spread 2.8 ps, path skew over every check setup 5.2 and hold -5.8 ps, path skew over flops setup 5.2 and hold -5.8 ps

Insertion delay
---------------

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - flops
     - earliest
     - mean
     - latest
     - spread
   * - ``spike_clk``
     - SS
     - 26,130
     - 451.5 ps
     - 473.1 ps
     - 496.1 ps
     - 44.6 ps
   * - ``spike_clk``
     - FF
     - 26,130
     - 239.7 ps
     - 263.9 ps
     - 281.9 ps
     - 42.2 ps
   * - ``fabric_clk``
     - SS
     - 110
     - 85.7 ps
     - 87.0 ps
     - 88.0 ps
     - 2.4 ps
   * - ``fabric_clk``
     - FF
     - 110
     - 47.2 ps
     - 48.8 ps
     - 49.9 ps
     - 2.8 ps

The spread of ``spike_clk`` is almost all the top's own. Inside each copy
the 2,359 flops lie within 6.5 ps at SS and 9.0 ps at FF. At SS every copy
lies inside the range of the top's 7,258 flops, and at FF ``u_slice3`` and
``u_slice7`` end up to 1.8 ps after it. The copies differ by where the top's
tree reaches them. Copies of one column (``u_slice0`` and ``u_slice4``, and so on)
are equal to 0.5 ps, although the north row is mirrored.

.. list-table::
   :header-rows: 1

   * - flops of
     - SS, earliest to latest
     - SS, mean
     - FF, earliest to latest
     - FF, mean
   * - top
     - 451.5 to 496.1 ps
     - 474.6 ps
     - 239.7 to 280.1 ps
     - 259.0 ps
   * - ``u_slice0``, ``u_slice4``
     - 457.8 to 464.4 ps
     - 461.5 ps
     - 247.9 to 256.9 ps
     - 253.2 ps
   * - ``u_slice1``, ``u_slice5``
     - 474.4 to 481.0 ps
     - 478.2 ps
     - 262.7 to 271.8 ps
     - 268.2 ps
   * - ``u_slice2``, ``u_slice6``
     - 463.4 to 469.9 ps
     - 467.1 ps
     - 258.7 to 267.7 ps
     - 264.0 ps
   * - ``u_slice3``, ``u_slice7``
     - 479.4 to 486.4 ps
     - 483.1 ps
     - 272.4 to 281.9 ps
     - 277.7 ps

SRAM clock
----------

The SRAM clock pins hang on the partition's tree with a planned lead
(Specification, Floorplan, Clock tree). Flat, every copy gives the same lead
against the mean of its own flops:

.. list-table::
   :header-rows: 1

   * - corner
     - SRAM clock pins
     - lead against the partition's flops
     - needed
   * - SS
     - 399.5 to 423.3 ps
     - 60.3 to 62.0 ps
     - 41 ps
   * - FF
     - 219.4 to 245.4 ps
     - 32.9 to 33.9 ps
     - 23 ps

The specification counts the lead from the port budgets' mean, which is taken midway
between early and late arrival over the flops and SRAMs, to the SRAMs' late
arrival. One session of the partition alone, run by hand with its functional
constraints on the same layout, gave a budget mean of 203.6 ps at SS and
112.5 ps at FF, and so a lead of 41.7 to 43.4 ps and 23.0 to 24.0 ps, as
planned. Against the late arrival of the flops the same tree gives about
18 ps more at SS and 10 ps more at FF.

Skew of the timed paths
-----------------------

The timer's largest skew over the paths of each clock, launch latency less
capture latency with the common part of the tree taken back, and without the
uncertainty. A positive setup skew means the capturing register is clocked
first. Early and late derates apply to the branches that the two registers
do not share. The first pass counts every check, the clock gates' enable
checks and the SRAMs' input checks among them. The second disables the check
arcs of the 536 clock gates and 32 SRAMs, so only flops remain.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - checks
     - setup skew
     - hold skew
   * - ``spike_clk``
     - SS
     - every check
     - 178.2 ps (``u_input_west/in_flit_q[31]`` to a clock gate of its VC buffer)
     - 124.3 ps (the same)
   * - ``spike_clk``
     - SS
     - flops
     - 75.8 ps (``u_down/down_flit[10]`` to ``u_slice0/u_ingress_queue``)
     - -84.5 ps (``u_slice0/u_up_port/up_flit[10]`` to ``u_row0/g_slice[0].u_queue``)
   * - ``spike_clk``
     - FF
     - every check
     - 102.6 ps (``u_slice7/u_up_port/up_valid`` to a clock gate of ``u_row1/g_slice[3].u_queue``)
     - -52.9 ps (as for flops)
   * - ``spike_clk``
     - FF
     - flops
     - 54.2 ps (``u_slice7/u_up_port`` to ``u_row1/g_slice[3].u_queue``)
     - -52.9 ps (``u_slice0/u_up_port/up_flit[0]`` to ``u_row0/g_slice[0].u_queue``)
   * - ``fabric_clk``
     - SS
     - both
     - 7.7 ps
     - -8.4 ps
   * - ``fabric_clk``
     - FF
     - both
     - 5.2 ps
     - -5.8 ps

The largest skews between flops are on paths across the partition boundary,
between the top's tree queues and the partitions' up and down ports. Flat
timing gives those paths at least +120.9 ps of setup at SS and +13.9 ps of
hold at FF (run record ``flat-timing``). A clock gate sits ahead of its
flops in the tree, so its enable check sees the largest skew of all.

Tree and sign-off figures
-------------------------

The tree step reports its figures with estimated wires and without derates.
The sign-off of each level (``signoff-4``, ``top-signoff-2``) times the top
through the partition's views and gives the budgets' mean arrival.

.. list-table::
   :header-rows: 1

   * - figure
     - partition (``route-3``)
     - top (``top-route-1``)
   * - sinks of ``spike_clk``
     - 2,363 (2,359 flops, 4 SRAMs)
     - 7,266 (7,258 flops, 8 partition clock pins)
   * - buffers, levels
     - 216, 3 to 5
     - 1,418, 4 to 10 (``fabric_clk``: 7, 2)
   * - insertion delay at the tree step
     - 176.9 to 238.8 ps
     - 278.1 to 495.6 ps (``fabric_clk``: 83.0 to 83.8 ps)
   * - skew at the tree step
     - 61.8 ps, with the SRAMs' lead
     - 217.4 ps over partition pins and flops, 19.8 ps over the top's
       flops (``fabric_clk``: 0.9 ps)
   * - skew after the tree, timer, setup
     - 77.1 ps (to a clock gate of ``u_egress_queue``)
     - 238.9 ps (``u_spike_reset_sync`` to the clock pin of ``u_slice0``),
       7.2 ps for ``fabric_clk``
   * - sign-off mean arrival, SS and FF
     - 200.3 ps, 111.1 ps
     - 454.6 ps, 249.0 ps (``fabric_clk``: 79.4 ps, 44.8 ps)
   * - flat mean arrival of the flops, SS and FF
     - 461.5 to 483.6 ps, 253.2 to 278.2 ps
     - 474.6 ps, 259.0 ps (``fabric_clk``: 87.0 ps, 48.8 ps)

The top's tree was built with a skew bound of 30 ps and came out of the tree
step at 19.8 ps over its own flops. Routed and extracted, they spread over
44.6 ps at SS. The budgets count from the mean of the flat design, 440.3 ps
at SS (flat timing's report), where the top's sign-off through the views
counts from 454.6 ps.

Failure on a gated-off clock
----------------------------

``make clock-skew-fault`` appends to a copy of ``spike_hub_func.sdc`` a
``set_disable_timing`` of the clock arc of one clock gate,
``u_slice5/u_egress_queue/entry[30].u_clock_gate/u_icg``, and runs the SS
session on it. The 34 flops behind the gate lose their clock, and the run
fails as it must::

  FAIL: no clock arrival at u_slice5/u_egress_queue/entry[30].word[0]$_DFF_P_/CLK, a sink of no clock
  ...
  clock skew spike_clk slow: FAIL, 26096 flops, insertion 451.5 / 473.1 / 496.1 ps, spread 44.6 ps, ...
  clock skew fabric_clk slow: FAIL, 110 flops, insertion 85.7 / 87.0 / 88.0 ps, spread 2.4 ps, ...

The target passes only when that run fails with these lines.

Not checked
-----------

- The typical corner and the shift mode. Both clocks run at 10 ns in shift,
  on the same tree.
- Falling edges. Every sink is clocked on the rising edge.
- The arrival at the clock gates themselves, which only the first pass of
  the path skew takes in.
- Crosstalk, and corner parasitics. One extraction serves SS and FF.
- The SRAM clock pin load comes from the SRAM's typical view at both corners.
- The lead against the budgets' mean was taken on the partition alone by
  hand, not by the target.
