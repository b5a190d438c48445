Wider M5 stripes, port buffer in the ECO, and the closing sign-off run
======================================================================

This run rebuilt the layout with the two fixes for the failures of run 12,
the core grid's M5 stripes widened from 0.12 to 0.216 um (commit
``7d7dfa7``) and the ECO stage's port buffers (commit ``354ee52``), rebuilt
the hand-off views (commit ``c604ecc``) and ran the whole sign-off with
``--record`` (40 minutes on 10 cores, with the layout trial below beside it
for part of the time).

Layout and ECO
--------------

The ECO stage found ``rst_tx_n`` unbuffered again, as in run 12, and put a
buffer ahead of its two loads; sign-off's port-buffer check then passed.

.. code-block:: text

   repair needed: hold 0.96 in fast, hold 11.47 in shift_fast, hold 11.52 in capture_fast, input ports without a buffer: rst_tx_n
   buffered port rst_tx_n with eco_port16733 ahead of 2 loads

   check  scene               WNS before   WNS after
   setup  slow                     44.43       44.42
   hold   fast                      0.96       17.97
   cells added                                  1525
   cells resized                                  71
   router violations                               0

Global routing
--------------

With the wider stripes, the global router left one gcell edge one track
over its adjusted capacity after its last repair, with free tracks: over
map copy 0 at its pin edge, x 201.2 um, y 5.1 to 5.7 um, capacity 4 and
usage 5. Over the map macros only M6 runs east-west (the macros block M1 to
M4), with about four tracks a gcell row, and the lowest rows with cells beside
them draw the crossing nets. The ECO's incremental route had none. A fourth
try, the M6 reserve cut from 10% to none, was judged at global routing on
this layout's clock tree and not kept: one edge one track over, moved to the
die margin below bank 6. The overflow figures of the tries:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Layout
     - Overflow after the last repair before detailed routing
   * - Run 09 and 11 (no keep-out)
     - 9 edges, 10 tracks
   * - Run 12 (keep-out 4.32 um, 0.12 um M5 stripes)
     - none
   * - Run 13 (keep-out, 0.216 um M5 stripes)
     - 1 edge, 1 track, over map copy 0
   * - Run 13 with no M6 reserve (trial)
     - 1 edge, 1 track, below bank 6

Detailed routing and the ECO's routing ended with no violation. The
overflow stays an open item of the project, not of sign-off.

Sign-off
--------

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        60 of 60 items passed
   PASS  ir           2 of 2 items passed, 2253 s
   PASS  drc          3 of 3 items passed, 2359 s
         note: the deck ran on 126 of the die's 630 windows; --seed draws others
   OPEN  goals        2 of 3 items passed, 0 s
         fail die_area_um2: 58482 (at most 55800) [open: ...]
   SIGNOFF OPEN fgu (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record

Every check passed but the goals group, whose one open item is the die area
(record of run 07). The figures written to ``runs/signoff.csv``: setup slack
0.053433 ns, hold slack 0.017835 ns, power 96.199 mW, cell area 9,551.7 um2,
wire length 681,460 um.

Static IR drop, from the hand-off summary of this run:

.. code-block:: text

   drop/VDD   pass  2.0777 % (at most 3), 14.5 mV at u_ingress.u_aligner.write_data[107]$_DFF_P_ (67.095, 162.54)
   drop/VSS   pass  1.8401 % (at most 3), 12.9 mV at clkbuf_4_6__f__014079_ (81.54, 92.61)

The VDD drop fell from 3.03% (run 12) to 2.08% at the same cell, and the
VSS drop from 2.53% (run 09) to 1.84%.

Worst paths per mode and corner
-------------------------------

From ``build/handoff/signoff/summary.txt`` (ns):

.. code-block:: text

   mode     corner      setup       hold
   func     SS       0.053433   0.045196
   func     TT       0.376098   0.028084
   func     FF       0.437449   0.017835
   shift    SS       0.234065   0.045196
   shift    TT       0.437178   0.028084
   shift    FF       0.553798   0.017835
   capture  SS       0.053433   0.045196
   capture  TT       0.376098   0.028084
   capture  FF       0.519529   0.017835

- Setup, func and capture at SS: ``u_egress.u_remap.path4[3]`` to
  ``u_egress.u_remap.crc[92]``, the remap's CRC over the rebuilt block, the
  longest logic cone in the transmit domain at 1.28 ns. At TT the worst is the
  command queue's operand load in ``u_cfg``, at FF an input port into its
  ``rx_ingress`` register.
- Setup in shift: input ports to their port registers (``rx_block`` and
  ``rx_slot`` to ``input_block`` and ``input_slot``), on the 1 ns max delay
  of held-still inputs; shift's own 10 ns paths have more slack.
- Hold, every mode and corner: ``u_egress.u_remap.path4[3]`` to the scan
  input of its neighbour ``path4[4]``, a flop-to-flop scan hop with no logic,
  covered by the ECO's 15 ps margin (17.8 ps at FF).

Project checks on this layout
-----------------------------

.. code-block:: text

   Clock report: PASS, skew at most 80.0 ps and insertion at most 350.0 ps in every domain and corner
     occ_core  clk_core  slow   9818 registers  min 286.8  mean 296.1  max 304.0  skew 17.2
     occ_tx    clk_tx    slow   2987 registers  min 255.8  mean 261.2  max 265.4  skew 9.6
   PASS  SLVT share 0.63% of 62597 cells, limit 32.0%
   scan: all 40 chains flush, 316 to 332 registers, 12801 in all
   scan-flush-fault: the injected fault tie_si failed the flush as it must
   scan-flush-fault: the injected fault swap failed the flush as it must
   equiv: verdict EQUIVALENT (exit 0) after 18 s of search
   OPEN  utilization  51.24 % (cells and taps 9466 um2, SRAMs 19765 um2, core 57052 um2), target 54.0 +- 0.5

At TT the clock report of the hand-off gives core skew 15.9 ps and latest
register 228.7 ps, transmit 7.8 and 195.5 ps; at FF 15.4 and 189.0 ps, 9.2 and
159.1 ps. The layout picture (``doc/images/fgu_layout.png``) is drawn from
this layout; the empty bands along the south and north edges are the
keep-out.
