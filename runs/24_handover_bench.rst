Whole sign-off run with the extended handover run, and more DRC windows
=======================================================================

The bench run ``handover`` took the reference context out only by slot
table writes, so the reference context's own framing failures and the
two-cycle handover window of the specification's Reference section were not
exercised. Commit ``a9e711a`` extends the run, and this whole sign-off run
judged it together with the unchanged layout of run 21. Five more draws of
the DRC windows were run on the same layout.

Bench change
------------

The run keeps its two slot-table phases and adds two:

- Silence. The reference context 0 goes silent after data block 114 of
  frame 38. READ_STATUS shows it in SYNC 960 cycles into the silence and in
  HUNT with one frame error past the limit of 1,024 cycles. Context 1, two
  blocks behind it and next in line, sends its overhead block of frame 39
  (number 19) two cycles after the limit. It is judged against the frozen
  position (frame 18, 115 blocks in), which is not within the window, so it
  is declared, and the reference passes on to context 2. Context 1 aligns
  again at frame 0, and context 0 through HUNT and PRESYNC.
- Bad block. The reference context 2 gets a bad block at position 100 of
  frame 40, and the reference moves to context 0. Context 2 comes back 78
  blocks later, where only context 0 as the reference lets it align, so the
  ports show which context took over.

The bench model records the frozen position at each handover, judges every
overhead block of the two cycles after it against that position, and models
the silence limit. The earlier model took context 1 as the reference at
once and would have predicted it aligned. All twelve runs pass; ``handover``
now runs 64,112 core cycles (48,527 before), and the twelve runs take 8.9 s
of simulation together (7.8 s before).

Only the second cycle of the window is hit, so a window one cycle longer
would pass. The reference's two-cycle lag behind its context's blocks is not
pinned, and the specification does not say what the reference holds while a
just-declared context is the reference context. The README lists all three.

Sign-off
--------

``signoff run signoff/fgu.toml --record -j 14`` on commit ``a9e711a``, 28
minutes:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 304 s
   PASS  coverage     3 of 3 items passed, 309 s
   PASS  ir           2 of 2 items passed, 1306 s
   PASS  mutants      2 of 2 items passed, 1491 s
   PASS  drc          3 of 3 items passed, 1524 s
         note: the deck ran on 116 of the die's 578 windows; --seed draws others
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS fgu: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every check passed, and the 15 figures written to ``runs/signoff.csv`` equal
run 21's. Branch coverage rose from 96.8% to 97.0% (394 of 406), line
coverage stayed at 98.9% (1,229 of 1,243), and the mutant draws were caught
30 of 30 and 20 of 20. The worst paths per mode and corner are run 21's, to
the picosecond: setup +81.3 ps in func and capture at SS (remap
``path4[1]`` to ``crc[37]``), hold +17.2 ps at FF (the demap's
``event_hit[14]`` scan hop).

DRC draws
---------

Sign-off's DRC check runs the deck on a draw of 116 of the die's 578 windows
of about 10 um, and ``--seed`` draws others. Five more draws ran on the same
layout, each in a folder of its own, ``signoff run signoff/fgu.toml --only drc
--seed N -j 5 to 7 --out build/signoff/drc_seedN``, 19 to 26 minutes each:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Seed
     - Result
     - Markers in rules that stock blocks break too (not judged)
   * - (default, run 24)
     - PASS, no marker
     - 47,028 in 14 rules
   * - 1
     - PASS, no marker
     - 47,798 in 14 rules
   * - 2
     - PASS, no marker
     - 47,444 in 14 rules
   * - 3
     - PASS, no marker
     - 46,609 in 14 rules
   * - 4
     - PASS, no marker
     - 46,956 in 16 rules
   * - 5
     - PASS, no marker
     - 47,513 in 14 rules

The draws overlap. Placed by the positions of the vias in each clipped
window, the six draws cover about 275 of the 578 windows, so about half of
the die has still not been through the deck.
