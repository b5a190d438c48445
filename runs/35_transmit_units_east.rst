Every transmit unit east of the maps
====================================

The layout picture shows the crossing FIFOs, the remap and the reply queue
west of the map macros, in the bank columns and the reader channel, and the
area east of the maps nearly empty, against the plan's west-to-east order
(the crossing after the maps, then the remap, the client table and egress
at the east edge). Runs 15 and 23 guided the crossing alone and kept
nothing. This third attempt put every transmit unit east of the maps. It
reached the placement that the plan asks for, with less wire and fewer nets
across the maps than run 21, and it routed and met timing in every mode,
but the core clock's insertion in capture came to 351.9 ps at SS, over the
350 ps target. The layout keeps run 21's placement.

Method
------

Each trial ran in a work folder of its own from run 21's synthesized
netlist, on 6 to 12 threads, with the guide script and settings that commit
``550b957`` added for these trials, and with each trial's values written
into a copy of the flow settings that was not committed. Each was judged at
placement with ``make unit-spread``, which gives each unnamed cell the unit
that most of its neighbours belong to and counts the nets with pins on both
sides of the maps. The figures of run 21 come from its own placed DEF.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - Trial
     - Settings
     - Result
   * - a
     - ingress area 22 um, reader channel 18 um (maps 20 um west); band
       65 um wide east of the maps for the registers of the crossing, the
       remap, the reply queue and the client table, with the cells that
       serve them alone (``FGU_XCROSS_GUIDE_UNITS``, members ``served``)
     - 7,938 nets across the maps (run 21: 634); judged at placement
   * - b
     - as a, with the port strips 4 um wide instead of 12 um
       (``FGU_PORT_STRIP``), ingress area 14 um, reader channel 12 um (maps
       38 um west), band 75.8 um, from 4.32 um east of the maps to the east
       port strip
     - 9,741 nets across the maps; judged at placement
   * - c
     - as b, placement density 0.70 instead of 0.60
     - 9,405 nets across the maps; judged at placement
   * - d
     - as b, with every unnamed cell that most of its neighbours tie to
       the four units in the band (members ``connected``): 7,900 registers,
       22,628 other cells and the 144 write data registers
     - 417 nets across the maps; core clock tree of seven levels, insertion
       347.9 ps at SS on estimated wires (run 21: 303.0 ps, five levels)
   * - e
     - as d, with the tree builder's slew aim at the registers raised from
       37.5 to 50 ps (the layout tool's option, tools/README.rst)
     - routed and timed, see below; six levels, 332.1 ps on estimated wires
   * - f
     - as e, with the band cut by clock domain (``FGU_XCROSS_GUIDE_SPLIT``):
       17,735 cells of the core clock's side (3,103 of 5,022 um2) in
       x 253.7 to 300.5 um next to the maps, the transmit side east of them
     - 710 nets across the maps; six levels, 339.3 ps on estimated wires;
       global routing left one gcell edge over capacity, at x 75.2 um in the
       channel over the north banks, and stopped

Trials a to c failed for one cause. Global placement keeps every cell that
is not a member of a region out of it, and the FIFOs' read multiplexers
were not members: their select lines come from the read pointers' decode,
which fans out to 144 cells, so they neither serve the units alone nor are
served by them alone. They were placed west of the maps, beside the band,
and every read bit crossed the maps. Placement density was not the cause
(trial c). Trial d took them in by connection and put 99.9 to 100% of each
transmit unit's area east of the maps.

Trial e
-------

Placement, on the same die and with the same cells:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 21
     - Trial e
   * - Legalized HPWL (um)
     - 711,311
     - 623,471
   * - Nets across the maps
     - 634
     - 417
   * - Crossing FIFOs' area east of the maps
     - 4.6%
     - 99.9%
   * - Remap, reply queue, client table east of the maps
     - 22.5%, 0.0%, 46.2%
     - 100%, 100%, 100%
   * - Overflow of the first global routes
     - 51,091 tracks on 18,069 edges
     - 34,813 tracks on 11,487 edges
   * - Overflow after the full route
     - none
     - none
   * - Global-route wire length (um)
     - 886,819
     - 807,130
   * - Detailed routing violations
     - 0
     - 0

.. image:: ../doc/images/trial_35_layout.png
   :alt: Routed layout of trial e
   :width: 100%

``flow/picture.tcl`` drew the picture from trial e's routed DEF, with the
same colours as the README's: the crossing FIFOs (cyan), the remap (red),
the reply queue (magenta) and the client table (dark green, around its
SRAM) fill the area east of the maps, and the ingress units (green) and the
reader (yellow) stand in the bank columns and the reader channel. The bank
columns' free halves under the north banks and the ingress area are now
nearly empty: the cells fill about a quarter of the core's area that the
SRAMs leave free.

The flow's timing of the routed layout, before any ECO, met in every mode:
setup +104.5 ps at SS, hold +11.0 ps at FF (run 21's ECO summary: +72.2
and +17.7 ps after the ECO).
The clock report on the routed layout with its extracted parasitics
(``scripts/clock_report.tcl``, as ``make clock-report``):

.. code-block:: text

   domain    port      corner   registers      min     mean      max     skew  result
   occ_core  clk_core  slow          9818    290.5    298.1    306.2     15.7  PASS
   occ_tx    clk_tx    slow          2987    222.8    228.4    232.0      9.3  PASS
   capture:
   occ_core  clk_core  slow          9818    336.2    343.7    351.9     15.7  FAIL insertion over 350.0
   occ_tx    clk_tx    slow          2987    270.0    275.6    279.3      9.3  PASS

Run 21 gives 279.7 and 284.2 ps in functional mode and 334.5 and 330.3 ps
in capture (runs 21 and 32).

Cause
-----

The FIFOs' storage is written by the core clock, which enters at the west
edge. With the storage east of the maps, 5,212 of the core clock's 9,818
registers stand in the east quarter of the core (run 21: 252 east of the
maps), and the tree builder gave the core tree six levels of buffers where
run 21's even spread had five. Every branch is balanced to the latest one,
so the whole domain moved 26 ps later in functional mode: in the trial
without BUFx8, the latest registers in capture were configuration registers
at x 140 um, in the bank columns, not the storage at the east edge. In capture each
register's clock also passes the controller's pulse gate and scan
multiplexer, 45 ps more, and the latest registers reach 351.9 ps. The
transmit tree, now all east, came 52 ps earlier.

Tried on trial e's placement, each from the clock tree on:

.. list-table::
   :header-rows: 1
   :widths: 52 48

   * - Change
     - Core insertion in capture, SS
   * - Slew aim 37.5 ps (trial d), seven levels
     - not routed; 347.9 ps in functional mode on estimated wires
   * - Slew aim 65 ps, six levels
     - not routed; the tree's own latency rose by 19 to 27 ps, and setup
       failed by 72.9 ps after the tree
   * - Wider wires on every level of the tree above the leaves
     - 352.1 ps
   * - No BUFx8 in the tree
     - 351.9 ps (skew 25.1 ps)
   * - Only BUFx16f and BUFx24 in the tree
     - 355.2 ps
   * - The band cut by clock domain (trial f)
     - six levels, 339.3 ps in functional mode on estimated wires; one
       gcell edge over capacity
   * - Every buffer of the core tree one size up by an ECO step on the
       routed layout (not committed)
     - 370.0 ps: the larger buffers' input load slowed the levels above
       them, and the skew grew to 31.3 ps

None took the sixth level out; the tree settings trade a few ps either way
and the larger buffers made it later, so no setting was kept.

Result
------

The plan's order puts the crossing FIFOs' storage, written by the core
clock, at the end of the core far from the core clock's pin, and with this
tree builder that costs one level of the core tree: the capture insertion
then misses the target by 1.9 ps, where run 21 holds it with 15.5 ps to
spare. The layout keeps run 21's placement, and the finding stays open in
the README with runs 15, 23 and this run as its three attempts. The
settings of trial e are in ``flow/config.mk``'s guide settings and the
port strip setting of commit ``550b957``, so a later flow with a shallower
core tree can take it up.

Not run
-------

Trial e had no ECO, and no sign-off check ran on it: IR drop, DRC, LVS,
the scan chains and every project check but the clock report were not
judged.
