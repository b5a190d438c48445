Client-table grid, timing ECO and a whole sign-off run
======================================================

This run rebuilt the layout on the trial die from the floorplan (commit
``c1e292f``, the client table's own macro grid), added the timing ECO stage
(commit ``3ddc152``) and ran the whole sign-off on the ECO's layout with
``--record`` (51 minutes on 10 cores).

Changes
-------

- The client table SRAM has a macro grid of its own, with M5 stripes
  0.216 um wide and 1.2 um apart, where the banks and maps keep 0.12 um at
  2.4 um. Its 1 mW came in through a few single-cut stacks before.
- ``make eco`` repairs the routed layout with a setup margin of 10 ps and a
  hold margin of 15 ps, and sign-off reads its variant.

Flow
----

Global routing left 2 tracks over on 2 gcell edges, both at the lowest and
highest pins of a bank column, where the router still had free tracks, and
detailed routing ended with no violation. A trial with M4 given 15% of its
tracks as reserve instead of 25% moved the overflow to 3 edges at other macro
pin ends, so it was not kept.

The ECO stage found 70 endpoints under its hold margin:

.. code-block:: text

   check  scene               WNS before   WNS after
   setup  slow                     63.73       63.27
   hold   fast                      6.57       15.87
   hold   shift_fast               11.17       15.87
   cells added                                  1620
   router violations                               0

Sign-off
--------

.. code-block:: text

   FAIL  ir           2 of 3 items passed
         fail pending/drop/VDD: nothing fails under the pending row fgu:ir:drop/VDD: remove the row
   OPEN  drc          3 of 4 items passed
         fail rule/V7.M7.EN.1: 60 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
         at (75.90, 94.61) in fgu, (70.90, 94.61) in fgu, (73.40, 86.09) in fgu and 57 more
   OPEN  goals        2 of 3 items passed
         fail die_area_um2: 58482 (at most 55800)
   SIGNOFF FAIL fgu (not signed off): 26 passed; failed: ir; open: drc, goals

Every other group passed: slack, clocks, electrical, parasitics, power,
gatesim, mutants, coverage, equiv, rtl, lvs, routing, crossings, sdc,
constrained, exceptions, rebuilt (the hand-off views) and the rest.

The static IR drop now passes on both rails. The worst VDD point is a clock
buffer at (78.6, 163.1), 17.7 mV (2.53%), and the worst VSS point 15.3 mV
(2.18%). The client table, 3.05% in run 06, is no longer the worst point.
Its pending row had to go, which is the one failed item.

Worst slack per mode and corner (ns):

.. list-table::
   :header-rows: 1
   :widths: 12 10 10 34 10 24

   * - Mode
     - Corner
     - Setup
     - Worst setup path
     - Hold
     - Worst hold path
   * - func
     - SS
     - 0.0701
     - ``input_block[57]`` to ``lane_crc_term[14]`` (rx_ingress CRC)
     - 0.0459
     - remap ``path4[4]`` to ``path4[3]`` (scan shift)
   * - func
     - TT
     - 0.3608
     - ``rx_slot[1]`` to ``input_slot[1]``
     - 0.0286
     - remap ``path4`` (scan shift)
   * - func
     - FF
     - 0.4164
     - ``rx_slot[1]`` to ``input_slot[1]``
     - 0.0146
     - remap ``tx_blk[103]`` to ``tx_blk[123]`` (scan shift)
   * - shift
     - SS / TT / FF
     - 0.2742 / 0.4775 / 0.5892
     - ``rx_slot[1]`` to ``input_slot[1]``
     - 0.0459 / 0.0286 / 0.0146
     - as in func
   * - capture
     - SS / TT / FF
     - 0.0701 / 0.3612 / 0.5009
     - as in func; at FF ``queue_valid[0]`` to a bank's ``ce_in``
     - 0.0459 / 0.0286 / 0.0146
     - as in func

The worst setup path is the receive CRC on lane 1 of the ingress, from the
input register through the CRC tree; the worst hold paths are scan shift
paths between neighbouring remap registers, which the hold margin of the ECO
covers.

DRC cause
---------

The markers sit at the ends of the via arrays that take the M5 stripes up to
the M8 straps. The technology's via rule from M7 to M8 gives M7 no enclosure,
and M7 is not a layer of the grid, so in those stacks M7 was exactly as wide
as a V7 cut (32 nm). Each cut then has less than 11 nm of M7 on both pairs of
sides. Keeping M7 at the minimum width (run 05, 34 markers) or not (run 06
onwards) makes no difference, because an M7 pad as wide as the 0.12 um M5
stripe is not one of the widths that the M7 width table allows.

The fix that follows (``flow/pdn_pads.tcl``, after the grid) widens M7 to
0.16 um at every via from M7 to M8, the narrowest width above the minimum in
the width table, which gives each V7 cut 64 nm on its east and west sides.

Not judged
----------

The DRC deck ran on 126 of the die's 630 windows, as sign-off samples them.
The congestion overflow above is not a sign-off check and stays open.
