Run route-1: clock tree, routing and the first sign-off
=======================================================

From the placement of run ``place-48``, ``make -f flow/flow.mk
final-core_slice`` built the clock tree with the SRAM clock pins early
(Specification, Floorplan, Clock tree), repaired setup and hold against the
budgets that count from the tree, routed globally and in detail on M2 to M5,
added fill cells and streamed the GDS. ``abstract-core_slice`` then wrote the
routed views, and run ``signoff-1`` judged the layout whole.

Stages
------

Setup at SS and hold at FF, in the functional mode. Cells leave out taps,
fill and the SRAMs; utilization counts cells, taps and SRAMs over the core.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - utilization
     - setup WNS, SS
     - TNS
     - hold, FF
     - other
   * - placed, ideal clock
     - 5,970
     - 50.0%
     - +225.8 ps
     - 0
     - (SS +15.7 ps)
     -
   * - tree and repair, estimated wires
     - 7,122
     - 51.7%
     - +226.4 ps
     - 0
     - +14.8 ps
     - 248 tree buffers, 916 hold buffers
   * - global route with repair
     - 7,185
     - 51.8%
     - +261.9 ps
     - 0
     - +15.0 ps
     - no overflow, tightest place 69% full
   * - routed, extracted
     - 7,185
     - 51.8%
     - +276.6 ps
     - 0
     - +13.6 ps
     - no router violation after 5 passes

The hold repair after the tree is mostly scan: 776 of its 916 buffers stand
in front of scan inputs. The chains join neighbouring flops, so a path from
QN to the next SI is a short wire against up to 30 ps of skew in the shift
mode. No hold buffer stands at an SRAM input. Global routing used 16.6% of
the M2 to M5 resources, and no place, the SRAM pin edges included, was over
70% full, so detailed routing was started. SLVT cells are 43 of 7,185 (0.6%).

The shift mode has over 6.5 ns of setup slack and the same hold slack as the
functional mode.

Sign-off
--------

Run ``signoff-1`` (``signoff run signoff/core_slice.toml --record``) passed
26 checks and failed two::

  FAIL  structure    5 of 6 items passed, 79 s
          fail unread_input: 11 unread inputs not listed under [[allow]] what = "unread_input": down_flit[0], down_flit[1], down_flit[28], down_flit[29], down_flit[2] and 6 more
  FAIL  drc          3 of 4 items passed, 433 s
          fail rule/V1.S.3: 9 of 'Min. corner-to-corner spacing between two V1 instances—both without a 5 nm M2 end-cap : 30nm' at (28.77, 86.38) in core_slice, (38.46, 60.77) in core_slice, (41.73, 117.74) in core_slice and 6 more; stock blocks have none
  SIGNOFF FAIL core_slice (not signed off): 26 passed; failed: structure, drc; not applicable: frozen, antenna, rebuilt, levels, faults, record

The eleven unread bits are the hop fields ``[33:28]``, the timestep ``[4:1]``
and the parity ``[0]`` of the down tree's flit. The ingress queue stores only
the source fields ``[19:5]`` and reads the mask ``[27:20]``, as intended: the
hops are spent at the destination, the down tree has checked the parity and
an axon event carries no timestep. They are now listed under ``[[allow]]``
with that reason.

Every V1.S.3 marker is a cut of the router's M1 to M2 via diagonal to the end
cut of one of the grid's via arrays on an M1 rail. At (28.77, 86.38) the
router's cut spans x 28.773 to 28.791 and y 86.346 to 86.364, and the grid's
cut x 28.743 to 28.761 and y 86.391 to 86.409: 12 nm by 27 nm apart, 29.5 nm
corner to corner against 30 nm. The technology LEF gives V1 an 18 nm spacing
and nothing more, so the router could not see the rule. The array's cuts fill
the width of its M2, so they have no M2 end cap. The fix is in the detailed
route stage: before routing, a V1 blockage 30 nm larger on every side covers
each of the 2,896 grid via arrays, and after routing the blockages are taken
out again. Run ``route-2`` shows the result.

Figures of ``signoff-1`` that the fix leaves alone: IR drop 0.46% (VDD) and
0.52% (VSS) against 1.0%, power 23.95 mW on the workload (21.72 mW of it in
the SRAMs), clock slew 23.7 ps at TT, port register skew 5.6 ps at SS against
58.8 ps.

Not checked here: the DRC deck ran on 36 of the die's 91 windows, so the
count of nine is a sample.
