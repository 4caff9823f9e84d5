Run route-4: supply windows, grid cut clearance and pin access
==============================================================

The top's sign-off ``top-signoff-2`` failed its IR drop at the partitions'
supply and two DRC rules. Part of each cause lay in the partition, so the
partition was taken again from its floorplan to its GDS and routed views
(``make abstract-core_slice``) with four changes.

Causes and fixes
----------------

Supply pins. The partition's VDD and VSS pins were its whole M5 straps.
Sign-off's IR analysis at the top loads a hardened block at the middle of
each pin shape, so each strap took its 3.8 mA at mid-height, 9.2 um of
0.12 um M5 (35 ohm) from the nearest M8 strap of the top: 63.4 mV, 9.05%. The
pins are now windows of 2 um on the straps, in rows 8.1 um apart, ground
rows from 3.51 um and power rows halfway between, symmetric about the
partition's middle (``supply_pins.tcl``, after the grid). The top lands one
M8 strap on each row. The partition's own analysis feeds at the windows
only.

Grid cut clearance. The V1.S.3 markers at the top stood between the grid's
M1 to M2 via arrays and V1 cuts that are drawn inside the scan flops, which
the router cannot see. A table of every cell's own V1 cuts is read from the
platform's cell GDS, and before detailed routing each cell whose cuts come
within 30 nm of a grid cut, corner to corner, moves to the nearest free room
in its row. The partition had 43 such cells, none in the windows that its
earlier sign-off runs drew.

Pin access. The first whole run of this partition failed routing with two
M4 shorts against the tag SRAMs: north pins placed over an M5 supply strap
were reached by an M4 jog, inside the SRAMs' obstruction, which ends 0.12 um
below the die edge. An M4 and V4 blockage over the SRAMs left the router no
way to those pins (8 spacing markers at the edge, run stopped). The pin
placer now keeps pins 0.1 um clear of all 19 M5 straps on the north and
south edges.

Port buffer. The same run failed electrical: setup repair after global
routing had removed the port buffer of ``core_axon_ready`` and left the port
on a gate. Buffer removal is now off in the partition's repairs
(``SKIP_BUFFER_REMOVAL``).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - ``route-3``
     - ``route-4``
   * - supply pins
     - 9 VDD and 10 VSS M5 straps, whole
     - 135 VDD and 160 VSS windows of 2 um
   * - IR drop, own analysis at its pins
     - 0.54% VDD, 0.79% VSS
     - 0.69% VDD, 0.69% VSS (sign-off, power and IR only)
   * - cells moved off grid cuts
     - none
     - 43
   * - setup WNS at SS, func (flow, extracted)
     - +257.1 ps
     - +227.2 ps
   * - hold at FF, func (flow, extracted)
     - +13.0 ps
     - +12.6 ps
   * - router violations
     - 0
     - 0

The whole sign-off of this layout is run ``signoff-6`` (Runs). The earlier
run ``signoff-5`` judged the windows and clearance without the pin access
and port buffer fixes, and failed routing and electrical as described.

DRC draws
---------

The rule deck draws 36 of the partition's 91 windows of 10 um, favouring
those with the most wiring. Besides the draw of ``signoff-7``, three more
draws of the same layout (``signoff run signoff/core_slice.toml --only drc
--seed N`` for N = 2, 3, 4, each with its own ``--out``) passed. By
``flow/drc_windows.py``, which places each drawn window by where its small
shapes lie, the four draws covered 50 of the 91 windows, 55% of the die. The
draws overlap because they favour the same dense windows. At the top, the
one draw of each whole run covers 193 of 961 windows (20%); a second draw
with another seed was started and stopped unfinished to leave the machine to
the release runs.
