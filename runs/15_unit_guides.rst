Placement guide for the crossing FIFOs
======================================

The layout picture of run 13 shows the crossing FIFOs' registers
(``u_egress.u_xcross``, 2,339 um2, the largest unit) split between the bank
channels west of the map macros (1,102 um2) and the area east of them
(1,237 um2), with empty regions in the south-west and north-east. These
trials steered the unit into one band east of the maps during global
placement, to place it beside the remap that reads it, and judged each at
global routing. None was kept: each gave more nets across the maps and more
overflow than the placer's own spread.

Method
------

``flow/unit_guides.tcl`` puts the unit's registers into a region 46 um wide,
4.32 um east of map copy 1 (x 246 to 292 um), for the two global placement
steps, and ``flow/release_guides.tcl`` removes it after global placement, so
that legalization, the clock tree and repair treat the cells as free. Each
trial ran from the floorplan to global routing in a work folder of its own
with ``FGU_XCROSS_GUIDE_WIDTH=46``, on 7 or 8 threads, from the synthesized
netlist of run 13. Trial 3 is the script of commit ``81baae3``; trials 1
and 2 ran earlier states of it, without the cells or registers that the
later trials add.

The map macros stand the full height of the core, so every net between the
two sides crosses them on M6 or in the die margin below them. The count of
such nets is the figure that decides, next to the overflow.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 14 14 14

   * - Layout
     - Placement HPWL (um)
     - Nets across the maps
     - Overflow of the first routes (tracks)
     - Overflow before detailed routing
     - Worst setup at global routing (ps)
   * - Run 13, no guide
     - 611,878
     - 744
     - 57,233
     - 1 edge
     - +40.0
   * - 1a: registers only
     - 1,614,507
     - (stopped)
     - (stopped)
     - (stopped)
     - (stopped)
   * - 1b: as 1a, banks 16 um west
     - 870,156
     - (stopped)
     - (stopped)
     - (stopped)
     - (stopped)
   * - 2a: registers and the unnamed cells that serve them alone
     - 914,717
     - 2,147
     - 127,820
     - 80 edges
     - -0.8
   * - 2b: as 2a, banks 16 um west
     - 715,606
     - 358
     - 51,609
     - 610 edges
     - +79.0
   * - 3: as 2a, with the write data registers
     - 781,218
     - 1,437
     - 101,812
     - 4 edges
     - +56.6

Nets across the maps are counted on the database after the clock tree,
as nets with pins both west and east of the two macros. Trials 1a and 1b
were stopped after global placement.

- Trial 1 guided only the named registers. The multiplexers in front of
  and behind them, which carry no unit name after synthesis, were placed
  outside the band, and wire length rose by 164%.
- Trial 2 added every unnamed cell whose loads, or whose drivers, are all
  in the unit (two rounds, 13,940 cells). The buffer trees of the buffer's
  read response, whose 144 bits each load 32 FIFO entries, were rooted at
  the response registers beside the banks and crossed the maps several
  times a bit: 2,147 nets crossed them, and the die margin under the maps
  overflowed. With the banks 16 um further west (``FGU_INGRESS_WIDTH=30``)
  the maps had only 358 nets across them, but the band's east edge, where
  the FIFOs' 1,152 head registers meet the remap, overflowed along its whole
  height (610 edges at x 270 to 280 um).
- Trial 3 put the read-response registers (128) and the reader's entry
  fields (16) into the band as well, so that each bit crosses once. Nets
  across the maps fell to 1,437, still twice run 13's, and 4 gcell edges
  were left over after the repairs.

Narrower ingress area
---------------------

The south-west region that the picture shows empty lies in the ingress area
west of the first bank column, 46 um wide, of which the port registers' strip
and the core controller's anchor take 20 um. Two more trials, without the
guide, narrowed it with ``FGU_INGRESS_WIDTH`` (flow of commit ``ee12ec8``)
and moved every SRAM west by the difference, giving the east of the maps
that much more room:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Ingress width
     - Placement HPWL (um)
     - Overflow before detailed routing
     - Worst setup at global routing (ps)
   * - 46 um (run 13)
     - 611,878
     - 1 edge
     - +40.0
   * - 30 um
     - 612,002
     - 3 edges
     - +68.1
   * - 24 um
     - 595,482
     - 1 edge
     - +71.8

Every edge left over in the three layouts but one lies in the same gcell row,
y 5.13 to 5.70 um, at the pin edge of a map macro. That row holds the M6
pads of the via stacks that join the macros' M5 stripes to the first M8
strap, and the nets of the lowest cell rows above the keep-out cross the maps
in it. The narrower ingress area saved 2.7% of wire at 24 um and did not
clear the overflow, so the layout keeps 46 um, whose timing, IR drop and
DRC passed sign-off in runs 13 and 16.

Result
------

The guide stays in the flow, off (``FGU_XCROSS_GUIDE_WIDTH = 0``); with it
off, the floorplan and placement equal run 13's. The unit's split is the
placer's answer to a wall of SRAM across the data path. It splits by
payload bit, not by path: in run 13 the entries and head registers of bits
32 to 63 and 96 to 127 lie mostly west of the maps, beside the
read-response registers of those bits, those of bits 0 to 31 and 64 to 95
mostly east, and the 16 entry fields all east. The empty regions follow
from the trial die, whose core holds 2.4 times the free area that the cells
need at the placement density of 0.60. The layout keeps the placement of run 13, and the picture's
finding stays open in the README.
