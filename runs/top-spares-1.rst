Run top-spares-1: the top's floorplan and global placement with spare groups
============================================================================

The top was taken through its floorplan and global placement with the spare
groups of ``flow/spike_hub/spares.tcl``, to see that the groups land on
legal rows where the top's logic lies and that the placement, the scan
stitch and the floorplan check take them. The partition's views were those
of the base partition with spares (run ``spares-2``). Detailed placement,
the clock tree and routing were not run.

What was run
------------

At commit ``6a043b4``, with the pitch at 28 um:

.. code-block:: text

   make global-place-spike_hub TOOL_THREADS=4
   make check-spike_hub-spare-fault TOOL_THREADS=4
   make scan-spike_hub SPIKE_HUB_SCAN_ODB=build/spike_hub/results/asap7/spike_hub/base/3_3_place_gp.odb \
       SCAN_BUILD=build/spares/scan TOOL_THREADS=4
   make scan-core_slice SCAN_BUILD=build/spares/scan TOOL_THREADS=4

The floorplan check was also run on ``build/spike_hub/global_placed.def``.
For the comparison below, the same netlist and views went through the same
stages once before the hook was in the flow.

Groups
------

The hook placed fifteen groups after the tap cells::

   spare cells: cross_south at 143.802 to 152.874, 155.250 um, 20 cells
   spare cells: cross_north at 143.802 to 152.874, 175.230 um, 20 cells
   spare cells: middle_south_1 at 143.802 to 152.874, 133.110 um, 20 cells
   ...
   spare cells: middle_north_5 at 143.802 to 152.874, 293.490 um, 20 cells
   spare cells: channel_1 at 68.202 to 77.274, 162.810 um, 20 cells
   spare cells: channel_3 at 219.402 to 228.474, 162.810 um, 20 cells
   spare cells: 15 groups

The router's arms are 20.1 um long, so six groups stand on the middle
channel south of the cross (24.2 um apart) and five north of it (24.1 um
apart). The places are listed in the specification (Specification, section
Spare cells). A picture of the middle channel at global placement (not
kept) shows each group as one run across the channel, with the global
placement's cells around it.

The floorplan check on the global placement passed every line, among them::

   pass: every flop is a scan flop
   pass: 15 spare flops off the chains with tied inputs
   pass: 300 spare cells fixed on rows, clear of the partitions' halos
   check_hub_floorplan: all passed

The copy with ``spare_cross_south_tie`` placed but not fixed failed as it
must::

   FAIL: 300 spare cells fixed on rows, clear of the partitions' halos spare_cross_south_tie

The scan stitch left the spare flops out and built the chains as before:
32 chains of 726 flops through the partitions, chains 32 to 35 of 724, 725,
724 and 725 flops, and chain 36 of 110. The shift simulation passed every
chain of the top (``chains: 37 passed, 0 failed``) and of the base
partition's routed netlist (``chains: 4 passed, 0 failed``).

Placement
---------

.. list-table::
   :header-rows: 1

   * - figure
     - without spares
     - with spares
   * - standard cells at global placement (tap cells aside)
     - 25,299, 4,605.7 um2
     - 25,612, 4,636.9 um2, of which the spares 300 and 36.7 um2
   * - final overflow of global placement
     - 0.0986
     - 0.0941
   * - wire length (HPWL)
     - 466,578.7 um
     - 470,917.9 um (+0.9%)

The top's own cells differ by 13 (25,312 against 25,299) and 5.5 um2; the
cause was not looked into.

Share of each block's cells within 24 um (the reach) of a group, measured
on the global placement to the nearest cell of a group:

.. list-table::
   :header-rows: 1

   * - block
     - cells
     - within 24 um
     - median distance
   * - allocator (``u_alloc``)
     - 128
     - 100%
     - 7.3 um
   * - output ports (``u_output_*``)
     - 925
     - 98.1%
     - 7.3 um
   * - root arbiter (``u_root``)
     - 57
     - 100%
     - 15.5 um
   * - row arbiters (``u_row0``, ``u_row1``, queues aside)
     - 1,206, 1,215
     - 74.5%, 77.3%
     - 11.0 um, 8.7 um
   * - down tree (``u_down``)
     - 1,160
     - 96.6%
     - 6.5 um
   * - configuration registers (``u_regs``)
     - 733
     - 96.2%
     - 8.6 um
   * - local, south and north inputs
     - 1,654, 1,602, 1,629
     - 100%, 87.9%, 73.6%
     - 7.7 um, 17.6 um, 9.8 um
   * - east and west inputs
     - 1,675, 1,699
     - 15.5%, 2.7%
     - 43.4 um, 58.7 um
   * - row queues (``u_row*/g_slice*``)
     - 3,852
     - 41.2%
     - 28.6 um
   * - bridge (``u_bridge``)
     - 505
     - 57.6%
     - 22.1 um

Not checked
-----------

- Detailed placement, the clock tree, routing and sign-off of the top with
  spares were not run, so the legalized placement around the groups, the
  tree's reach of the spare flops and the timing are not known.
- The east and west inputs' buffers fill the side channels from about 66 um
  to 222 um and have one group each, at the central channel, so few of
  their cells are within the reach. More groups there would take the count
  past sixteen.
- The spare inventory of the top was not run on a routed layout, since none
  was built.
