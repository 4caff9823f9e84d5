Run eco-b0-2: stepping B0 on the final base partition
=====================================================

The ECO of run ``eco-b0-1`` was made again, unchanged, on the routed base
partition of run ``signoff-7`` (``make final-spike_hub-b0``, which makes the
B0 partition, its views, and the B0 top from the top of ``top-signoff-4``).
That base was routed with the present pre-route hooks, so no hook setting was
needed. The grid cut clearance found nothing to move among the new cells.

.. list-table::
   :header-rows: 1

   * - figure
     - ``eco-b0-2``
   * - gates in the new cones, taken from the base, created
     - 169, 74, 95
   * - cells added, removed, moved, resized (sign-off's frozen check)
     - 96, 53, 0, 0
   * - nets rerouted (sign-off)
     - 274
   * - ``eco_cells`` (added and moved), goal at most 300
     - 96
   * - router violations
     - 0

Tag compare path, SRAM read data to ``hit_index``, functional mode, the
flow's extracted parasitics:

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - B0
   * - setup slack at SS
     - +359.4 ps (``hit_index[3]``)
     - +71.9 ps (``hit_index[11]``)
   * - hold slack at FF
     - +165.8 ps (``hit_index[6]``)
     - +197.6 ps (``hit_index[10]``)

The B0 path is the partition's worst at SS, and sign-off reads +83.7 ps for
the whole partition (run ``b0-signoff-1``, SIGNOFF PASS, 29 checks passed,
frozen included). The ECO netlist is proved equal to the patched RTL
(``equiv-core_slice-b0``), and a copy with one gate of the compare damaged is
not (``equiv-core_slice-b0-fault``).
