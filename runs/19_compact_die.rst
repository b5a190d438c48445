Die of 334 x 167 um with single-high banks
==========================================

The trial die of 342 x 171 um (58,482 um2) missed the die area bound of
55,800 um2, and the record of run 07 gave the smallest 2:1 die with upright
map macros as about 338.6 x 169.3 um, with the trial core's margins of
1.35 um to the die. Those margins hold nothing: the pins sit on the die edge
and the edge keep-out already keeps cells out of the first 4.32 um of the
core. With the core starting at the die's south edge, 618 rows (166.86 um)
hold the 166.6 um maps, and a die of 334 x 167 um (55,778 um2, 2.000:1) meets
the bound. Such a core is too low for two banks one above the other
(168 um), so the banks stand single high, side by side, alternately at the
south and the north edge. The layout was rebuilt on that die (commit
``d50abe5``, ``make eco FLOW_THREADS=14``, 17 minutes), its hand-off views
were committed (commit ``7d8c09d``), and the whole sign-off ran with
``--record`` on that commit (``signoff run signoff/fgu.toml --record -j 14``,
34 minutes).

Tries
-----

Each try ran from the floorplan to the end of global routing in a work
folder of its own, and each next try took the fix for the edges that the
last one left over.

.. list-table::
   :header-rows: 1
   :widths: 40 30 15 15

   * - Layout
     - Gcell edges over capacity
     - Wire (um)
     - Setup (ps)
   * - A: banks flush with the edges, all facing east, 2 um apart; ingress
       36 um, reader 30 um
     - 5: the gap west of bank 2 at the south edge; the reader channel at
       y 14 um (north to south)
     - 982,306
     - +15.6
   * - B: as A, but the north banks face west, so each pair faces across
       its gap
     - 3: bank 3's pin edge at y 162 to 164 um; the gap between banks 2
       and 3 where they overlap in height (north to south)
     - 918,013
     - +69.2
   * - B2: gaps of 4 um, ingress 30 um, reader 34 um
     - 1: over bank 2, y 3.4 um
     - 894,120
     - +63.2
   * - B3: south banks 2.016 um above the edge, client table 14 um east
       of map copy 1
     - 2: bank 3's pin edge, y 163 to 164 um
     - 913,490
     - +42.2
   * - B4: north banks 2.016 um below the edge (kept)
     - none
     - 905,378
     - +30.2

The wire length is the global route's and the setup slack the flow's after
the repair at global routing, both at SS. In A, every bank's pins faced the
next column, and the read data of the nine banks crossed the bank region on
its way east. Facing the banks in pairs gave 64,000 um less wire. The edges
left in B and B2 were crowds of east-west nets between the free halves of two
columns, crossing the bank between them on M6, the one horizontal layer over
an SRAM, in the last gcell rows next to the edge. The global routes of B3's
two edges held fourteen nets between cells above banks 2 and 4 (ingress write
data and bank addresses at y 140 to 163 um) crossing over bank 3 near the
north edge. A channel of 2 um under each south bank and over each north
bank gives those nets every layer, and with both B4 left no edge over.
B2's table, 6.4 um from the pins of map copy 1, faced them across a narrow
channel, so B3 moved it.

Layout
------

.. code-block:: text

   u_ingress.u_xbuf.gen_bank[0].u_bank.u_ram   MY   30.216    2.016   46.936   86.016
   u_ingress.u_xbuf.gen_bank[1].u_bank.u_ram   R0   50.936   80.832   67.656  164.832
   ...
   u_ingress.u_xbuf.gen_bank[8].u_bank.u_ram   MY  195.976    2.016  212.696   86.016
   u_core_ctrl.u_map_store.gen_copy[0].u_ram   R0  246.696    0.000  267.026  166.600
   u_core_ctrl.u_map_store.gen_copy[1].u_ram   MY  267.026    0.000  287.356  166.600
   u_egress.u_client_table.u_sram.u_ram        R0  301.774   62.448  310.134  104.448
   South pins: 86 pins over 7 stretches, 161.7 um of edge, 1.90 um apart
   Global-route overflow after the full route: 0 gcell edges

The placement check on this layout:

.. code-block:: text

   PASS  outline      die 334.000 x 167.000 um, 2.000:1 west to east
   OPEN  utilization  52.67 % (cells and taps 9548 um2, SRAMs 19765 um2, core 55657 um2), target 54.0 +- 0.5
   PASS  orientation  12 SRAMs, fakeram_256x128 fakeram7_2048x39 fakeram7_256x32 upright, none turned, fakeram_256x128 single high
   PASS  macros       12 SRAMs fixed inside the core, no overlap, keep-outs of 2.0 x 2.0 um clear

The die is 334 x 167 um, 55,778 um2; the core is 333.558 x 166.86 um
(55,657 um2, 6,177 sites by 618 rows from x = 0.216 um and y = 0). The
utilization rises from 51.25% to 52.67% and stays open: at 54% a 2:1 core
is 164.5 um high, lower than the maps.

Detailed routing ended with no violation, and the ECO's routing too. The ECO
added 1,822 cells and resized 68. Its summary at SS, in ps: setup WNS 60.67
after the ECO (run 17: 15.78), hold at FF +18.18. A second build of the
same commit gave the same final database (sha256 ``904fbfd4d1061c83``).

Sign-off
--------

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1606 s
   PASS  ir           2 of 2 items passed, 1643 s
   PASS  drc          3 of 3 items passed, 1645 s
         note: the deck ran on 116 of the die's 578 windows; --seed draws others
   PASS  constrained  26 of 26 items passed, 2009 s
   PASS  exceptions   3 of 3 items passed, 2009 s
   PASS  clocks       18 of 18 items passed, 2009 s
   PASS  sdc          34 of 34 items passed, 2010 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS fgu: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every check passed, the die area goal included (55,778 um2 against
55,800). ``runs/signoff.csv`` changed in seven figures: die area 55,778 um2
(run 17: 58,482), core area 55,657.5 um2 (57,052.5), cell area 9,672.0 um2
(9,530.6), wire length 763,894 um (684,630), setup slack 0.069414 ns
(0.021307), hold slack 0.017913 ns (0.017683) and power 97.47 mW (96.13). The
IR drop is 1.37% on VDD (9.57 mV, at a cell at x 112 um, y 88 um, between the
banks' overlap) and 2.08% on VSS (14.5 mV, at x 132 um, y 95 um), against
1.54% and 1.50% in run 17. Coverage (98.9% of lines, 96.8% of branches) and
the mutation check (30 of 30 general, 20 of 20 control) are those of the
testbench of commit ``5ab6a0c``.

Worst paths per mode and corner
-------------------------------

From ``build/handoff/signoff/summary.txt`` (ns):

.. code-block:: text

   mode     corner      setup       hold
   func     SS       0.069414   0.045507
   func     TT       0.347537   0.028245
   func     FF       0.425223   0.017913
   shift    SS       0.194867   0.045507
   shift    TT       0.404785   0.028245
   shift    FF       0.522532   0.017913
   capture  SS       0.069414   0.045507
   capture  TT       0.347537   0.028245
   capture  FF       0.496561   0.017913

- Setup, func and capture at SS: ``u_egress.u_remap.path4[4]`` to
  ``crc[38]``, inside the remap on ``clk_tx`` (1.28 ns). At TT the worst is
  the receive lane's CRC term (``input_block[62]`` to ``lane_crc_term[8]``),
  the SS path of run 17, which now keeps more margin.
- Setup in shift at SS: a reset pin into its synchronizer, on the 1 ns max
  delay.
- Hold, every mode and corner: ``u_ingress.u_rx_ingress.lane_hit[6]`` to the
  scan input of ``lane_hit[11]``, a scan hop with no logic, covered by the
  ECO's 15 ps margin (17.9 ps at FF).

Project checks on this layout
-----------------------------

.. code-block:: text

   Clock report: PASS, skew at most 80.0 ps and insertion at most 350.0 ps in every domain and corner
     occ_core  clk_core  slow   9818 registers  min 279.9  mean 291.2  max 300.9  skew 21.0
     occ_core  clk_core  fast   9818 registers  min 172.8  mean 179.8  max 192.5  skew 19.7
     occ_tx    clk_tx    slow   2987 registers  min 282.6  mean 290.5  max 300.0  skew 17.4
     occ_tx    clk_tx    fast   2987 registers  min 167.9  mean 175.0  max 182.9  skew 15.0
   PASS  SLVT share 0.70% of 63392 cells, limit 32.0%
   scan: all 40 chains flush, 316 to 332 registers, 12801 in all
   scan-flush-fault: the injected fault tie_si failed the flush as it must
   scan-flush-fault: the injected fault swap failed the flush as it must
   equiv: verdict EQUIVALENT (exit 0) after 15 s of search
   OPEN  utilization  52.67 % (cells and taps 9548 um2, SRAMs 19765 um2, core 55657 um2), target 54.0 +- 0.5
   PASS  pins         east 148, south 86, west 146
   occ: PASS
   xprop: PASS

At TT the clock skew is 18.7 ps in the core domain and 14.0 ps in the
transmit domain (``make handoff``). The latest insertion grew by 4 ps in the
core domain and by 28 ps in the transmit domain, whose remap registers now
stand west of the maps, farther from the transmit clock pin on the east edge
than in run 17. The hand-off views were rebuilt from this layout
and committed; their checksums are in the integration notes, section
"Hand-off build of run 19". The layout picture in the README is this run's.

Not checked
-----------

The core starts at the die's south edge, so the VSS rails on M1 and M2 along
that edge and the ends of the M9 straps reach 9 nm below the die. No check of
the project or of sign-off looks for metal outside the die; this was found in
the hand-off's strap report and LEF. Run 21 moves the core one row up to
keep that metal inside the die.
