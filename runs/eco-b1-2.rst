Run eco-b1-2: B1's own-cluster flag flop stitched into a scan chain
===================================================================

Stepping B1 as recorded by ``eco-b1-1`` kept the own-cluster flag
``probe_own`` in the spare flop ``spare_tag_west_flop_0`` with its SI and SE
on the group's tie net. That flop, the seven compare cells ahead of it and
the flag's input to the way gating were on no scan chain in any of the eight
copies, so scan could neither load nor observe them. The floorplan check
and the chain trace of the scan shift tests passed it, because both left
every flop named ``spare_*`` out of the flops that must lie on a chain, and
the floorplan check also passed a spare flop whose D a stepping had taken.

Checks restored first
---------------------

The floorplan checks of both levels (``flow/check_floorplan.tcl``,
``flow/check_hub_floorplan.tcl``) and the chain trace
(``tests/scan_chains.py``) now exempt a spare flop only while its D is on a
tie net, and treat a taken one as a scan flop. Run on B1 as laid out before
the change below (commit ``17893f1`` with B1's metal change of ``6b2d989``,
built in a separate checkout), both failed:

.. code-block:: text

   make check-core_slice-b1
   pass: 11 untaken spare flops off the chains with tied inputs, 1 taken by a change and traced as scan flops
   FAIL: every scan flop lies on a chain (1 outside)
   FAIL: scan_en reaches 2407 of 2408 scan enable pins

   make scan-core_slice-b1
   scan chains: 4 chains, 2360 scan flops, lengths 589 to 590, 11 untaken spare flops off the chains
   scan chains: 1 scan flops on no chain, first spare_tag_west_flop_0

The fault targets hold the rule: ``check-core_slice-spare-fault`` fails a
taken spare flop on no chain and an untaken one with its SE off the tie net,
``check-spike_hub-spare-fault`` a taken top spare flop on no chain, and
``scan-core_slice-spare-fault`` (run by ``scan-core_slice-placed``) the
trace's copy with a spare flop's D taken. Each failed as it must on the
base layouts of this build.

The change
----------

``flow/core_slice/eco_b1.tcl`` now stitches the flag's flop into the chain
link with the shortest detour through it, among the links from one chain
flop's QN straight to the next flop's SI whose scan enable net has room for
one more load under the tree's limit of 64:

.. code-block:: text

   eco b1: spare_tag_west_flop_0 stitched between u_egress_queue/entry\[26\].word\[15\]$_DFF_P_
     and u_egress_queue/entry\[25\].word\[15\]$_DFF_P_, 2.7 um of detour, SE on net462

The spare takes SI from the first flop's QN and SE from ``net462``, the
enable net of the second flop, and the second flop takes SI from the flag's
QN (``eco_b1_not_own``), which already runs to the two INVx4 of the tag
groups. The link is on partition chain 2, which grows from 590 to 591 flops
and now comes out inverted; the B1 top's chains ``4s+2`` hold 727 flops.
No cell was added, moved or resized; the masks check found the same layers
differing from B0's GDS (M1 to M5, V1 to V4), 18 nets added and 21 rerouted:
the 18 that the change of ``eco-b1-1`` touched, the two that the stitch
touched (the chain link ``_1154_`` and ``net462``), and
``u_ingress_filter/_0073_``, a neighbour that the detailed router took up
(``eco-b1-1``'s neighbour ``u_ingress_filter/_0291_`` is left alone now).

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - B1 of ``eco-b1-1``
     - B1 stitched
   * - cells added, removed, moved, resized
     - 0, 0, 0, 0
     - 0, 0, 0, 0 (script and sign-off's frozen check)
   * - nets added, rerouted (DEF against B0's)
     - 18, 19
     - 18, 21
   * - partition chains (flops)
     - 589, 590, 590, 590, the flag flop on none
     - 589, 590, 591, 590
   * - top chains (flops)
     - 110 to 726
     - 110 to 727, chains ``4s+2`` at 727
   * - setup slack, ``func``, SS (flow's timing)
     - +72.2 ps
     - +71.3 ps
   * - hold slack, FF (flow's timing, both modes)
     - +14.4 ps
     - +12.2 ps, the flag flop's SI
   * - ``core_slice-b1`` sign-off, setup at SS
     - +85.8 ps
     - +81.4 ps
   * - ``core_slice-b1`` sign-off, hold at FF
     - +14.3 ps
     - +11.7 ps
   * - ``core_slice-b1`` timed endpoints, wire
     - 10,300, 71,919 um
     - 10,302, 71,930 um
   * - flat hold of the B1 top at FF (own check)
     - +14.4 ps
     - +12.2 ps

The new worst hold path of the partition, in both modes at FF, ends at
``spare_tag_west_flop_0``: the stitched link from its chain neighbour into
its SI. No spare buffer was put into the link, since +11.7 ps at FF is
positive, and the flat timing of the top reads +12.2 ps there, no worse
than the flow's timing of the partition alone. The sign-off's worst setup
path is still the tag compare from ``u_tag_sram0`` into
``hit_index[11]``, 4.4 ps lower than in ``eco-b1-1``'s record; the flow's
timing of the same path moved by 0.9 ps, and the rest of the difference was
not traced.

Sign-off and own checks
-----------------------

Whole sign-off runs with ``--record`` on the working build, eight threads:

.. code-block:: text

   SIGNOFF PASS core_slice-b1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: ... setup_slack_ns=0.081393 hold_slack_ns=0.011661 timed_endpoints=10302 exceptions=2 excepted_endpoints=0 eco_cells=0
   SIGNOFF PASS spike_hub-b1: 30 passed; not applicable: antenna, rebuilt, faults, record
   figures: ... setup_slack_ns=0.034225 hold_slack_ns=0.014607 timed_endpoints=31678 exceptions=8 excepted_endpoints=340

``spike_hub-b1``'s figures are those recorded before, now from a whole run;
the top is timed through the partition's views. ``make
signoff-own-checks-b1`` passed (scan shift of 4 and 37 chains, four-state
reset, floorplan and scan targets, SLVT share, flat timing, clock skew,
boundary, equivalence in 42 s, top against B0), as did ``make
equiv-core_slice-b1-fault`` (not equal, as it must be) and ``make
spare-inventory`` (18 spares used in B1's partition, all in the tag
groups). The release run of this flow is ``release-6``.
