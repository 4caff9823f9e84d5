Run top-hold-1: where the top's hold buffers stand, and a deferred repair
=======================================================================

The final base top (run ``top-route-12``, rebuilt byte for byte by run
``clean-build-1``) holds 2,879 hold buffers, against 1,412 in release 1.0.
This run counts them by the paths they serve, reads how much hold slack each
chain leaves, and tries one change of the flow on a copy. It changed no
layout of the release.

What was run
------------

``make hold-buffers`` (``flow/hold_buffers.tcl``) in the checkout of run
``clean-build-1``. A hold buffer is a cell that the repair named
``hold<N>``. Each is traced back through buffers and inverters to the port,
partition pin or register that starts its path, and forward to the pins that
end it; on the final database each chain (hold buffers in a row, from the
first that no hold buffer drives) is timed at FF in the functional mode as
the flow's repair reads it, with the flow's constraints and the partition's
budget views, and its least hold slack over its ends is kept. The target
fails on a database without hold buffers; it was seen to fail on the top's
floorplan (``FAIL: no hold buffer``).

Counts
------

By the kind of start and end (final database):

.. list-table::
   :header-rows: 1

   * - start -> end
     - hold buffers
     - paths
   * - top input port -> register D
     - 956
     - the mesh inputs into the router's input registers (953: south 302,
       west 246, north 204, east 177, the VC bits the rest)
   * - partition pin -> register D
     - 626
     - the partitions' ``up_flit`` into the up tree's row queues (``u_row1``
       488, ``u_row0`` 138)
   * - register -> register SI
     - 412
     - the top's own shift paths (``u_row1`` 95, ``u_input_west`` 52,
       ``u_down`` 49, ``u_bridge`` 35 and smaller)
   * - partition pin -> top output port
     - 342
     - the partitions' ``core_axon_index`` to the core ports (24 to 47 a
       copy)
   * - partition pin -> register SI
     - 167
     - the partitions' ``scan_out`` into the top's chain segments
   * - logic -> register D
     - 138
     - functional paths between the top's registers (``u_down`` 67 and
       smaller)
   * - top input port -> partition pin
     - 131
     - core spike ports and ``scan_in`` into the partitions
   * - other
     - 107
     -

Of the stages: 1,227 after the tree, 1,605 after global routing and 47 on the
routed database (2,832 on the global-routed database).

Each class follows a minimum of 0 in the constraints, which the repair reads
at FF with its 15 ps margin and 8 ps of hold uncertainty against capturing
clocks that come later than the reference of that minimum:

- mesh inputs: the input delay of 0 counts from the register at the mean
  clock arrival (``u_row1/g_slice[0].u_queue/g_entry[5].data[14]``, 255.7 ps
  at FF), while the router's input registers hang on leaves at about 305 ps.
  ``south_in_flit[3]`` takes nine hold buffers (102 ps) and leaves +50.3 ps
  at FF;
- partition outputs: the budget view lets an output change at the
  partition's mean register clock (``u_slice6/up_flit[3]`` at 256.3 ps at
  FF), while the row queue's clock gate puts its register's clock at
  299.2 ps; seven hold buffers (107 ps) leave +85.1 ps through the budget
  view and +145.4 ps through the routed view, whose output changes 60 ps
  later;
- core outputs: the output delay of 0 at the core ports counts from the same
  reference register, later than the partition's output can change.

The chains give back more than they need. Over the 764 chains the least hold
slack at FF, read as the repair reads it on the final database, is 17.0 ps at
the lowest, under 25.4 ps for 10% of them, 42.9 ps at the median and under
83.2 ps for 90%; 355 chains keep more than 45 ps, three times the margin.
At which stage the surplus arises, and why, was not measured in this run.

Deferred hold repair
--------------------

A copy of the checkout ran the top from the tree onward with hold repair held
off after the tree (``HOLD_SLACK_MARGIN`` of -1,000 ps for the tree stage,
15 ps after it), so that hold would be repaired first on global routes.

.. list-table::
   :header-rows: 1

   * - figure
     - ``top-route-12``
     - deferred (``top-hold-1``)
   * - hold buffers after the tree
     - 1,227
     - 0 (hold -67.4 ps at FF after the tree)
   * - hold buffers in all
     - 2,879
     - 3,289
   * - least hold slack of a chain, median
     - 42.9 ps
     - 41.8 ps
   * - the flow's final setup at SS and hold at FF
     - +46.6 ps, +13.8 ps
     - +56.7 ps, +8.2 ps

The repair on global routes alone put in 410 buffers more and kept the same
surplus, so the change was not taken. No sign-off run was made of the copy.

Also found
----------

The flow's own timing reports of the top at FF read two versions of the
platform's RVT SIMPLE library (a wildcard took the later one beside the one
that the repair and sign-off read), and the timer used the later one's
delays. The report's libraries are now pinned to the partition's versions.
The final report of the release layout reads the same figures with them
(setup +46.6 ps at SS, hold +13.8 ps at FF, shift +576.5 ps and +13.8 ps);
the layouts are not affected, since the repairs read the platform's own list.

Open
----

The surplus per chain and the minima of 0 that set the classes above stay
open: deriving the minima from the neighbour's and the partition's real
earliest change (a contract change at the mesh, core and partition ports),
and finding why the repair leaves a median of 43 ps against 15, are for a
later layout.
