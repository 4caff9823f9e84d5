Run top-timing-1: the top's setup figures against sign-off
==========================================================

On the layout of run ``top-route-3`` the top's worst setup at SS in the
functional mode read +80.4 ps in sign-off (``top-signoff-4``), +40.3 ps in the
flow's extracted report and +24.2 ps in flat timing. All three end on a mesh
output, whose budget of 640 ps counts from the clock's arrival at the
register nearest the mean of the top's registers (``at_mean_arrival``). This
run compares the three readings of ``east_out_flit[5]`` stage by stage, fixes
the flow's and the flat check's own faults, and gives the cause of what is
left.

The top was taken again from synthesis to GDS (``make final-spike_hub``) with
the changed report scripts and no change to any setting of the layout. Its
DEF, netlist and parasitics are byte for byte those of ``top-route-3``, so
sign-off's figures of ``top-signoff-4`` hold for it. The slack check of
sign-off (``--only slack``) was run on it again and passed with the same
figures. Sign-off's own timing session was also run again by hand from its
script's inputs, which gave +80.4 ps and +25.8 ps as before, and the reports
were repeated with full clock paths.

Side by side
------------

Times are in ps, at SS in the functional mode, for the path from
``u_output_east/out_flit[5]`` to ``east_out_flit[5]``. Sign-off's own worst
is ``south_out_vc`` at +80.4 ps. Every reading takes 5% late and early
derates, 35 ps of setup uncertainty and the 640 ps budget.

.. list-table::
   :header-rows: 1

   * - item
     - sign-off (``top-signoff-4``)
     - flow report (``top-route-3``)
     - flat timing (``top-route-3``)
     - flow report and flat timing (``top-timing-1``)
   * - parasitics
     - OpenRCX on the final DEF, with a resistance for each cut layer
     - the router's extraction (``6_final.spef``)
     - the same, with each partition's own SPEF
     - as before
   * - order read
     - SPEF, SDC, SPEF
     - SDC, SPEF
     - SPEF, SDC
     - SPEF, SDC, SPEF
   * - launch clock at the register (late)
     - 506.2
     - 488.4
     - 488.4
     - 488.4
   * - register to port
     - 410.9
     - 425.3
     - 425.3
     - 425.3
   * - data arrival
     - 917.1
     - 913.7
     - 913.7
     - 913.7
   * - reference register (``-reference_pin``)
     - ``u_bridge/access_wdata[29]``
     - ``u_row0/g_slice[3].u_queue/g_entry[7].data[16]``
     - ``u_slice2/u_egress_queue/entry[45].word[4]``
     - ``u_input_local/g_vc[1].u_buffer/g_entry[6].data[1]``
   * - mean arrival that chose it
     - 467.5, the top's registers
     - none, chosen before the wires were read
     - 447.1, the top's and the partitions' registers
     - 450.8, the top's registers
   * - reference arrival taken
     - 501.3, late
     - 428.9, early
     - 412.8, early
     - 418.3, early
   * - clock reconvergence pessimism
     - 0.0
     - +24.1
     - +24.1
     - +30.2
   * - data required
     - 1002.3
     - 954.0
     - 937.9
     - 949.4
   * - slack
     - +85.2
     - +40.3
     - +24.2
     - +35.8

The 61.0 ps between flat timing and sign-off on this port go as follows.

.. list-table::
   :header-rows: 1

   * - cause
     - slack
     - step
   * - flat timing, reference among all registers
     - +24.2
     -
   * - reference among the top's registers only (fixed)
     - +35.8
     - +11.6
   * - sign-off's parasitics in place of the router's, same timer
     - +35.7
     - -0.1
   * - sign-off's timer
     - +85.2
     - +49.5

Causes and fixes
----------------

Reference in a partition. Flat timing links the partitions as netlists, so
the constraints' mean arrival took in 18,904 partition registers besides the
top's 7,258, and chose a register of ``u_slice2`` behind a clock gate. The
mesh and core budgets are the top's own. Both ends of these paths are the
top's registers, sign-off sees only these through the partitions' views, and
every hub of the mesh writes its budgets the same way. Flat timing
(``flow/flat_timing.tcl``) now leaves the partitions' registers out while the
constraints choose the reference, and fails if the reference still lies in a
partition. A copy of the script without that filter failed on the same
layout, as it must::

  port budgets of spike_clk count from u_slice2/u_egress_queue/entry[45].word[4]$_DFF_P_/CLK, at the mean of 447.1 ps over the top's registers
  FAIL: port budgets of spike_clk count from a partition's register
  flat func slow: FAIL, 1 faults in the inputs

Reference chosen without wires. ``flow/report_timing.tcl`` read the
constraints before the parasitics, so the reference was chosen on a netlist
without wires. It now reads the parasitics before the constraints and again
after them, as sign-off does, and prints the register it chose. On the final
layout that cost 4.5 ps against the earlier reading. After the tree it moved
the hold figure at FF from +9.8 ps, at the mesh input ``east_in_flit[24]``, to
+15.0 ps on a scan input (sign-off reads that mesh input at +28.1 ps at FF).
The timing at global route is now read on the global routes, as its repair
sees them, and no longer on placement estimates. The partition's reports use
the same script, and the hold reading of its final layout moved from +41.2 ps
to +39.0 ps (+38.4 ps in sign-off run ``signoff-7``). The repair after the
tree (``flow/spike_hub/clock_repair.tcl``) already sources the constraints
with the tree step's placement parasitics in place, and was left as it is.

The timers' reference at outputs. On the same parasitics (sign-off's SPEF
read by the router's timer) the data arrival at ``south_out_vc`` agrees to
0.2 ps, both choose a reference at the same mean (467.5 and 467.4 ps), and
the required time differs by 50.1 ps. Sign-off, in ns::

                      0.0348    0.0015    1.6773 ^ u_bridge/access_wdata[29]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                               -0.0350    1.6423   clock uncertainty
                                0.0000    1.6423   clock reconvergence pessimism

The router's timer, in ps::

                        433.0 1609.0   clock network delay (propagated)
                        -35.0 1574.0   clock uncertainty
                         18.2 1592.2   clock reconvergence pessimism

Sign-off's timer takes the reference register's late arrival, on the same side
as the launch, so nothing is common to credit. The router's timer takes the
reference as a capturing register, at its early arrival with a credit for the
shared trunk, so the reference's own branch counts at its early delay against
a late launch. That is about 50 ps at 467 ps of insertion. Budgets at inputs
and hold at outputs read alike in both (``east_out_credit[1]`` +94.9 and +94.3
ps, ``ahb_hrdata[0]`` hold +109.0 and +108.8 ps). No option of the router's
timer changes this reading, and the constraints stay as sign-off reads them,
so the flow's repair and reports see every output budget about 50 ps tighter
than sign-off. That margin is kept. Folding the reference's late arrival into
plain output delays would give +70.6 ps on the router's own parasitics (worked
out from the final report, not run), still 14.6 ps short, because the router's
extraction puts the tree's mean 16.6 ps earlier (450.8 against 467.4 ps on
sign-off's SPEF).

Extraction. The router's extraction has 7.2% more capacitance than sign-off's
over the 34,245 nets (70,546 against 65,811 fF), and less on the clock trunk
(13.3 against 15.6 fF on ``clknet_0_spike_clk``). Sign-off's cut
resistances, set on the layers before extraction, changed nothing, nor did
``-cc_model``, ``-context_depth`` or ``-coupling_threshold``, and the older
extraction versions came to 5.4%. On the output ports the effect is under
6 ps. Between registers the flow reads +71.5 ps, the router's timer +77.2 ps
on sign-off's SPEF, and sign-off +83.4 ps. The extraction was left as it is.

Results
-------

Setup at SS, hold at SS and FF, all in ps in the functional mode. The flow's
figures are those of ``make final-spike_hub``, each stage read in a session of
its own at one corner.

.. list-table::
   :header-rows: 1

   * - reading
     - setup SS
     - hold SS
     - hold FF
   * - sign-off (``top-signoff-4``)
     - +80.4
     - +25.8
     - +12.9
   * - sign-off's slack check (``top-timing-1``)
     - +80.4
     - +25.8
     - +12.9
   * - flow after the tree, ``top-route-3``
     - +44.6
     - +27.3
     - +9.8
   * - flow after the tree, ``top-timing-1``
     - +44.6
     - +27.3
     - +15.0
   * - flow at global route, ``top-route-3`` (placement estimates)
     - +41.7
     - +32.3
     - +14.3
   * - flow at global route, ``top-timing-1`` (global routes)
     - +22.6
     - +27.9
     - +14.9
   * - flow final, ``top-route-3``
     - +40.3
     - +22.9
     - +10.5
   * - flow final, ``top-timing-1``
     - +35.8
     - +22.9
     - +10.5
   * - flat timing, ``top-route-3``
     - +24.2
     - +22.9
     - +10.5
   * - flat timing, ``top-timing-1``
     - +35.8
     - +22.9
     - +10.5

In ``top-timing-1`` hold is within 3 ps of sign-off at every stage. Setup
between registers is within 12 ps at the final layout. The worst setup of
every flow stage lies on a mesh output, 36 to 58 ps under sign-off, for the
timers' reading of the reference given above. Flat timing and the flow's final
report now agree, and the shift mode's flat figures are unchanged (+707.8 ps,
hold +22.9 and +10.5 ps).

Not checked
-----------

- The repair sessions' own readings, which time the flow constraints at both
  corners with ``scan_en`` free. Their worst is a path from ``scan_en`` to a
  scan enable pin (-68.2 ps after the tree, -74.4 ps at global route), which
  sign-off does not time in the functional mode.
- The shift mode in the flow's stage reports, against sign-off.
- A layout repaired with the output budgets read as sign-off reads them.

The repair sessions' reading of ``scan_en`` was later found to stop every
repair before the mesh outputs, and the flow's constraints now bound those
paths by the shift period (Run top-route-5).

Release 1.1's layout
--------------------

On the final base top of release 1.1 (run ``top-route-11``), read by the
flow's final report and flat timing, and by sign-off's slack check
(``signoff run signoff/spike_hub.toml --only ir,slack,electrical,crossings``
on the same DEF), at SS in the functional mode, hold at FF:

.. list-table::
   :header-rows: 1

   * - reading
     - flow and flat timing
     - sign-off
     - difference
   * - worst setup
     - +17.1 ps, ``east_out_flit[30]``
     - +33.9 ps, between registers (``u_output_local`` credit to
       ``u_input_east`` head)
     - 16.8 ps
   * - ``east_out_flit[30]``
     - +17.1 ps
     - +73.7 ps
     - 56.6 ps, the timers' reading of the output budget's reference
   * - worst path to ``u_input_east/g_vc[1].u_buffer/head_info[5]``
     - +26.5 ps
     - +33.9 ps
     - 7.4 ps, the router's extraction (7% more capacitance)
   * - worst hold
     - +13.6 ps
     - +13.2 ps
     - 0.4 ps

Where both read the same kind of path the flow is within 10 ps of sign-off:
7.4 ps on the worst register path and 0.4 ps on hold. The worst setup of
each differs by 16.8 ps because they lie on different paths: the flow's worst
is a mesh output, which its timer reads 56.6 ps tighter than sign-off for the
reference of the output budget (section The timers' reference at outputs),
while sign-off's worst is the register path above. Both causes stand as
found; the flow keeps the tighter reading, so its repair leaves sign-off more
margin and never less. The tree of this layout has a mean insertion of
531.4 ps at SS, against 467 ps in ``top-route-3``, so the 5% derates on the
reference's branch count for more than the 49.5 ps found there. The same
comparison on ``top-route-10`` gave 24.4, 59.5, 11.0 and 0.3 ps.
