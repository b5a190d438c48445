First whole sign-off run
========================

The sign-off command ran every check on the routed layout of run 03 in all
three modes (29 minutes with 12 jobs). It passed 22 checks and failed seven.

.. code-block:: text

   PASS  slack        60 of 60 items passed
   PASS  clocks       18 of 18 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  coverage     3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   FAIL  parasitics   80 of 62605 loaded nets have no or partial parasitics: scan_out[0], ...
   FAIL  electrical   1 ports meet logic with no buffer or pad between: rst_tx_n
   FAIL  crossings    5278 crossings with no [[crossing]] entry
   FAIL  drc          rule/M6.W.2: 164 of 'Max. vertical width of M6 : 640nm'
   ERROR power, ir    the parasitics do not fit the layout (instance scan_out\[0\]_scan:Y not found)
   ERROR record       runs/signoff.csv has no row for fgu
   figures: setup_slack_ns=0.020759 hold_slack_ns=0.010957 cell_area_um2=9459.6

Causes and fixes
----------------

- Parasitics, power and IR drop: the scan stitching named the buffers it put
  in front of the scan outputs after their ports (``scan_out[0]_scan``), and
  the chain tails' new nets after their flops. A bracket inside a name reads
  as a bus index, so the extracted nets no longer found their pins. The
  stitching now uses plain names.
- Port buffer: timing repair removed the buffer behind ``rst_tx_n``, because
  the reset synchronizer sits next to the pin. Input port buffers are now
  kept through repair.
- Crossings: none was listed yet. The configuration now lists the reset
  synchronizers, the Gray-coded pointers, the FIFO words as qualified data,
  the egress slot table as static configuration and the test pins, each with
  its reason.
- DRC: the via stacks from the M5 stripes to the 1.6 um M8 straps left M6 pads
  as tall as the strap, over the deck's 640 nm. The stacks now keep M6 and M7
  at minimum width. The deck ran on 126 of 630 windows, so the count is a
  sample.
- Record: the figures are recorded with the next whole run.
