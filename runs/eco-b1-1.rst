Run eco-b1-1: stepping B1 as a metal-only change on B0's routed partition
=========================================================================

Stepping B1 (Interface, section Stepping B1) was made on the routed B0
partition of run ``eco-b0-3`` by ``make eco-core_slice-b1``
(``flow/core_slice/eco_b1.tcl``, four threads). The script wires spare cells
of the two tag groups into the compare, releases their tie-offs, removes the
old wires of every touched net, and routes them again with incremental global
routing and the detailed router. It then compares every cell of the database,
fill included, with B0's by master, place and orientation, and stops if one
differs or if the grid's shape count changed.

The change is one gate per way on the valid bit of the stored entry, at the
filter's load only, so that the table port still reads the stored entry::

    valid' = valid and not (wildcard and own)

``own`` is high when the packet's source cluster equals ``cluster_id``.

Four attempts
-------------

The first attempt built ``own`` from ``probe_source[14:11]`` and the
``cluster_id`` ports with four XNOR2, two NAND2 and a NOR2 of the tag groups.
It missed setup by 320.5 ps at SS, because ``cluster_id`` carries the
partition's 440 ps input budget (Budgets, section Inputs) and then runs
through the whole compare and index select::

    Startpoint: cluster_id[2] (input port clocked by spike_clk)
    Endpoint: u_ingress_filter/hit_index[11]$_DFFE_PP_
        440.0  688.0 ^ input external delay
         39.8  749.3 ^ spare_tag_east_xnor2x1_0/Y (XNOR2x1_ASAP7_75t_L)
         ...
                      -320.5   slack (VIOLATED)

The second attempt copied ``cluster_id`` into four spare flops (the two tag
groups and the grid groups ``grid_4_1`` and ``grid_3_1``) and compared the
copies with the probe registers. Setup missed by 19.7 ps: the probe
register's QN drives seven loads with a 140 ps slew, and four gate levels
follow it before the AOI21 on the valid bit. Hold missed by 26.8 ps at FF on
the copies' D pins, straight from the ports.

The third attempt registers ``own`` itself, one cycle ahead, from the probe
registers' inputs (``lookup_source``, with 978 ps of setup slack at SS) and
``cluster_id``. The B1 RTL patch says so (``probe_own``), since a register
of the netlist must be one of the RTL. ``cluster_id`` is static
(Interface, section Stepping B1), and the flag is loaded with every probe, so
the registered compare sees the same value as a combinational one for every
packet. One copy of the flag sits in each tag group and serves its two ways.
Sign-off then failed one item, ``electrical``: the XNOR2s took the
``cluster_id`` ports directly, without their input buffers. The script now
takes the net behind each port's buffer.

The own equivalence proof of the third attempt (``make
equiv-core_slice-b1``) ended undecided twice, at 719 s and 727 s of its
900 s: it found no relation between the RTL's one ``probe_own`` register and
its two copies in the spare flops, even with ``unset_registers:
chosen_after_reset`` or mode ``settled``. The fourth attempt keeps the flag in
one spare flop, that of the west group, and takes its QN to an INVx4 in each
group. The proof then passed in 40 s, from a reset of two cycles, and its
damaged copy failed as it must.

Spares used
-----------

Eighteen cells of the groups ``tag_west`` and ``tag_east``. The west group
gives two XNOR2x1, a NAND2x1, the NOR2x1 and the SDFHx1 of the flag (its
scan pins stay tied, off the chains), an INVx4, two INVx2 and two AOI21x1.
The east group gives the same without the NOR2x1 and the flop. The grid
groups are untouched. The west group keeps an INVx2 of its inverters, its
buffers, a NAND2, a NOR2, the OAI21, AOI22, OAI22 and XOR2 and the BUFx6f,
and the east group these with a NOR2 more and its flop.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - B0 (``eco-b0-3``)
     - B1, fourth attempt
   * - cells added, removed, moved, resized
     - 
     - 0, 0, 0, 0 (script and sign-off's frozen check)
   * - nets added, rerouted (DEF against B0's)
     - 
     - 18, 19
   * - router violations
     - 0
     - 0
   * - setup slack, ``func``, SS (flow's timing)
     - +71.5 ps
     - +72.2 ps
   * - hold slack, ``func``, FF (flow's timing)
     - +14.4 ps
     - +14.4 ps

The nets rerouted are the four valid bits and the four wildcard bits of the
ways, the four ``cluster_id`` nets behind their buffers, the four probe
inputs and the two tie nets, all of which the change touched, and one
neighbour, ``u_ingress_filter/_0291_``, which the detailed router took up to
make room (``build/b1/eco/nets_rerouted.txt``).

The B1 GDS was compared with B0's (``eco/b1/masks.py``): the placed cells are
the same, every library cell is drawn the same, and the top cell's wiring and
its vias differ on M1 to M5 and V1 to V4, the masks that B1 changes. M1
changes only by the landing pads of V1 vias. The check was seen failing on a
copy of the B1 GDS with one inverter added (``make eco-core_slice-b1-fault``).

The whole sign-off of the fourth attempt's layout is run ``b1-signoff-1``.
