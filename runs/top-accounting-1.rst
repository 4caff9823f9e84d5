Run top-accounting-1: where the top's cells and power go in release 1.1
=====================================================================

The layout of release 1.1 (run ``top-route-12``, rebuilt byte for byte by
run ``clean-build-1``) grows the top's synthesized cells to 35,070 placed
logic cells. This run counts them by origin at each stage of the flow and
splits sign-off's power on the workload by the same classes, to choose and
rank the recovery of release 1.2. It changed no layout.

What was run
------------

``make cell-accounting`` (``flow/cell_accounting.tcl`` and
``flow/cell_accounting.py``) on the stage databases of the checkout of run
``clean-build-1`` (commit ``a6fe2a9``), with the power report of its
sign-off run of the top. A placed logic cell is every instance but the
partitions, fillers, decaps, taps and end caps. A cell is synthesized if the
synthesized netlist has it by name with the same cell or its scan twin, and
resized if it has another. Inserted cells are told by the names that the
repairs and the tree give them; hold buffers are traced to the start and
ends of their chain as in ``make hold-buffers``. The target fails on a
missing stage database, an unparsed line, or an instance that the final
database and the power report do not share; it was seen to fail on a
truncated power report and on a missing tree database.

Cells by origin
---------------

.. list-table::
   :header-rows: 1

   * - class (count, um2)
     - floorplan
     - placement
     - tree
     - global route
     - routed
   * - synthesized, as synthesized or scan twin
     - 13,486, 3,468.7
     - 12,806, 3,269.2
     - 10,769, 2,604.5
     - 10,386, 2,550.4
     - 10,386, 2,550.4
   * - resized
     - 2,081, 161.8
     - 2,761, 364.3
     - 4,630, 1,124.8
     - 4,900, 1,163.4
     - 4,900, 1,163.4
   * - clock tree
     - 0
     - 0
     - 683, 115.7
     - 683, 115.7
     - 683, 115.7
   * - setup and design repair
     - 0
     - 5,727, 537.8
     - 6,926, 653.6
     - 13,917, 1,138.4
     - 13,920, 1,138.6
   * - of which ``load_slew*``
     - 0
     - 56
     - 55
     - 6,660
     - 6,662
   * - hold buffers
     - 0
     - 0
     - 1,227, 98.4
     - 2,832, 231.5
     - 2,879, 234.1
   * - partition pin and port buffers (held)
     - 0
     - 1,824, 198.8
     - 1,824, 198.8
     - 1,824, 198.8
     - 1,824, 198.8
   * - broadcast and reset trees
     - 0
     - 478, 103.0
     - 478, 103.0
     - 478, 103.0
     - 478, 103.0
   * - tie cells
     - 157
     - 152
     - 152
     - 152
     - 152
   * - placed logic cells
     - 15,724, 3,637.3
     - 23,748, 4,479.8
     - 26,689, 4,905.4
     - 35,172, 5,507.8
     - 35,222, 5,510.6
   * - SLVT share
     - 0.3%
     - 3.7%
     - 5.5%
     - 14.0%
     - 14.0%

The figure of 35,070 placed logic cells given for release 1.1 leaves the 152 tie cells
out. Hold buffers at the routed stage by class: 953 mesh input port to
register, 626 partition pin to register D (the row queues), 412 register to
register SI, 167 partition pin to register SI, 342 partition pin to top
output port, 131 top input port to partition pin, 138 logic to register D,
110 other.

The largest single growth is the repair of design limits after global
routing: 6,898 buffers in 6,695 nets. By its log, 5,665 of these nets run
into or over the partitions and were buffered for sharper edges against the
noise that neighbouring wires may throw on them, which no limit of the
sign-off asks for; 1,222 were long wires.

Power
-----

.. list-table::
   :header-rows: 1

   * - part (TT, workload)
     - power
     - leakage
   * - eight partitions
     - 192.193 mW (24.024 mW a copy)
     -
   * - the top's own cells
     - 7.321 mW
     - 85 uW, of which SLVT 70.5, LVT 9.5, RVT 4.5
   * - synthesized and resized
     - 3.013 mW
     - 25 uW
   * - clock tree
     - 1.870 mW
     - 0.3 uW
   * - setup and design repair
     - 1.861 mW
     - 50 uW
   * - hold buffers
     - 0.192 mW
     - 3.6 uW
   * - held pin and port buffers, broadcast trees
     - 0.384 mW
     - 5.6 uW

Sign-off's total in this run is 199.514 mW; the record of ``top-route-1``
named 198.98 mW on the earlier layout. The partitions' rows in the power
report are zero, since sign-off counts each copy with its own run's power,
so the script reads that figure from sign-off's report. SLVT cells give 83%
of the top's leakage.

Ranking
-------

By the cells and area that each would take back: the repair's buffering of
nets over the partitions (6,898 cells, about 520 um2, and 3,600 of the SLVT
cells with the rebuffers), the hold buffers (2,879 cells, 234 um2), and the
``scan_en`` tree (1,218 buffers under the repairs). By leakage, the SLVT
cells that the repairs chose (70.5 of 85 uW). Release 1.2 takes them in that
order (run records ``top-recovery-1`` and later).
