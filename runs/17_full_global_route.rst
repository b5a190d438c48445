Global-route overflow closed: a full route after the repairs, south pins off the SRAMs
======================================================================================

Runs 13 to 16 left one gcell edge one track over its adjusted capacity before
detailed routing. This run found where the demand that causes it lies, tried
five changes, alone or together, in seven layouts, each from the floorplan in
a work folder of its own, and kept the two that together leave no edge over: the
south pins sit only under the cell areas (``flow/south_pins.tcl``), and once
the repairs at global routing are done, every net is routed again with up to
100 rounds against congestion (``flow/post_global_route.tcl``, commit
``ee30ce1``). The layout was rebuilt from the floorplan (``make eco
FLOW_THREADS=8``, 14 minutes), the hand-off views were rebuilt and committed
(commit ``66cc087``), and the whole sign-off ran with ``--record`` on that
commit (``signoff run signoff/fgu.toml --record -j 12``, 32
minutes).

Where the demand lies
---------------------

Over an SRAM, whose abstract blocks M1 to M4, only M6 runs east to west. The
global routes of run 13 crossing the middle of map copy 0 (x = 211 um) on M6,
counted by 10 um band from the south core edge, show the crossing nets
crowding at the two ends of the columns, against about 140 tracks a band:

.. code-block:: text

   band (um)        0-10  10-20  20-30  ...  150-160  160-170
   map copy 0        125    135     57  ...       53      110
   banks 6 and 7     136    129     70  ...       22       69

Of the 756 nets that cross the map, 260 do so in the 20 um next to the south
edge, 163 in the 20 um next to the north edge and 333 in the 130 um between.
They are short nets between cells on either side of the maps (median
length across 60 um, 7 um in y), mostly the crossing FIFOs' data, which the
placer splits across the maps by payload bit. The last edges over capacity
sit in these rows, at the maps' and banks' pin edges, and in the gcell rows
that hold the via stacks of the grid's memory stripes, one every 2.4 um,
which take 4 of the 8 M6 tracks of their row. The south rows are fuller than
the north ones, and only the south edge has pins: those under an SRAM reach
the cells through the die margin and the same rows.

Tries
-----

Each try ran from the floorplan to the end of global routing (the
repairs included) on 7 threads; the overflow is what was left before
detailed routing.

.. list-table::
   :header-rows: 1
   :widths: 56 44

   * - Try
     - Gcell edges over capacity
   * - Layout of run 13 as built
     - 1: west edge of map copy 0, y 5.13 um (a via-stack row)
   * - Via stacks from the maps' M5 stripes to the four M8 straps within
       20 um of the south and north core edges left out (64 stacks)
     - 2: west edge of map copy 0, y 10.26 um; east edge of bank 4,
       y 81.5 um
   * - The same over the maps and the banks (184 stacks)
     - 3: die margin at the west edge of map copy 0 and at the west edge
       of bank 6; reader channel beside map copy 0, y 12.0 um (north to
       south)
   * - Map macros raised by 1.54 um, leaving a channel with every layer
       under them
     - 1: die margin under the east edge of map copy 1, beside the chain
       pins there
   * - Maps raised, and their stacks left out as above
     - 1: west edge of bank 2, y 79.2 um
   * - South pins only under the cell areas
     - 1: the same edge as run 13
   * - Every net routed again after the repairs, pins as in run 13
     - 1: east edge of bank 4, y 83.2 um (the full route ended after 19
       rounds)
   * - South pins only under the cell areas, and every net routed again
       after the repairs (kept)
     - none

The full route after the repairs spreads the nets that the repairs'
incremental updates left in place, and with the south pins off the SRAMs
it ended with no edge over. Neither change alone closed it, and the grid
and macro changes only moved the last edge, so they were not kept.

The flow now stops at global routing where any gcell edge stays over its
adjusted capacity (``build/flow/reports/asap7/fgu/base/global_route_overflow.rpt``).
With ``FGU_GRT_FINAL_ITERATIONS=1`` on the make command line, the same
layout stopped there as it must:

.. code-block:: text

   Error: global_route.tcl, 121 global routing left 272 gcell edges over capacity (see congestion_final_route.rpt)

Layout
------

.. code-block:: text

   South pins: 86 pins over 5 stretches, 181.7 um of edge, 2.14 um apart
     6.00 to 44.40 um
     67.12 to 81.12 um
     120.56 to 134.56 um
     174.00 to 198.00 um
     244.66 to 336.00 um
   Global-route overflow after the full route: 0 gcell edges

The layout was built twice from the same commits, on two machines, and both
builds gave the same final database (sha256 ``83860a3af422781b``), hand-off
views, DEF, netlists and SPEF, byte for byte; only the GDS header's date
differs. Detailed routing ended with no violation, and the ECO's routing too. The ECO
added 1,722 cells and resized 48 (run 13: 1,525 and 71). Its summary at
SS, in ps: setup WNS 15.78 after the ECO (run 13: 44.42), on the core
clock controller's gate-enable register, whose clock comes through a
buffer 54 ps after the clock gate's; hold at FF +17.98.

Sign-off
--------

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  lvs          7 of 7 items passed, 482 s
   PASS  slack        60 of 60 items passed, 543 s
   PASS  bench        17 of 17 items passed, 666 s
   PASS  coverage     3 of 3 items passed, 809 s
   PASS  power        5 of 5 items passed, 1022 s
   PASS  gatesim      24 of 24 items passed, 1171 s
   PASS  ir           2 of 2 items passed, 1694 s
   PASS  routing      6 of 6 items passed, 1881 s
   PASS  drc          3 of 3 items passed, 1885 s
         note: the deck ran on 126 of the die's 630 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1923 s
         note: survivor 96 (control): rtl/reader.sv:467: 'check_slot == SWAP_SLOT' stuck at 0 ...
   OPEN  goals        2 of 3 items passed, 0 s
         fail die_area_um2: 58482 (at most 55800) [open: ...]
   SIGNOFF OPEN fgu (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record

Every check passed but the goals group, whose one open item is the die area
(record of run 07). ``runs/signoff.csv`` changed in five figures: setup
slack 0.021307 ns (run 13: 0.053433), hold slack 0.017683 ns (0.017835),
power 96.130 mW (96.199), cell area 9,530.6 um2 (9,551.7) and wire length
684,630 um (681,462). The IR drop is 1.54% on VDD (10.8 mV, at an aligner
register in the north-west) and 1.50% on VSS (10.5 mV), against 2.08% and
1.84% in run 13. Coverage (98.9% of lines, 96.8% of branches), the mutation
check (30 of 30 general, 19 of 20 control, survivor 96 as before) and the
bench are those of run 16, since the RTL and testbench did not change.

Worst paths per mode and corner
-------------------------------

From ``build/handoff/signoff/summary.txt`` (ns):

.. code-block:: text

   mode     corner      setup       hold
   func     SS       0.021307   0.046325
   func     TT       0.326016   0.029548
   func     FF       0.434486   0.017683
   shift    SS       0.103186   0.046325
   shift    TT       0.346209   0.029548
   shift    FF       0.483196   0.017683
   capture  SS       0.021307   0.046325
   capture  TT       0.326016   0.029548
   capture  FF       0.484221   0.017683

- Setup, func and capture at SS and TT: ``u_ingress.u_rx_ingress.input_block[63]``
  to ``lane_crc_term[5]``, the receive lane's CRC term over the incoming
  block: 19 cells (XOR2 gates and a full adder's sum) and 904 ps of data
  path with short wires, launched at 310.6 ps and captured at 262.2 ps of
  clock arrival with 37.6 ps of reconvergence credit. The same path had
  +100.9 ps in run 13, where the timing repair had rebuilt part of its cone
  (834 ps of data path). The repair stops once a path meets its margin, so
  which cones it rebuilds varies with the placement; the path is bound by its
  logic depth, not by wires. At FF the worst is an input port into its
  ``rx_ingress`` register.
- Setup in shift: ``rst_core_n`` into the core reset synchronizer, on its
  1 ns max delay (103 ps to spare at SS).
- Hold, every mode and corner: ``u_ingress.u_demap.event_hit[9]`` to the scan
  input of ``ctx_state[8]``, a flop-to-flop scan hop with no logic, covered
  by the ECO's 15 ps margin (17.7 ps at FF).

Project checks on this layout
-----------------------------

.. code-block:: text

   Clock report: PASS, skew at most 80.0 ps and insertion at most 350.0 ps in every domain and corner
     occ_core  clk_core  slow   9818 registers  min 280.0  mean 290.2  max 296.8  skew 16.8
     occ_core  clk_core  fast   9818 registers  min 170.4  mean 178.9  max 186.6  skew 16.2
     occ_tx    clk_tx    slow   2987 registers  min 263.5  mean 266.9  max 272.2  skew 8.7
     occ_tx    clk_tx    fast   2987 registers  min 159.1  mean 163.2  max 168.7  skew 9.6
   PASS  SLVT share 0.83% of 62243 cells, limit 32.0%
   scan: all 40 chains flush, 316 to 332 registers, 12801 in all
   scan-flush-fault: the injected fault tie_si failed the flush as it must
   scan-flush-fault: the injected fault swap failed the flush as it must
   equiv: verdict EQUIVALENT (exit 0) after 15 s of search
   OPEN  utilization  51.25 % (cells and taps 9472 um2, SRAMs 19765 um2, core 57052 um2), target 54.0 +- 0.5
   PASS  pins         east 148, south 86, west 146
   occ: PASS
   xprop: PASS

At TT the clock skew is 14.9 ps in the core domain and 8.9 ps in the
transmit domain (``make handoff``). The hand-off views were rebuilt from this
layout and committed; their checksums are in the integration notes, section
"Hand-off build of run 17". The layout picture in the README is this run's.
