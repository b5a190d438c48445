One-cycle loss of the reference, and the layout of the mended reader
====================================================================

After a loss of the reference for one cycle, every path sent the rest of the
frame it was reading as idle words, although that frame was complete in the
buffer and the frame numbering had not restarted. This run mends the reader,
builds the layout from the mended RTL and takes it through the whole
sign-off.

Fault and mend
--------------

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Commit
     - Failing case and cause
     - Mend
   * - ``bf9f9fc``
     - Context 0, the only aligned context, sends a bad block early in
       frame *K* + 1, and context 1's overhead block of frame *K* + 1 comes
       one core cycle later, so it aligns against context 0's frozen
       position with the frame count *K* + 1 and the reference is invalid
       for one cycle. The reader set a path's ``renumbered`` flag whenever
       the reference was valid again after the path saw it lost, and stage
       4 refused every word granted after that, so the rest of frame *K*
       left as idle words.
     - The aligner registers its restart (a claim of the reference, which
       also clears every frame-complete flag) as ``ref_restarted``, and a
       path marks its frame renumbered only on that. Claims keep their
       earlier timing: the flag is set at the second edge after the claim.

Bench case and model
--------------------

Commit ``975d27a`` adds the case at the end of the ``handover`` run and
teaches the bench model the design's rule: a decision in the cycle after the
last aligned context leaves by its own framing is judged against that
context's frozen position. The bench places context 1's stream so that its
overhead block lands one cycle after context 0's bad block (here the bad block
replaces data block 39 of frame 122). On the reader before the mend (commit
``7a2a976``) the run fails, first lines:

.. code-block:: text

   path 4 frame 121 position 31: idle word, expected context 0 sub-slot 4
   path 4 frame 121 position 32: idle word, expected context 0 sub-slot 4
   path 1 frame 121 position 33: idle word, expected context 0 sub-slot 20

On the mended reader all twelve runs pass; 138 payload words of frame 121 left
after the reference blinked, and every path restarted by rule 1 at frame 121
again, then skipped frame 122 as stale once context 0 aligned again. The
case therefore accepts a restart at frame *K* or *K* + 1 and one skip per
path, and leaves the skipped-frame counters unchecked from there. The twelve
runs take about 7 s together (the handover run 1.9 s).

The reference model (commit ``c0c8079``) now judges that decision against the
frozen position, makes the aligned context the reference, and marks a
reader's frame renumbered only at a claim. Its new self-test fails on the
earlier model and on a model with only the decision mended, and passes now.

Layout
------

``make eco FLOW_THREADS=8`` on the mended RTL built the layout with the flow
of runs 40 and 42 unchanged, in 11 minutes (GDS sha256 ``6f7b58741f4da10a``,
database ``d856bbbd48313bd6``). No stage needed a change.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Run 42
     - This run
   * - Cells at synthesis (sign-off)
     - 54,919
     - 54,638
   * - Placed cells (final)
     - 64,703
     - 64,876
   * - Overflow after the full route
     - none
     - none
   * - ECO: cells added, resized
     - 1,395, 42
     - 1,538, 41
   * - Detailed routing and ECO routing violations
     - 0
     - 0
   * - Utilization at placement (``make check-floorplan``)
     - 53.14%
     - 53.12%
   * - Wire length (um)
     - 692,583
     - 718,573

The clock report on the routed layout with its extracted parasitics:

.. code-block:: text

   domain    port      corner   registers      min     mean      max     skew  result
   occ_core  clk_core  slow         10275    286.1    294.6    301.1     14.9  PASS
   occ_core  clk_core  fast         10275    169.7    180.2    186.7     17.0  PASS
   occ_tx    clk_tx    slow          2991    232.5    238.3    242.0      9.5  PASS
   occ_tx    clk_tx    fast          2991    127.9    132.1    136.0      8.1  PASS
   capture:
   occ_core  clk_core  slow         10275    331.2    339.8    346.1     14.9  PASS
   occ_core  clk_core  fast         10275    192.9    203.4    209.9     17.1  PASS
   occ_tx    clk_tx    slow          2991    279.8    285.6    289.4      9.5  PASS
   occ_tx    clk_tx    fast          2991    152.0    156.2    160.1      8.1  PASS

The core clock's capture insertion is 346.1 ps at SS, 3.9 ps inside the
350 ps target (run 42: 346.8 ps).

.. image:: ../doc/images/fgu_layout.png
   :alt: Routed layout of run 43
   :width: 100%

Sign-off
--------

The hand-off views of this layout were committed (``make handoff-views``,
commit ``0564f23``), and the whole sign-off ran with ``--record`` on commit
``90033d1`` (``signoff run signoff/fgu.toml --record -j 7``, 44 minutes,
beside both ATPG runs and a DRC draw).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      13 of 13 items passed, 4 s
   PASS  lvs          7 of 7 items passed, 296 s
   PASS  equiv        6 of 6 items passed, 995 s
   PASS  slack        60 of 60 items passed, 1004 s
   PASS  coverage     3 of 3 items passed, 1195 s
   PASS  bench        17 of 17 items passed, 1281 s
   PASS  rtl          7 of 7 items passed, 1352 s
         note: not a full proof: 153 of 41332 compare points rest on 20000 random cycles
   PASS  ir           2 of 2 items passed, 1730 s
   PASS  gatesim      24 of 24 items passed, 1970 s
   PASS  clocks       18 of 18 items passed, 2291 s
   PASS  drc          3 of 3 items passed, 2296 s
         note: the deck ran on 116 of the die's 578 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2311 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS fgu: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every check passed. The worst paths (slack in ps):

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Check
     - Slack
     - Path
   * - setup, func and capture, SS
     - +37.7
     - ``u_ingress.u_rx_ingress.input_block[117]`` to ``lane_crc_term[25]``
       (run 42: +75.7 ps on the same CRC term)
   * - setup, func and capture, TT
     - +327.4
     - ``input_block[117]`` to ``lane_crc_term[22]``
   * - hold, every mode, FF
     - +17.9
     - ``u_ingress.u_rx_ingress.lane_hit[9]`` to the scan input of
       ``lane_context[3]``, one chain step; the ECO repairs hold to a margin
       of 15 ps
   * - hold, every mode, SS and TT
     - +44.6, +28.9
     - chain steps between ``lane_hit`` and ``lane_context`` registers

The other figures: static IR drop 1.68% on VDD (11.8 mV) and 2.18% on VSS
(15.3 mV); power 96.78 mW in functional mode at TT on the workload; coverage
99.4% of lines and 97.9% of branches; 30 of 30 mutants of the general draw
and 20 of 20 of the control draw caught. ``runs/signoff.csv`` changed in
eight figures.

Project checks
--------------

On the routed layout, at commits ``975d27a`` to ``90033d1`` (the checks read
no file that changed in between):

.. code-block:: text

   check-floorplan   outline 333.700 x 167.200 um, 1.996:1; utilization 53.12% (open,
                     pending); SRAMs, pins (east 148, south 86, west 146), 40 chains of
                     331 to 333 registers, signals M2 to M7: pass
   check-slvt-final  SLVT 0.55% (354 of 64,876 cells): pass
   check-die-bounds  all 44 GDS layers inside the die: pass
   clock-report      func and capture, every domain and corner: pass
   equiv             placed netlist equal to the RTL (functional mode): pass
   occ-sim, xprop    pass, and each injected fault fails as it must
   scan-flush        all 40 chains flush, 13,262 registers: pass; each injected
                     fault fails as it must
   atpg              stuck-at: 87.22% of 445,470 modelled pin faults detected, test
                     coverage 92.96% (99.88% without the SRAM-blocked faults),
                     2,338 patterns, every pattern simulated, no mismatch; the
                     flipped bit fails as it must
   atpg-transition   76.26% of 445,470 detected (launch on capture with the double
                     pulse), test coverage 85.63% (99.73% without the blocked
                     faults), 7,751 patterns, every pattern simulated, no mismatch;
                     the flipped bit fails as it must
   shift-power       10.70 mW at TT (4.79 mW of it the SRAMs'), 272,007 pins
                     annotated: pass; the stretched recording fails as it must
   integration-trial four blocks from the committed views: 1,520 of 1,520 block
                     pins reached, no router violation, every M9 supply strap
                     covered by the top's grid
   integration-timing worst slack of the shim, block, reset and test interfaces
                     +21.5 ps (hold, func, FF), every mode and corner met

DRC draws
---------

Two more draws of the deck on this layout's GDS, ``--only drc --seed 1`` at
``-j 3`` (29 minutes) and ``--seed 2`` at ``-j 6`` (14 minutes), each with its
own output folder, passed. The windows that the three draws cover together
were not counted.

Not run or left open
--------------------

- The delivery guard after a fresh claim (``renumbered``) is not visible in
  the bench, since the claim clears every flag: only the reference model's
  self-test covers it.
- After the one-cycle loss each path sends frame *K* a second time by rule 1;
  the specification does not address it, and the case does not check the
  skipped-frame counters after the restart.
- No release run was made on this layout.
