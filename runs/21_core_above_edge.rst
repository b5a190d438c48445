Core one row above the die's south edge
=======================================

In run 19 the core started at the die's south edge, so the VSS rails on M1
and M2 along that edge, 18 nm wide and centred on the core boundary, and the
ends of the M9 straps, which the grid extends to the rails' outer edge,
reached 9 nm below the die. The LEF's supply pins on M9 started at
y = -0.009 um, outside the block's size, and no check of the project or of
sign-off looks for metal outside the die. Rows stand on the 0.27 um grid
from the die's origin, so the core's 618 rows can start only at y = 0 or one
row up. One row up, they end at 167.13 um, and the die must be at least
167.14 um high. A die of 333.7 x 167.2 um (55,794.6 um2, 1.996:1) holds that
core within the die area bound of 55,800 um2 and within 1% of 2:1.

The layout was built on that die in a work folder of its own and again from
commit ``b157b35`` (``make eco FLOW_THREADS=6``, 15 minutes), with the same
final database (sha256 ``002e170aa3abc72a``). Its hand-off views were
committed (commit ``a7c77db``), and the whole sign-off ran with ``--record``
on that commit (``signoff run signoff/fgu.toml --record -j 14``, 31 minutes,
beside a CI run at low priority). A first try at the release bars together
with ``--record`` stopped at once, since a release compares the figures with
the record and must not write it.

Layout
------

Every SRAM moved up by 0.288 um, the client table by 0.288 um and west by
0.324 um, and the south pins' last stretch ends at 327.7 um instead of
328.0 um. Global routing left no gcell edge over capacity (886,819 um of
wire; run 19: 905,378 um), and detailed routing and the ECO's routing ended
with no violation. The ECO added 1,613 cells and resized 95. Its summary at
SS, in ps: setup WNS 72.24 after the ECO (run 19: 60.67), hold at FF +17.69
(+18.18).

.. code-block:: text

   PASS  outline      die 333.700 x 167.200 um, 1.996:1 west to east
   OPEN  utilization  52.70 % (cells and taps 9539 um2, SRAMs 19765 um2, core 55603 um2), target 54.0 +- 0.5

The coordinates of the supply nets in the final DEF lie between y = 0.258 um
and 167.142 um, and every rectangle of the LEF lies within its size of
333.7 x 167.2 um.

Sign-off
--------

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1382 s
   PASS  mutants      2 of 2 items passed, 1522 s
   PASS  drc          3 of 3 items passed, 1570 s
         note: the deck ran on 116 of the die's 578 windows; --seed draws others
   PASS  exceptions   3 of 3 items passed, 1647 s
   PASS  constrained  26 of 26 items passed, 1647 s
   PASS  clocks       18 of 18 items passed, 1647 s
   PASS  sdc          34 of 34 items passed, 1648 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS fgu: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every check passed. ``runs/signoff.csv`` changed in seven figures against
run 19: die area 55,795 um2 (55,778), core area 55,603 um2 (55,657.5), cell
area 9,596.8 um2 (9,672.0), wire length 746,560 um (763,894), setup slack
0.081281 ns (0.069414), hold slack 0.01719 ns (0.017913) and power
97.347 mW (97.471). The IR drop is 1.30% on VDD (9.12 mV, at bank 7) and
2.27% on VSS (15.9 mV, at a clock buffer at x 131 um, y 89 um, in the gap
between banks 4 and 5), against 1.37% and 2.08% in run 19.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 19
     - Run 21
   * - Die (um)
     - 334 x 167
     - 333.7 x 167.2
   * - Lowest supply metal (um)
     - y = -0.009
     - y = 0.258
   * - Setup, worst (ps)
     - +69.4
     - +81.3
   * - Hold, worst at FF (ps)
     - +17.9
     - +17.2
   * - IR drop VDD / VSS
     - 1.37% / 2.08%
     - 1.30% / 2.27%

Worst paths per mode and corner
-------------------------------

From ``build/handoff/signoff/summary.txt`` (ns):

.. code-block:: text

   mode     corner      setup       hold
   func     SS       0.081281   0.044401
   func     TT       0.366065   0.027242
   func     FF        0.43057    0.01719
   shift    SS       0.287038   0.044401
   shift    TT       0.481535   0.027242
   shift    FF       0.590693    0.01719
   capture  SS       0.081281   0.044401
   capture  TT       0.366065   0.027242
   capture  FF       0.506635    0.01719

- Setup, func and capture at SS: ``u_egress.u_remap.path4[1]`` to
  ``crc[37]``, inside the remap on ``clk_tx``, as in run 19. At TT the worst
  is the receive lane's CRC term (``input_block[61]`` to
  ``lane_crc_term[6]``).
- Setup in shift at SS: a reset pin into its synchronizer, on the 1 ns max
  delay.
- Hold, every mode and corner: ``u_ingress.u_demap.event_hit[14]`` to the
  scan input of ``event_hit[11]``, a scan hop with no logic, covered by the
  ECO's 15 ps margin (17.2 ps at FF).

Project checks on this layout
-----------------------------

.. code-block:: text

   Clock report: PASS, skew at most 80.0 ps and insertion at most 350.0 ps in every domain and corner
     occ_core  clk_core  slow   9818 registers  min 260.6  mean 271.2  max 279.7  skew 19.1
     occ_core  clk_core  fast   9818 registers  min 156.9  mean 166.9  max 177.4  skew 20.5
     occ_tx    clk_tx    slow   2987 registers  min 267.6  mean 277.6  max 284.2  skew 16.6
     occ_tx    clk_tx    fast   2987 registers  min 158.5  mean 164.5  max 172.9  skew 14.4
   PASS  SLVT share 0.69% of 63061 cells, limit 32.0%
   scan: all 40 chains flush, 316 to 332 registers, 12801 in all
   scan-flush-fault: the injected fault tie_si failed the flush as it must
   scan-flush-fault: the injected fault swap failed the flush as it must
   equiv: verdict EQUIVALENT (exit 0) after 15 s of search
   PASS  pins         east 148, south 86, west 146
   occ: PASS
   xprop: PASS

At TT the clock skew is 17.4 ps in the core domain and 13.4 ps in the
transmit domain (``make handoff``). The hand-off views were rebuilt from this
layout and committed; their checksums are in the integration notes, section
"Hand-off build of run 21". The layout picture in the README is this run's.
