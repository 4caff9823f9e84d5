Run top-wire-1: the top's wire length by net class, releases 1.1 and 1.2
========================================================================

The top's routed wire length grew from 440,449 um in release 1.1 to
562,720 um in release 1.2 (run record ``release-4``). This run splits both
layouts by net class with ``make wire-accounting``, which
``make cell-accounting`` now runs first. It changed no layout.

What was run
------------

Both layouts were built again from clean clones, each with an empty
``build/`` folder of its own inside the clone: release 1.2 at commit
``696012f``, release 1.1 at commit ``d4c8771``, whose flow builds the
layouts of release 1.1. In each clone:

.. code-block:: text

   make abstract-core_slice TOOL_THREADS=4
   make final-spike_hub TOOL_THREADS=4

``make final-spike_hub`` does not build the partition's routed abstract on
its own (no rule makes ``build/core_slice/abstract/core_slice.lef``), so the
abstract was made first. Each build took about five minutes. The split was
then run from the working tree at commit ``4c55580`` against each clone's
final database:

.. code-block:: text

   make wire-accounting ACCOUNTING_TOP=<clone>/build/spike_hub ACCOUNTING_BUILD=build/accounting/<release>
   make wire-accounting-fault ACCOUNTING_TOP=<clone>/build/spike_hub ACCOUNTING_BUILD=build/accounting/r12
   make cell-accounting ACCOUNTING_TOP=<clone>/build/spike_hub ACCOUNTING_BUILD=build/accounting/r12 \
       ACCOUNTING_SIGNOFF=<clone>/build/signoff-only/spike_hub

The last line reads the power of a sign-off run of the release 1.2 clone
limited to two checks (``signoff run -j 4 signoff/spike_hub.toml --only
slack,power --out build/signoff-only/spike_hub``).

How nets are classed
--------------------

The classes are taken from the final database, and each net's length from
the centre lines of its routes in the final DEF, on every routing layer. A
net's ends are found through buffers, inverters and hold buffers, as in the
hold buffer count. The first rule that holds gives the class:

.. list-table::
   :header-rows: 1

   * - class
     - rule
   * - clock nets
     - the net or one of its ends is a clock pin; split by the port that
       drives the tree, or a clock gate
   * - ``scan_en`` tree
     - every end is a scan enable pin (``SE`` or a partition's ``scan_en``)
   * - reset tree
     - the net comes from a reset port or the reset synchronizer, or every
       end is a partition's ``spike_rst_n``
   * - hold buffer outputs
     - a hold buffer drives the net
   * - scan chains
     - every end is a scan input (``SI``, a partition's ``scan_in``) or a
       ``scan_out`` port
   * - mesh ports
     - the net comes from a mesh input port, or every end is a mesh output
       port
   * - partition pins
     - the net comes from a partition pin, or every end is one; split by
       interface (``up_``, ``down_``, ``core_``, ``cfg_``, other)
   * - other top ports
     - the net comes from another top port, or every end is one
   * - row queues and arbiters
     - the net comes from a cell of ``u_row0`` or ``u_row1``; split into
       nets inside one queue, queue outputs that leave their queue, credit
       returns, and the arbiter and row registers
   * - other logic
     - the rest, by the module of the cell that drives it

The target fails when a net of the DEF has no class, a net is classed twice
or is not in the DEF, a class is unknown, or the classes do not sum to the
DEF's total and, within 1 um, to the router's last total in its log. With
the longest net (``scan_en_tree_root_out``) taken out of the classes it
failed as it should: ``FAIL: 1 nets of .../spike_hub.def have no class in
build/accounting/fault/nets.tsv, such as scan_en_tree_root_out``.

The clones against the records
------------------------------

Both clones gave the recorded figures. Release 1.2: wire length 562,723 um
(the router's log and the sum of the classes; ``runs/signoff.csv`` holds
562,723, and ``release-4`` gives it rounded as 562,720), 27,592 placed logic
cells of 4,841.3 um2, ties aside, and, in the limited sign-off run, setup
+44.6 ps at SS and hold +13.7 ps at FF. The flow's own final timing was
+39.4 ps and +13.1 ps. Release 1.1: wire length 440,449 um, and the flow's
final timing +46.6 ps and +13.8 ps.

Wire length by class
--------------------

.. list-table::
   :header-rows: 1

   * - class (um)
     - release 1.1
     - release 1.2
     - change
   * - clock nets
     - 36,857
     - 28,863
     - -7,994
   * - ``scan_en`` tree
     - 14,821
     - 11,486
     - -3,335
   * - reset tree
     - 4,244
     - 5,218
     - +974
   * - hold buffer outputs
     - 2,894
     - 4,915
     - +2,021
   * - scan chains
     - 39,421
     - 14,252
     - -25,169
   * - mesh ports
     - 24,677
     - 26,941
     - +2,264
   * - partition pins, ``up_``
     - 48,889
     - 12,815
     - -36,074
   * - partition pins, ``down_``
     - 14,269
     - 13,495
     - -774
   * - partition pins, ``cfg_``
     - 37,800
     - 42,066
     - +4,266
   * - partition pins, ``core_`` and other
     - 5,658
     - 5,662
     - +4
   * - other top ports
     - 5,341
     - 4,355
     - -986
   * - row queues, inside a queue
     - 6,725
     - 4,131
     - -2,594
   * - row queues, queue outputs to the row
     - 21,381
     - 126,422
     - +105,041
   * - row queues, credit returns
     - 1,144
     - 685
     - -459
   * - row queues, arbiter and row registers
     - 32,546
     - 87,575
     - +55,029
   * - other logic
     - 143,783
     - 173,845
     - +30,062
   * - total
     - 440,449
     - 562,723
     - +122,274

The growth is the row queues' wiring. Release 1.2 places each queue beside
the partition that it serves, so the 35-bit queue heads run from the four
queues of a row across the die to the row's select and output register,
and the arbiter's grants and pops run back (160,070 um more between them).
The up pins' nets that the move shortened give back 36,074 um. Most of the
new wire is on the layers over the partitions: M6 grew from 92,990 um to
175,414 um and M7 from 65,860 um to 101,161 um, while M2 to M5 changed by
less than 6,000 um each. The largest single module of other logic is the
top level's own cells (30,078 um in release 1.2, 39,094 um in 1.1).

The fall of the scan chains' wire (-25,169 um) and of the clock nets
(-7,994 um) was not traced further. Part of the scan chains' change may be
the count of nets rather than wire: release 1.1 has 2,353 nets whose every
end is a scan input, release 1.2 376.

Not checked
-----------

- The classes were not checked net by net against the designers' intent;
  a net with ends of several kinds falls to the class of the cell that
  drives it (other logic or the row queues).
- Release 1.3 has not been split; the same target gives it on the new build.
- The power split of the release 1.2 clone read the partitions as 0 mW,
  since the limited sign-off run has no partition power; its cell counts
  are as recorded.
- No layout was changed to recover the wire.
