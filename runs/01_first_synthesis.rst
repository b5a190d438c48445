First synthesis at full size
============================

The whole RTL was synthesized flat at the slow corner (SS, RVT and LVT cells,
1.0 GHz), with every register kept by name and the flops without a scan twin
barred, so that each register can become an SDFH cell after the floorplan.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - Registers
     - Cell area (um2)
     - Synthesis estimate at 1.0 GHz
   * - first synthesis, flow development
     - 47,531
     - 12,822
     - 7,277
     - met by 4 ps
   * - run 02 (registered table writes, reset synchronizer without bypass)
     - 52,634
     - 12,837
     - 7,363
     - met by 1 ps

Sizing
------

``FGU_SLOTS`` stays at 8. The cell count is 10% over the estimate of 48,000,
and the locked ceiling is 96,000. Fewer slots would come nearer the estimate,
but the sustained throughput of 625 blocks per 1000 core cycles is eight FGU
slots at 5 Gb/s, so six or seven slots cannot meet it. The RTL is written for
eight slots.

Cell area against the floorplan
-------------------------------

The SRAMs take 19,765 um2. At placement the cells and taps take 9,500 um2
(run 02). A 2:1 core at 54% utilization would then be 54,194 um2, or
329.2 x 164.6 um. That is lower than the 168 um column of two abutted buffer
banks and lower than the 166.6 um map macros, so the conflict that the design
review foresaw below about 10,900 um2 of cells and taps is real at this stage.
The trial die of 342 x 171 um stays until RTL freeze, when the outline is set
from the routed area, which grows with the clock trees and repair.
