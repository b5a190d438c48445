Every transmit unit east of the maps, with the core clock as two trees
======================================================================

Run 35 put every transmit unit east of the map macros, in the plan's
west-to-east order, and the layout routed and met timing, but the core
clock's insertion in capture came to 351.9 ps at SS, over the 350 ps
target; run 37 found the cause in the depth of the whole core tree, not in
a few late branches. This fourth attempt on the placement finding took the
cause out in the clock tree stage. The layout of this run replaces run
21's: every transmit unit stands east of the maps, and the core clock
reaches its latest register at 294.9 ps in functional mode and 340.2 ps in
capture at SS.

Cause
-----

The tree builder roots a clock's tree at the centroid of its registers and
runs a trunk there from the driver. On trial e's placement the core
controller stands at the west edge (x 11 um), and 5,212 of the core clock's
9,818 registers stand east of the maps, so the tree's first branching point
lay at x 152.7 um, and its three branches went to x 67.8, 178.1 and
267.8 um (the tree before routing, on the netlist of run 37's trial e). The
clock of every west register ran east to the centre of the die and came
back, and since every branch is balanced to the latest, the whole domain
paid for the longest way plus the detour: six levels of buffers, where run
21's even spread of registers had five.

Method
------

Each trial started from the placement of run 35's trial e, in a work folder
of its own, with the tree builder's options of that trial (``-max_skew 50
-max_slew 50``). Trials were judged at the clock tree stage, on estimated
wires, with ``make clock-report`` (``CLOCK_STAGE=4_cts``, the latest
register at SS, in ps); on estimated wires the figures lie about 25 ps
above the routed ones (trial e: 332.1 against 306.2 ps in functional mode;
this run's layout: 319.8 against 294.9 ps). Trials on two netlists ran:
the frozen RTL's, and one with a controller of one cell fewer in the
capture path (see below).

The change kept
---------------

``flow/pre_cts.tcl`` splits the core clock's registers at x = 215 um
(``FGU_CORE_TREE_SPLIT``), over the first map copy (x 208.7 to 229.0 um),
so that the registers west of the maps form one group (4,606 registers)
and those east of them the other (5,212), hangs each group on a BUFx16f
beside the controller, and has the tree builder build a tree on each. Each tree is rooted at its own centroid: the west tree first
branches at x 100.4 um, and the east tree's trunk runs straight to x
286.1 um. The builder balances each tree on its own, and the west tree is
the shorter (158 to 174 ps from its buffer, against 205 to 210 ps for the
east tree, by the builder's estimate), so one BUFx4 in front of the west
buffer (``FGU_CORE_TREE_WEST_DELAY``) delays it. Without that buffer the
registers of the two trees lay about 48 ps apart, the hold repair after the
tree inserted 1,716 buffers instead of 636, and global routing left one
gcell edge one track over capacity (trials on the second netlist); with it,
the core skew is 16.6 ps at SS on the routed layout.

Trials
------

.. list-table:: Frozen RTL's netlist (the netlist of this run)
   :header-rows: 1
   :widths: 46 18 18 18

   * - Clock tree
     - Functional
     - Capture
     - Skew
   * - One tree (trial e), estimated
     - 332.1
     - 377.8
     - 13.6
   * - Split at 215 um, no delay, estimated
     - 328.3
     - 373.9
     - 51.5
   * - Split at 215 um, one delay buffer, estimated
     - 319.8
     - 365.4
     - 22.4
   * - The same, routed, after the ECO
     - 294.9
     - 340.2
     - 16.6

.. list-table:: Netlist with a one-cell clock selector in the controller (not kept)
   :header-rows: 1
   :widths: 46 18 18 18

   * - Clock tree
     - Functional
     - Capture
     - Skew
   * - One tree, routed, after the ECO
     - 352.9
     - 360.3
     - 16.8
   * - One tree, estimated
     - 389.3
     - 396.2
     - 14.3
   * - One tree, root buffer BUFx16f (``-root_buf``), estimated
     - 385.8
     - 392.8
     - 13.2
   * - One tree, ``-distance_between_buffers 150``, estimated
     - 389.3
     - 396.2
     - 14.3
   * - Split at 165 um, estimated
     - 354.6
     - 361.4
     - 87.2
   * - Split at 200 um, estimated
     - 347.3
     - 354.1
     - 48.6
   * - Split at 215 um (230 um the same), estimated
     - 341.5
     - 348.3
     - 47.9
   * - Split at 255 um, estimated
     - 375.1
     - 381.9
     - 62.0
   * - Split at 215 um, then the tree repair step (``repair_clock_tree
       -no_timing``), estimated
     - 341.5
     - 348.3
     - 47.9
   * - Split at 215 um, west buffer placed at x 120 um, estimated
     - 406.8
     - 413.3
     - 27.0
   * - Split at 215 um, west buffer placed at x 170 um, estimated
     - 470.3
     - 476.8
     - 46.3
   * - Split at 215 um, one delay buffer, estimated
     - 332.6
     - 339.5
     - 19.0
   * - Split at 215 um, two delay buffers, estimated
     - 351.4
     - 358.1
     - 23.4
   * - Split at 215 um, no delay buffer, routed
     - global routing left one gcell edge over capacity; the flow stopped
     -
     -
   * - Split at 215 um, one delay buffer, routed, after the ECO
     - 306.6
     - 313.9
     - 10.3

The second netlist replaced the controller's two clock multiplexers by one
AND-OR cell (AO222x2) with its selects decoded from ``test_mode`` and
``scan_en``, so that the capture clock passes the pulse gate and one cell.
It took 19 ps off the controller in capture and added 16 ps in functional
mode (the port's slow edge through the larger cell), and the single tree
that the builder made from it came out 29 ps later than trial e's. With the
split and the delay buffer, the frozen RTL holds the target in capture by
9.8 ps, so the RTL change, which the freeze allows only for a miss, was not
made. Moving the west buffer away from the controller left the
controller's output to drive the wire to it unbuffered, and every branch
came later.

Layout
------

Run 35's trial e settings are committed in ``flow/config.mk`` (ingress area
14 um, reader channel 12 um, port strips 4 um, a 75.8 um band east of the
maps for the crossing, the remap, the reply queue and the client table
with the cells tied to them by connection) and the slew aim of 50 ps in
``tools/tools.mk``. ``make eco FLOW_THREADS=8`` at commit ``65b5074`` built
the layout from synthesis in 6.5 minutes, and a build in another work
folder on 7 threads gave the same GDS (sha256 ``d72a8797a1fafaa2``).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Run 21
     - This run
   * - Legalized HPWL (um)
     - 711,311
     - 639,734
   * - Nets across the maps (``make unit-spread``)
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
     - 35,677 tracks on 11,680 edges
   * - Overflow after the full route
     - none
     - none
   * - Global-route wire length (um)
     - 886,819
     - 832,226
   * - Detailed routing and ECO routing violations
     - 0
     - 0
   * - Utilization at placement (``make check-floorplan``)
     - 52.70%
     - 52.55%

The ECO added 1,254 cells and resized 44. Its summary at SS, in ps: setup
WNS +49.10 after the ECO (run 21: +72.24), hold at FF +17.90 (+17.69).
The worst setup path after the ECO is captured by the transmit clock
(+49.10 ps); the core clock's worst is +82.49 ps. See the sign-off section
for the paths.

The clock report on the routed layout with its extracted parasitics:

.. code-block:: text

   domain    port      corner   registers      min     mean      max     skew  result
   occ_core  clk_core  slow          9818    278.2    289.2    294.9     16.6  PASS
   occ_core  clk_core  fast          9818    166.5    177.4    185.0     18.5  PASS
   occ_tx    clk_tx    slow          2987    223.9    229.0    231.9      8.1  PASS
   occ_tx    clk_tx    fast          2987    123.7    129.6    133.3      9.6  PASS
   capture:
   occ_core  clk_core  slow          9818    323.6    334.5    340.2     16.6  PASS
   occ_core  clk_core  fast          9818    189.8    200.7    208.3     18.5  PASS
   occ_tx    clk_tx    slow          2987    271.1    276.2    279.1      8.1  PASS
   occ_tx    clk_tx    fast          2987    147.6    153.6    157.2      9.6  PASS

.. image:: ../doc/images/fgu_layout.png
   :alt: Routed layout of run 38
   :width: 100%

``make picture`` drew the README's picture from this layout: the crossing
FIFOs (cyan), the remap (red), the reply queue (magenta) and the client
table (dark green, around its SRAM) fill the area east of the maps; the
ingress units (green) and the reader (yellow) stand in the bank columns
and the reader channel.

Sign-off
--------

The hand-off views of this layout were committed (``make handoff-views``,
commit ``c354400``), and the whole sign-off ran with ``--record`` on
that commit (``signoff run signoff/fgu.toml --record -j 7``, 20.5 minutes,
beside the two ATPG runs):

.. code-block:: text

   PASS  rebuilt      13 of 13 items passed, 2 s
   PASS  lvs          7 of 7 items passed, 190 s
   PASS  equiv        6 of 6 items passed, 196 s
   PASS  bench        17 of 17 items passed, 555 s
   PASS  power        5 of 5 items passed, 604 s
   PASS  coverage     3 of 3 items passed, 625 s
   PASS  electrical   19 of 19 items passed, 634 s
   PASS  slack        60 of 60 items passed, 636 s
   PASS  ir           2 of 2 items passed, 844 s
   PASS  gatesim      24 of 24 items passed, 876 s
   PASS  clocks       18 of 18 items passed, 1123 s
   PASS  mutants      2 of 2 items passed, 1210 s
   PASS  drc          3 of 3 items passed, 1224 s
         note: the deck ran on 116 of the die's 578 windows; --seed draws others
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS fgu: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every check passed. The worst paths per mode and corner (slack in ps):

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - Check
     - Slack
     - Path and cause
   * - setup, func and capture, SS
     - +59.3
     - ``u_egress.u_remap.path4[4]`` to ``crc[6]``: the remap's CRC over a
       block, within the transmit clock (run 21: +81.3 ps on a remap path
       too); the remap now stands at the east edge, under the transmit
       tree's latest leaves
   * - setup, func and capture, TT
     - +356.1
     - receive CRC term in ``u_rx_ingress``
   * - setup, func FF; shift SS, TT, FF
     - +417.7; +287.5, +486.0, +595.9
     - ``rx_slot[2]`` to its input register, the port's budget
   * - setup, capture, FF
     - +474.3
     - a buffer bank's read data to ``rd_rsp_data``
   * - hold, every mode, FF
     - +17.6
     - ``u_core_ctrl.u_cfg.write_operand[4]`` to a scan input of
       ``islot_ctx[18]``, one chain step; the ECO repairs hold to a margin
       of 15 ps
   * - hold, every mode, SS and TT
     - +44.1, +28.9
     - a scan step in ``u_demap``

The other figures: static IR drop 1.40% on VDD (9.83 mV) and 2.51% on VSS
(17.5 mV), both under 3%; power 95.88 mW in functional mode at TT on the
workload (run 21: 97.35 mW); coverage 98.9% of lines and 97.0% of branches
and 30 of 30 and 20 of 20 mutants caught, as before, since the RTL did not
change; no DRC marker beyond a stock block's in the 116 windows drawn.
``runs/signoff.csv`` changed in five figures: cell area 9,624.86 um2
(9,596.77), wire length 697,141 um (746,563), power, setup and hold.

Project checks
--------------

.. code-block:: text

   check-floorplan   outline 333.700 x 167.200 um, 1.996:1; utilization 52.55% (open,
                     pending); SRAMs, pins (east 148, south 86, west 146), 40 chains of
                     316 to 332 registers, signals M2 to M7: pass
   check-slvt-final  SLVT 0.46% (287 of 62,509 cells, clock tree buffers only): pass
   check-die-bounds  all 44 GDS layers inside the die: pass
   equiv             placed netlist equal to the RTL (functional mode): pass
   scan-flush        all 40 chains flush, 12,801 registers: pass; the injected
                     swap fails as it must
   atpg              stuck-at: 86.94% of 429,264 modelled pin faults detected, test
                     coverage 92.63% (99.87% without the SRAM-blocked faults),
                     2,359 patterns, every pattern simulated, no mismatch; the
                     flipped bit fails as it must
   atpg-transition   75.79% of 429,264 modelled pin faults detected (launch on
                     capture with the double pulse), test coverage 85.09% (99.74%
                     without the blocked faults), 7,658 patterns, every pattern
                     simulated, no mismatch (29 minutes on 4 threads); the
                     flipped bit fails as it must
   shift-power       10.50 mW at TT (4.79 mW of it the SRAMs'), 262,260 pins
                     annotated: pass
   integration-trial four blocks from the committed views: 1,520 of 1,520 block
                     pins reached, no router violation, every M9 supply strap
                     covered by the top's grid
   integration-timing worst slack of the shim, block, reset and test interfaces
                     +19.9 ps (hold, func, FF), every mode and corner met

The stuck-at figures against run 31 on run 21's netlist (87.17% of 431,888,
2,343 patterns) and the transition figures against run 34 (76.12%, 7,728
patterns) moved by the new netlist's repair cells and placement; the scan
flops, chains and protocol are the same. The four-block trial's worst
slack fell from +31.9 ps (run 29) to +19.9 ps, a hold path at FF.

DRC draws
---------

Twelve more draws of the deck on this layout's GDS, ``--only drc --seed 1``
to ``--seed 12`` at ``-j 3`` or ``-j 4``, two or three side by side (13 to
18 minutes each), passed with no marker beyond a stock block's (43,000 to
46,000 markers in 13 to 16 rules that stock blocks break too, as in the
default draw). The default draw is the same in every whole run. Placed by
the centre of the V1 shapes in each clipped window on a grid of 34 by 17
windows, the thirteen draws cover about 337 of the 578 windows (297 after
seven), so about two fifths of the die has not been through the deck on
this layout.

Result
------

The placement finding of the layout review is closed on this layout: the
units stand in the plan's west-to-east order, with every transmit unit east
of the maps, and every target of the specification is met but the
utilization, which stays open as before. The core clock's capture insertion
keeps 9.8 ps of the 350 ps target, against 15.5 ps on run 21's layout, and
the setup margin fell from +81.3 to +59.3 ps. Global routing keeps no
overflow, with a margin that the trial without the delay buffer showed to
be thin.

Not run
-------

No simulation of the ATPG patterns with delays. The tree trials were judged
at the clock tree stage on estimated wires and were not routed, but for the
three named as routed; their databases were not kept. The controller with
the one-cell clock selector was built only in a work folder and is not in
the repository.
