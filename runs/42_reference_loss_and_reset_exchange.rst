Two faults of the earlier mends, and the layout of the mended RTL
=================================================================

Two mends of run 40 brought faults of their own. A path stopped in the cycle
the reference became invalid, so a frame that was complete in the buffer was
cut short and its payload lost. And the transmit lookup of the egress slot
table stayed masked until the core side's echo of a transmit reset returned,
so after a short transmit reset FGU slots went unanswered at the third
``clk_tx`` edge, while a core reset just after a transmit reset could clear
the table under an unmasked lookup. This run builds the layout from the
mended RTL and takes it through the whole sign-off.

Faults and mends
----------------

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Commit
     - Failing case and cause
     - Mend
   * - ``63adc5a``
     - Context 0, the only aligned context, sends a bad block at a data
       position of frame *K* + 1 while every path reads frame *K*: the path
       stopped (``stop`` had ``!ref_valid``), and once its queued words had
       left it was answered with an idle block at a data position, so frame
       *K* was abandoned.
     - A path records the loss (``lost``) and stops only once it is not
       reading a frame, so the frame leaves whole; it then restarts by rule 1
       even if the reference is back. Words that it reads after the
       reference came back are not delivered (``renumbered``).
   * - ``72a39ba``
     - ``rst_tx_n`` low at one edge, FGU slots requested at the first eight
       edges after it rises: the lookup was masked by ``rst_cross``, which
       waits for the echo. A core reset 0.5 to 2 ns after a transmit reset:
       ``table_clear = core_hold & cross_seen`` took the transmit reset's
       ``cross_seen`` and cleared the table unmasked.
     - The lookup is held (``table_hold``) from the synchronized core reset
       and while a clear request of the core side stands. The core clears
       the table only when the transmit side's acknowledgement of that
       request returns, and starts a request only once the previous
       acknowledgement is gone. A transmit reset no longer holds the lookup.
   * - ``9428e8d``
     - The crossing waiver of the slot table named ``rst_cross``.
     - The reason names the lookup hold, and the request and its
       acknowledgement join the synchronizer list.

Bench cases
-----------

Commits ``5211dfd`` and ``dd238da`` add the cases inside the twelve runs.
On the RTL before the mends (commit ``1559fc0``), the first lines of each:

.. code-block:: text

   handover    path 4: frame 82 abandoned at position 87
               path 0: frame 82 abandoned at position 87
   reset_tx    lane 0: FGU slot 7 asked at clk_tx edge 3 after a transmit reset low
               at 1 clk_tx edge answered with 0 00000000000000000, expected an idle
               block from edge 3
   reset_core  remap: egress slot 4 looked up while its table entry changed

On the mended RTL all twelve runs pass. In ``handover`` 108 payload words of
frame 82 left after the reference was lost, and every path started frame 84
once context 0 took the reference afresh. A first sign-off check of the
bench and the mutants (``--only lock,design,bench,coverage,mutants``) left
control mutant 99 alive, which never sets ``lost``: with the reference taken
afresh under the paths' own numbering, the path's old count plus one was the
newest ready frame anyway. The case now takes the reference with a frame
count about 45 frames away, and the mutant fails it:

.. code-block:: text

   path 0 started frame count 59 27 idle blocks after frame 88, bound 2
   READ_PATH tag 58: skipped-frame counter 50, expected 0

The reference model (commit ``5926c3e``) now follows the same rules, with
four self-tests that fail on the model before the change.

Layout
------

``make eco FLOW_THREADS=8`` at commit ``9428e8d`` built the layout with the
flow of run 40 unchanged, in 11 minutes (GDS sha256 ``b709deef6fe364b8``,
database ``316e6b55b1401745``). No stage needed a change.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Run 40
     - This run
   * - Cells at synthesis (sign-off)
     - 54,223
     - 54,919
   * - Placed cells (final)
     - 64,130
     - 64,703
   * - Overflow after the full route
     - none
     - none
   * - ECO: cells added, resized
     - 1,633, 110
     - 1,395, 42
   * - Detailed routing and ECO routing violations
     - 0
     - 0
   * - Utilization at placement (``make check-floorplan``)
     - 53.06%
     - 53.14%
   * - Wire length (um)
     - 679,897
     - 692,583

The clock report on the routed layout with its extracted parasitics:

.. code-block:: text

   domain    port      corner   registers      min     mean      max     skew  result
   occ_core  clk_core  slow         10274    286.1    294.6    301.6     15.6  PASS
   occ_core  clk_core  fast         10274    171.5    184.5    193.6     22.1  PASS
   occ_tx    clk_tx    slow          2991    218.2    222.2    225.2      6.9  PASS
   occ_tx    clk_tx    fast          2991    118.7    121.9    124.7      6.0  PASS
   capture:
   occ_core  clk_core  slow         10274    331.2    339.8    346.8     15.6  PASS
   occ_core  clk_core  fast         10274    194.6    207.7    216.8     22.2  PASS
   occ_tx    clk_tx    slow          2991    263.1    267.1    270.1      6.9  PASS
   occ_tx    clk_tx    fast          2991    141.8    145.0    147.8      6.0  PASS

The core clock's capture insertion is 346.8 ps at SS, 3.2 ps inside the
350 ps target (run 40: 343.2 ps).

.. image:: ../doc/images/fgu_layout.png
   :alt: Routed layout of run 42
   :width: 100%

Sign-off
--------

The hand-off views of this layout were committed (``make handoff-views``,
commit ``c54d5de``), and the whole sign-off ran with ``--record`` on commit
``b618ca1`` (``signoff run signoff/fgu.toml --record -j 7``, 46 minutes,
beside the transition ATPG and two DRC draws).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      13 of 13 items passed, 7 s
   PASS  lvs          7 of 7 items passed, 427 s
   PASS  equiv        6 of 6 items passed, 482 s
   PASS  bench        17 of 17 items passed, 1263 s
   PASS  slack        60 of 60 items passed, 1272 s
   PASS  crossings    13 of 13 items passed, 1324 s
   PASS  rtl          7 of 7 items passed, 1332 s
         note: not a full proof: 137 of 41329 compare points rest on 20000 random cycles
   PASS  coverage     3 of 3 items passed, 1771 s
   PASS  ir           2 of 2 items passed, 2394 s
   PASS  gatesim      24 of 24 items passed, 2524 s
   PASS  clocks       18 of 18 items passed, 2526 s
   PASS  mutants      2 of 2 items passed, 3134 s
   PASS  drc          3 of 3 items passed, 3196 s
         note: the deck ran on 116 of the die's 578 windows; --seed draws others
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
     - +75.7
     - ``u_ingress.u_rx_ingress.input_block[123]`` to ``lane_crc_term[24]``
       (run 40: +74.3 ps on the reader's in-flight count)
   * - setup, func and capture, TT
     - +355.8
     - ``input_block[59]`` to ``lane_crc_term[12]``
   * - hold, every mode, FF
     - +18.3
     - ``input_block[61]`` to a scan input of ``input_block[52]``, one chain
       step; the ECO repairs hold to a margin of 15 ps
   * - hold, every mode, SS and TT
     - +46.1, +29.9
     - the same chain step

The other figures: static IR drop 1.34% on VDD (9.4 mV) and 1.92% on VSS
(13.5 mV); power 96.41 mW in functional mode at TT on the workload;
coverage 99.4% of lines and 97.8% of branches; 30 of 30 mutants of the
general draw and 20 of 20 of the control draw caught. ``runs/signoff.csv``
changed in nine figures.

Project checks
--------------

On the routed layout, at commits ``c54d5de`` to ``b618ca1`` (the checks read
no file that changed in between):

.. code-block:: text

   check-floorplan   outline 333.700 x 167.200 um, 1.996:1; utilization 53.14% (open,
                     pending); SRAMs, pins (east 148, south 86, west 146), 40 chains of
                     331 to 333 registers, signals M2 to M7: pass
   check-slvt-final  SLVT 0.56% (361 of 64,703 cells): pass
   check-die-bounds  all 44 GDS layers inside the die: pass
   clock-report      func and capture, every domain and corner: pass
   equiv             placed netlist equal to the RTL (functional mode): pass
   occ-sim, xprop    pass, and each injected fault fails as it must
   scan-flush        all 40 chains flush, 13,261 registers: pass; the injected
                     fault fails as it must
   atpg              stuck-at: 87.04% of 446,846 modelled pin faults detected, test
                     coverage 92.93% (99.87% without the SRAM-blocked faults),
                     2,399 patterns, every pattern simulated, no mismatch; the
                     flipped bit fails as it must
   atpg-transition   76.12% of 446,846 detected (launch on capture with the double
                     pulse), test coverage 85.63% (99.73% without the blocked
                     faults), 7,991 patterns, every pattern simulated, no mismatch;
                     the flipped bit fails as it must
   shift-power       10.60 mW at TT (4.79 mW of it the SRAMs'), 272,070 pins
                     annotated: pass; the wrong period fails as it must
   integration-trial four blocks from the committed views: 1,520 of 1,520 block
                     pins reached, no router violation, every M9 supply strap
                     covered by the top's grid
   integration-timing worst slack of the shim, block, reset and test interfaces
                     +27.3 ps (hold, func, FF), every mode and corner met

DRC draws
---------

Two more draws of the deck on this layout's GDS, ``--only drc --seed 1`` and
``--seed 2`` at ``-j 3`` side by side (46 minutes each), passed. The windows
that the three draws cover together were not counted.

Not run or left open
--------------------

- The delivery guard after the reference comes back (``renumbered``) is not
  visible in the bench, since the claim clears every flag: only the
  reference model's self-test covers it.
- The short transmit reset case fails on the earlier exchange only for a pin
  seen low at one edge (three of four phases), and runs with the bench's
  egress checker off. The core resets after a transmit reset are caught on
  the earlier exchange only by the simulation assertion, at 4 of 21 offsets.
- No release run was made on this layout.
