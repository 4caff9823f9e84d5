Run top-route-2: grid on the partitions' windows, chains by clock leaf
=====================================================================

The top was taken again from synthesis to GDS (``make final-spike_hub``) with
the partition views of run ``route-4`` and four changes, and judged by the
whole run ``top-signoff-3``.

Causes and fixes
----------------

IR drop at the partitions. Sign-off's analysis loads each partition at the
middle of each of its pin shapes. With the pins now 2 um windows in rows
8.1 um apart, the partition grid's M8 straps lie on the window rows, 0.48 um
wide, ground and power 4.05 um apart (``flow/spike_hub/pdn.tcl`` reads the
rows from the partition's LEF and stops if they are not evenly spaced). The
0.48 um straps also keep the M6 pads of the M5 to M8 stacks under the 0.64 um
of rule M6.W.2. Five feed pairs of M9 straps per column, in place of three,
bring the channels' rails and the M8 straps closer to a feed.

V1.S.3. The 14 markers of ``top-signoff-2`` all lay between the grid's M1 to
M2 via arrays and V1 cuts drawn inside scan flops, which the router cannot
see. The table of cell cuts and the move before detailed routing (run
``route-4``) found all 14 among 98 such pairs in that layout. Here 107 cells
moved, 12 arrays were removed where their rail kept another, and 8 were
narrowed to their free cuts.

Hold buffers. Of the 6,734 cells that hold repair had left in
``top-route-1``, 4,177 drove a scan input and 2,193 drove another hold
buffer: the shift paths needed them. The chains ran down and up the two
halves of 75 um strips, so almost every hop went from one clock leaf to
another, and the SI pin's hold margin at FF (about 11 ps with the flow's
15 ps repair margin) is smaller than the skew between leaves. The top now
stitches 16 columns a strip (``SCAN_COLUMNS``), and after the tree each chain
takes the flops of one leaf net one after another
(``flow/scan_restitch.tcl``): 815 of 7,368 hops change leaf.

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-route-1``
     - ``top-route-2``
   * - hold buffers inserted after the tree
     - 4,515
     - 845
   * - hold endpoints before repair
     - 3,868
     - not recorded
   * - placed cells (sign-off)
     - 37,055
     - 33,014
   * - hold at FF, func (sign-off)
     - +9.9 ps
     - +9.5 ps
   * - setup at SS, func (sign-off)
     - +98.2 ps
     - +92.0 ps
   * - IR drop at the partitions' supply
     - 9.05% VDD, 7.03% VSS
     - 0.27% VDD, 0.24% VSS (run ``top-grid-1``, same grid)
   * - IR drop at the top's own cells
     - 1.83% VDD, 1.77% VSS
     - 2.48% VDD, 2.14% VSS
   * - DRC markers (193 of 961 windows)
     - 180 (M6.W.2 166, V1.S.3 14)
     - 0

Result
------

``top-signoff-3`` failed two checks. IR drop: 2.48% VDD at a load buffer and
2.14% VSS at a clock leaf buffer, both in the vertical channel between
slices 1 and 2 at about (143, 144.5) um. A vertical channel's rails are fed
only by the one pair of M9 straps at the channel's middle, so a cell near the
channel's edge draws through about 5 um of 0.018 um M1 rail, and this layout
put high-current buffers there. Electrical: setup repair had removed the
port buffer of ``spike_rst_n``. Both are fixed in run ``top-route-3``. LVS,
routing, timing in both modes at all corners, the benches, coverage and
mutants passed, and the run recorded the top's figures in
``runs/signoff.csv``.

The console log of this run was overwritten while it ran (a dry run of
``make signoff``, whose recipe then held a recursive make on the same line as
a sign-off run, started a second run into the same folder, which the command
refused). The run's report was complete and is what is quoted here. The
recipe has since been split so that ``make -n signoff`` runs nothing.
