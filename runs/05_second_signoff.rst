Second whole sign-off run
=========================

The fixes of run 04 went through the whole flow again (``make final``, about
10 minutes on 8 threads) and the sign-off command ran every check on the new
routed layout with ``--record`` (36 minutes with 10 jobs). It passed 25 checks
and failed three. A second run of ``--only crossings`` after adding the reset
clears of the synchronizers left one crossing item.

.. code-block:: text

   PASS  slack        60 of 60 items passed
   PASS  clocks       18 of 18 items passed
   PASS  electrical   19 of 19 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  power        5 of 5 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv, rtl, lvs, routing, sdc, constrained, exceptions, goals
   FAIL  ir           drop/VDD: 5.5487 % (at most 3), 38.8 mV at clkbuf_4_7__f__014079_ (134.568, 87.48)
                      drop/VSS: 6.765 % (at most 3), 47.4 mV at clkbuf_4_0__f__014079_ (66.69, 98.55)
   FAIL  drc          rule/V7.M7.EN.1: 34 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm'
   FAIL  crossings    u_egress.u_xcross.g_path[1].u_fifo.read_gray[1] reaches scan_out[6], which is no flip-flop
   figures: setup_slack_ns=0.071109 hold_slack_ns=0.010299 power_mw=95.595 cell_area_um2=9471.5

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Run 04
     - Run 05
   * - Setup slack, worst mode and corner (ps)
     - +20.8
     - +71.1
   * - Hold slack, worst mode and corner (ps)
     - +11.0
     - +10.3
   * - Nets without parasitics
     - 80
     - 0
   * - Ports without a buffer
     - 1
     - 0
   * - Unlisted crossings
     - 5,278
     - 1 item
   * - Sampled DRC markers beyond a stock block's
     - 164 (M6.W.2)
     - 34 (V7.M7.EN.1)
   * - Static IR drop, VDD / VSS
     - not run
     - 5.55% / 6.77%

Open after this run
-------------------

- IR drop: the worst cells are clock buffers near the centre of the die. The
  rails reach the M8 straps only through the 0.12 um M5 stripes, 10 um apart
  for each net, and through stacks whose M6 and M7 are kept at minimum width.
  The next grid needs wider or denser M5 stripes and full-width M7 in the
  stacks.
- DRC: keeping M7 at minimum width in those stacks left V7 without its
  enclosure. Only M6 needs it.
- Crossings: the scan stitching ended chain 6 on a FIFO's Gray read pointer,
  so the pointer also reaches a scan output. The stitching must not end a
  chain on a register that feeds a synchronizer.

None of these was fixed in this session. The DRC deck ran on 126 of the 630
windows of the die, so its counts are a sample.
