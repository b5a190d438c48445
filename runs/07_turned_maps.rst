Outline with the map macros on their side
=========================================

At RTL freeze the routed cells and taps took 9,474 um2 (run 06). With the
19,765 um2 of SRAMs, a 2:1 core at 54% is 329.1 x 164.5 um, lower than a map
macro (166.6 um) and a two-high bank column (168 um). This run tried the
outline with the maps turned on their side and the banks in one row, and the
turned map could not be connected. The layout keeps the trial die.

Floorplan tried
---------------

- Die 333.18 x 166.59 um (55,504 um2, 2.000:1), core 330.372 x 163.89 um (607
  rows of 6,118 sites).
- Nine banks in one row along the north edge, mirrored and plain in turn
  across 16 um channels, the last facing east.
- Both maps turned (R270) along the south edge under the eastern banks, one
  above the other 5 um apart, pins facing north. The macro grid crossed their
  north-south M4 supply bars with M6 stripes and took those to the M8 straps
  through M7 stripes.
- Chain pins on the south edge kept clear of the maps.

Placement passed its checks. Utilization was 53.76% (cells and taps 9,344 um2)
and setup at placement +83 ps. Region guides for the ingress, reader and
transmit registers were tried first and dropped, because the detailed placer
keeps every other cell out of a region, which left it 214,639 sites short
(DPL-0036).

Result
------

Global routing stopped at pin access:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_core_ctrl.u_map_store.gen_copy\[1\].u_ram.u_ram/rd_out[0]
   (fakeram7_2048x39). 174 pins have none (fakeram7_2048x39/addr_in[0] E: 2, ...

Cause
-----

The map macro's signal pins are 24 nm squares on M4 at its west edge, and its
abstract covers the whole macro, pins included, with an M4 obstruction.
Upright, a pin is reached by an M4 wire along the preferred direction from
outside the macro. Turned, the pins lie on a horizontal edge, where only a via
from M5 can land on them, and the via's M4 landing (46 x 24 nm) is wider than
the pin, so it overlaps the obstruction.

``make turned-macro-access`` places two copies of the macro alone, with every
signal pin centred on the M4 and M5 tracks, and counts the access points. The
upright case is the control.

.. code-block:: text

   R0 fakeram7_2048x39.lef: 184 access points, 0 of 184 pins without one
   R270 fakeram7_2048x39.lef: 0 access points, 184 of 184 pins without one
   MYR90 fakeram7_2048x39.lef: 0 access points, 184 of 184 pins without one
   R270 fakeram7_2048x39_opened.lef: 180 access points, 46 of 184 pins without one
   MYR90 fakeram7_2048x39_opened.lef: 138 access points, 46 of 184 pins without one

The last two use a copy of the abstract with the M4 obstruction opened 0.1 um
deep and 0.12 um either side of each pin (``scripts/turned_macro_lef.py``).
Even so, 23 pins of each macro have no access. They lie in line with an M4
supply bar, which ends 24 nm inside the pin edge. The bar is wide metal (96
nm), for which the M4 spacing table asks 72 nm, so no via landing fits on those
pins. The opened copy is also an assumption about the memory's layout that the
kit does not make, so it was not taken into the flow.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Arrangement
     - Outcome
   * - Maps turned R270 along the south edge, pins north (whole flow)
     - DRT-0073 at global routing, 174 of 174 pins without access
   * - Maps turned MYR90 (mirrored), pins north (pin access test)
     - 184 of 184 pins without access
   * - Maps turned R270 and MYR90, pins centred on the tracks, obstruction
       opened at each pin (pin access test)
     - 46 of 184 pins without access, in line with the wide supply bars

Outline kept
------------

The trial die of 342 x 171 um (58,482 um2) stays, with the maps upright and
two-high bank columns. The die area goal (at most 55,800 um2) and the 54%
utilization (51.3% at placement in run 06) stay open in the pending list. A
2:1 die that holds an upright map macro is at least about 338.6 x 169.3 um
(57,330 um2, 52.3%), which misses both too.

Not run
-------

The turned floorplan was not routed, so its grid connection (IR drop at the
maps) and DRC were not judged.
