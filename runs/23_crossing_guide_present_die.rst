Crossing guide on the 333.7 x 167.2 um die
==========================================

Run 15 tried the crossing FIFOs' placement guide on the trial die and kept
none of its three forms. This run tried the last of them (trial 3: the
unit's registers, the unnamed cells that serve them alone, and the registers
that drive the FIFOs' write data) on the present die, to see whether the
unit can be held east of the map macros, beside the remap and the client
table, as the plan's west-to-east order asks. It cannot: placement wire
length doubled and global routing overflowed across a third of the die.
The layout keeps the guide off.

Method
------

The flow of commit ``ddaedbe`` ran in a work folder of its own from run 21's
synthesized netlist, on 8 threads, from the floorplan to global routing, with
two changes that were not committed:

- ``FGU_XCROSS_GUIDE_WIDTH = 41`` in the flow settings, so that the band runs
  from 4.32 um east of map copy 1 (x 291.68 um) to 0.8 um short of the core's
  east edge (x 332.68 um), over the whole core height.
- The band's check in ``flow/unit_guides.tcl`` let the client-table SRAM
  (x 301.45 um) stand inside the band. The present die leaves 46 um east of
  the maps, and a band that stops short of that SRAM would be 9.8 um wide.

The guide took 6,417 registers of ``u_egress.u_xcross``, 13,940 cells that
serve them alone and 144 write data registers: 20,501 instances with
3,442 um2 of cells, about 55% of the band's free area.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 21, no guide
     - Guide on
   * - Global placement HPWL (um)
     - 676,100
     - 1,416,104
   * - Legalized HPWL (um)
     - 726,282
     - 1,486,975
   * - Cell area after placement repair (um2)
     - 9,273
     - 9,708
   * - Overflow of the first routes
     - 51,091 tracks on 18,069 edges
     - 645,396 tracks on 103,145 edges
   * - Overflow after the router's iterations
     - 1 track on 1 edge (none after the repairs)
     - 464,499 tracks on 148,401 edges
   * - Global-route wire length (um)
     - 886,819
     - 1,976,980

Global routing stopped with GRT-0116 and the router's summary:

.. code-block:: text

   Tightest area (283.9, 9.1) (286.1, 11.4) um: 1072% of what detailed routing can fill; 28.9% of the die is above 100%.

The share of each unit's registers east of the maps (x over 287.4 um) and
their mean x, on the placed database:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Unit
     - Run 21, no guide
     - Guide on
   * - Crossing FIFOs (6,417)
     - 4.5%, x 165.2 um
     - 99.7%, x 305.8 um
   * - Remap (794)
     - 35.3%, x 252.7 um
     - 18.4%, x 247.5 um
   * - Client table logic (314)
     - 43.6%, x 264.2 um
     - 0.3%, x 213.4 um
   * - Reply queue (522)
     - 0.0%, x 185.5 um
     - 0.0%, x 222.1 um
   * - Reader (856)
     - 0.0%, x 207.2 um
     - 1.9%, x 215.5 um

Cause
-----

With the band filling the whole area east of the maps, the remap and the
client table's logic found no room beside the FIFOs and moved west of the
maps, further than without the guide. The FIFOs' 16 heads (1,152 bits) then
cross the maps to the remap, and the client table's SRAM pins cross back to
its logic, where without the guide only the remap's output and the 144-bit
write data cross. On the trial die (run 15) the band left 50 um east of it
to the remap, and wire length rose by 28%; here it leaves none.

The crossing is the largest unit (3,442 um2 with its multiplexers) and the
area east of the maps holds the client table SRAM and the east port
registers as well, so the unit fits there only if the remap does not. The
placer's own choice, the FIFOs and most of the remap west of the maps beside
the reader, crosses the maps with the narrowest bus. The finding stays open
in the README, with this run and run 15 as its attempts.

Not run
-------

The trial stopped at global routing, so no timing after routing, IR drop or
DRC was judged for it.
