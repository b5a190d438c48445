M7 pads in the grid and the closing sign-off run
================================================

This run rebuilt the layout from the floorplan with the M7 pads at the grid's
vias to M8 (commit ``76541b7``), ran the timing ECO, built the hand-off views
(commit ``64732f8``) and then the whole sign-off with ``--record`` (35
minutes on 12 cores).

Layout
------

The grid now holds 1,508 M7 pads of 0.16 um. Detailed routing ended with no
violation. Global routing left 10 gcell edges one track over their adjusted
capacity (2 in run 08), all with free tracks, at the lowest pins of bank
columns and map macros along the south edge and over the maps where the
grid's stacks cross the M8 straps. The ECO stage found the hold margin short
at FF and added 1,337 buffers and resized 113 cells:

.. code-block:: text

   check  scene               WNS before   WNS after
   setup  slow                     63.32       62.68
   hold   fast                     10.88       17.78
   router violations                               0

Sign-off
--------

.. code-block:: text

   FAIL  drc          3 of 4 items passed
         fail pending/rule/V7.M7.EN.1: nothing fails under the pending row fgu:drc:rule/V7.M7.EN.1: remove the row
         note: the deck ran on 126 of the die's 630 windows; --seed draws others
   OPEN  goals        2 of 3 items passed
         fail die_area_um2: 58482 (at most 55800)
   SIGNOFF FAIL fgu (not signed off): 27 passed; failed: drc; open: goals

The V7.M7.EN.1 markers are gone (60 sampled in run 08, none now), and the one
failed item is the pending row that no longer has a marker under it, which
was then removed. Every other check passed, among them slack, clocks,
electrical, parasitics, power, ir, gatesim, mutants, coverage, equiv, rtl,
lvs, routing, crossings, sdc, constrained, exceptions and rebuilt.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Item
     - Run 08
     - Run 09
   * - DRC V7.M7.EN.1 (sampled windows)
     - 60
     - 0
   * - Static IR drop, VDD
     - 2.53%
     - 2.83% (19.8 mV at (67.3, 164.7))
   * - Static IR drop, VSS
     - 2.18%
     - 2.53% (17.7 mV at (81.7, 75.3))
   * - Worst setup slack (all modes and corners)
     - +70.1 ps
     - +66.6 ps
   * - Worst hold slack (all modes and corners)
     - +14.6 ps
     - +17.6 ps
   * - Power (func, TT, workload)
     - 96.52 mW
     - 96.54 mW
   * - Global-route overflow
     - 2 edges
     - 10 edges

The drop rose by 0.3% on both rails. The worst points are cells near the
north edge and in the middle of the west half, not the new pads; the rest of
the grid did not change, so the difference comes from the placement of the
new repair buffers and the drop stays under 3%.

Worst slack per mode and corner (ns), from the hand-off summary:

.. code-block:: text

   mode     corner      setup       hold
   func     SS       0.066584   0.046818
   func     TT       0.351996   0.029426
   func     FF       0.425679   0.017589
   shift    SS       0.191126   0.046818
   shift    TT       0.406516   0.029426
   shift    FF       0.529667   0.017589
   capture  SS       0.066584   0.046818
   capture  TT       0.351996   0.029426
   capture  FF       0.496951   0.017589

The worst setup path at SS is the receive CRC of lane 1, from ``input_block``
through the CRC tree to ``lane_crc_term`` in ``rx_ingress``. The worst hold
paths are scan inputs between neighbouring ``demap`` registers
(``event_hit`` to ``event_frame``/SI), which the ECO's 15 ps hold margin
covers.

Project checks on this layout
-----------------------------

.. code-block:: text

   Clock report: PASS, skew at most 80.0 ps and insertion at most 350.0 ps in every domain and corner
   PASS  SLVT share 0.64% of 62326 cells, limit 32.0%
   scan: all 40 chains flush, 316 to 332 registers, 12801 in all
   scan-flush-fault: the injected fault swap failed the flush as it must
   OPEN  utilization  51.25 % (cells and taps 9474 um2, SRAMs 19765 um2, core 57052 um2), target 54.0 +- 0.5

Without the pending list, the floorplan check fails on this trial die as it
must (``python3 scripts/check_floorplan.py`` with no ``--pending``, exit 1):

.. code-block:: text

   FAIL  utilization  51.25 % (cells and taps 9474 um2, SRAMs 19765 um2, core 57052 um2), target 54.0 +- 0.5

Congestion
----------

Two tries at the overflow were made at global routing alone, each judged
there and not kept:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Change
     - Overflow after global routing
   * - None (this run)
     - 10 edges, 1 track each
   * - M4 reserve cut from 25% to 15% (run 08's layout)
     - 3 edges, moved to other macro pin ends
   * - No track reserve over the SRAMs (M5 to M7) and in the die margin
       below the core (``set_global_routing_region_adjustment``)
     - 1,638 edges; stopped after global routing

The second reading suggests that the region command does not set the
reserve as the layer command does. The overflow stays open.

Not judged
----------

The DRC deck ran on its sample of 126 windows. The congestion overflow is not
a sign-off check.
