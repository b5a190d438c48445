First routed layout
===================

The flow was extended from placement through clock trees, timing repair,
global and detailed routing, fill and the GDS merge, on the trial die of
342 x 171 um with the RTL of the reader fix.

Clock trees
-----------

Both trees start at the controllers' outputs beside their clock pins. With
LVT buffers the core tree, which spans the die from the west edge, put its
latest registers 20 to 45 ps over the 350 ps insertion target at SS. The
trees are therefore built of SLVT buffers (397 cells, 0.65% of the cells),
while every other step stays barred from SLVT. The SRAM clock pins are taken
off before the tree is built and each gets its own buffer beside the nearest
leaf buffer afterwards, so they sit within 22 ps of the registers' mean.

.. code-block:: text

   domain    port      corner   registers      min     mean      max     skew  result
   occ_core  clk_core  slow          9818    284.4    296.7    313.2     28.8  PASS
   occ_core  clk_core  fast          9818    173.0    183.2    194.8     21.8  PASS
   occ_tx    clk_tx    slow          2987    244.5    250.1    255.2     10.7  PASS
   occ_tx    clk_tx    fast          2987    147.2    151.5    158.3     11.0  PASS

Routing
-------

The platform's capacity cut of a quarter on M6 left about 230 gcell edges
over capacity at global route, over the SRAMs, where M6 is the only
horizontal layer above the macros' obstructions. With M6 given nearly all
its tracks, 6 gcell edges stay over the adjusted capacity, at SRAM pin edges
and under the south pins, and detailed routing ends with no violation.
An unbuffered ``scan_clk`` had a 200 ps edge, which cost 1 ps of shift-mode
output hold at ``scan_out[11]``; it now has a buffer trunk.

Timing
------

.. list-table::
   :header-rows: 1

   * - Figure (ps)
     - After the clock tree (estimated wires)
     - After routing (extracted)
   * - Setup WNS at SS, occ_core / occ_tx
     - +52 / +46
     - +79 / +13
   * - Hold WNS at FF, occ_core / occ_tx
     - +10 / +10
     - +13 / +13
   * - TNS
     - 0
     - 0

The transmit domain's worst path is the remap's CRC chain. ``make final``
takes about 9 minutes on 8 threads and peaks at 10 GB. The whole sign-off
run on this layout is recorded in run 04.
