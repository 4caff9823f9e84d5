Run eco-b0-3: stepping B0 on the base partition with spares
===========================================================

The ECO of runs ``eco-b0-1`` and ``eco-b0-2`` was made again, unchanged, on
the routed base partition of run ``spares-2``, the first base that carries
spare groups (``make abstract-core_slice-b0``, four threads, under two
minutes). The new cells are placed by the ECO's own legalization around
every base cell, spares included, since those are fixed. The change takes no
spare cell, so all 240 stay free, the two tag groups among them, for a later
metal-only stepping.

The first pass stopped at the check of the ``[frozen]`` except list: the list
named ``u_ingress_filter/rebuffer582``, a repair buffer of release 1.2's base
that the new base does not have. ``make b0-frozen-except`` wrote the list
again from the ECO's report (49 removed cells), and the second pass went
through.

.. list-table::
   :header-rows: 1

   * - figure
     - ``eco-b0-2`` (release 1.2 base)
     - ``eco-b0-3``
   * - gates in the new cones, taken from the base, created
     - 169, 74, 95
     - 167, 74, 93
   * - cells added, removed (ECO report)
     - 96, 53
     - 100, 49
   * - nets rerouted (ECO report)
     - 
     - 208
   * - router violations
     - 0
     - 0
   * - spare cells used
     - 
     - 0 of 240

Tag compare path, SRAM read data to ``hit_index``, functional mode, the
flow's extracted parasitics:

.. list-table::
   :header-rows: 1

   * - figure
     - base (``spares-2``)
     - B0
   * - setup slack at SS
     - +383.7 ps (``hit_index[1]``)
     - +71.5 ps (``hit_index[11]``)
   * - hold slack at FF
     - +159.9 ps (``hit_index[11]``)
     - +46.8 ps (``hit_index[5]``)

The whole partition at B0 reads +71.5 ps of setup at SS and +14.4 ps of hold
at FF in the flow's timing. B0's worst path is again the tag compare into
``hit_index[11]``, 0.4 ps from run ``eco-b0-2``'s. The ECO's netlist is
proved equal to B0's patched RTL (``make equiv-core_slice-b0``).
