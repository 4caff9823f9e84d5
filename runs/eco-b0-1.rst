Run eco-b0-1: stepping B0 by ECO on the routed partition
========================================================

Stepping B0 changes only the tag compare of ``u_ingress_filter``. An entry
with bit 30 set ignores the source cluster, and its hit delivers the axon
base plus the packet's source cluster. The change was made on the routed and
signed-off base partition (``6_final.odb`` of run ``signoff-4``) with
``make eco-core_slice-b0``, and the partition's views were written with
``make abstract-core_slice-b0``. That base was routed with the V1 keep-out
hook alone, while the partition flow now also clears grid via arrays beside
cell cuts before routing. Run on this base, that hook removed 47 grid via arrays
and the ECO stopped on its grid check, so this run names the base's own hook::

    make abstract-core_slice-b0 \
        B0_BASE_HOOKS="PRE_DETAIL_ROUTE_TCL=$PWD/flow/core_slice/via_keepout.tcl"

A base routed with the present flow needs no such setting.

Change
------

The patched sources were synthesized with the base partition's script and
settings. The registers whose next state differs are the 12 bits of
``hit_index``, ``hit_valid`` and ``miss``. No register is added, so no flop
joins a clock leaf or a scan chain. The fan-in cones of these 14 registers in
the new netlist were traced back to registers, SRAM outputs and ports, and
taken into the routed database gate by gate. A gate whose function and
source nets (through buffers) match a gate of the base is taken from the
base. The others were created beside the cells that they connect to. The
registers' data pins were moved onto the new cones, and the old gates that
then drove nothing were removed.

.. list-table::
   :header-rows: 1

   * - item
     - count
   * - gates in the new cones
     - 169
   * - taken from the base (mostly the XOR gates and AND trees of the source compare)
     - 74
   * - created (cluster match, priority, index select, the 12-bit adder)
     - 95
   * - repair buffers added on the new nets
     - 2
   * - old gates and buffers removed
     - 52
   * - base cells moved or resized
     - 0
   * - nets rerouted (sign-off's count)
     - 280

Every base cell was locked while the new cells were legalized. A setup repair
at SS with a 20 ps margin was allowed to touch only the new cells and their
nets. It sized up 16 of them and added 2 buffers. The touched nets lost their
wires and were routed again incrementally. The router ended with no
violation, and the partition was filled and finished with the flow's own
final report and GDS merge. The power grid's wiring in the DEF is the same
as the base's, and the pins, outline, macros and clock tree are unchanged.

Tag compare path
----------------

The path runs from the tag SRAMs' ``rd_out`` through the compare and the new
adder to ``hit_index``. It is timed in the functional mode with the
flow's extracted parasitics, setup at SS and hold at FF.

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - B0, before repair
     - B0
   * - setup slack, SS
     - +349.7 ps (``hit_index[5]``)
     - -69.3 ps (``hit_index[11]``)
     - +69.6 ps (``hit_index[11]``)
   * - data arrival, SS
     - 963.3 ps
     - 1,353.0 ps
     - 1,214.4 ps
   * - hold slack, FF
     - +165.6 ps
     -
     - +197.8 ps
   * - partition setup WNS, SS, func
     - +257.1 ps
     - -69.3 ps
     - +69.6 ps
   * - partition hold, FF
     - +13.0 ps
     -
     - +13.2 ps

The added carry chain makes the tag compare the partition's worst path. The
SRAM data still arrive 240 ps after the clock, and the adder adds three full
adders and the increment of the upper bits::

    400.0 v u_tag_sram0/u_macro/rd_out[47] (fakeram_256x64)
    703.4 v eco_b0_22/Y (AND2x2_ASAP7_75t_L)       way select, fanout 13
    894.1 ^ eco_b0_62/CON (FAx1_ASAP7_75t_L)       first full adder
   1212.5 ^ eco_b0_95/Y (OAI22x1_ASAP7_75t_R)      load enable
   1214.4 ^ hit_index[11]$_DFFE_PP_/D              slack 69.6 (MET)

Sign-off measured +85.2 ps of setup and +10.9 ps of hold over the whole
partition with its own extraction.

Checks
------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ECO netlist against the patched RTL (``equiv-core_slice-b0``)
     - equivalent, 5 s
   * - damaged copy, one AND gate of the tag compare made OR (``equiv-core_slice-b0-fault``)
     - not equivalent, as required, 19 s
   * - routed base against the frozen RTL (``equiv-core_slice-base-routed``)
     - equivalent, 4 s
   * - ECO netlist against the frozen RTL (by hand)
     - not equivalent, so the change is in the layout
   * - grid wiring of the DEF against the base
     - equal; a copy with one strap moved by 1 nm fails
   * - whole sign-off run ``core_slice-b0``
     - FAIL, see below

The whole run passed lock, design, size, structure, frozen, equiv, rtl,
crossings, placement, macros, grid, routing, drc, lvs, parasitics, slack,
corners, clocks, electrical, sdc, constrained and exceptions. The frozen
check kept the ports, clock tree, placement (the 52 removed gates listed),
pins, pin order and outline, and the goal ``eco_cells`` (cells added plus
cells moved) read 97 against at most 300. Every bench run of the B0 bench
fails on the RTL itself (``test=workload``: axon event ``376`` not
expected), so bench, coverage, mutants, gatesim, power and ir fail with it,
and the goals on the bench rates have no figure. The record check fails
because ``runs/signoff.csv`` has no row for ``core_slice-b0`` yet. The bench
failures lie before the layout, since the final netlist is proved equal to
the patched RTL.

The top was finished again from its routed database with the B0 views and
the B0 partition's GDS merged in (``make final-spike_hub-b0``). Its frozen
check (``--only frozen``) passed all 26 items, every layer's wiring included.
The top was not given a whole sign-off run, and the static drop of the
partition was not measured because the workload run failed.

Run times
---------

On 4 threads: synthesis 4 s, cone extraction 1 s, patch with repair, routing
and fill 7 s, and the whole ``eco-core_slice-b0`` target (finishing steps,
GDS, extraction of both corners, timing reports and picture) 53 s. The views
took 17 s and the whole sign-off run 7 minutes.
