Whole sign-off run with the handover window pinned
==================================================

Run 24's bench put a block of the successor reference context in the
second cycle of the two-cycle handover window only, so a design whose
window were a cycle longer or shorter would still pass. Commit ``ba6c60c``
adds two cases to the bench run ``handover``, and this whole sign-off run
judged them on the unchanged layout of run 21. Two more DRC draws ran on
the same layout.

Bench change
------------

After the framing failures of run 24, context 1 is disabled and the other
contexts pause into a new order behind context 0, so that no other aligned
context decides during the silences that follow:

- Context 0, the reference, goes silent after data block 119 of frame 45.
  Context 2's overhead block of frame 46 comes three cycles after the limit,
  one cycle after the window, and the specification aligns it as the
  reference context. The frozen position (120 blocks into frame 45) would
  declare it. READ_STATUS shows it aligned and its frame 46 is delivered.
- Context 2, now the reference, goes silent after data block 117 of frame
  47. Context 3's overhead block of frame 48 comes one cycle after the limit,
  the window's first cycle, and is declared against the frozen position.
  READ_STATUS shows it declared and context 4 aligned as the new reference,
  and context 3's frame 48 leaves as idle words.
- A bad block takes context 3 through HUNT, and contexts 0 to 3 align again
  behind context 4.

Each case checks that its block landed in the planned cycle (68,971 and
73,990), and the run fails otherwise. ``handover`` now runs 86,857 core
cycles (64,112 in run 24). Scratch copies of the aligner with the window
moved one cycle later, or shortened to its second cycle, passed the bench of
run 24 and fail this one at the READ_STATUS of context 2 or context 3. A
block in the very cycle of the leaving cannot be told apart at the ports.

Sign-off
--------

``signoff run signoff/fgu.toml --record -j 14`` on commit ``ba6c60c``:

.. code-block:: text

   PASS  bench        17 of 17 items passed, 176 s
   PASS  coverage     3 of 3 items passed, 254 s
   PASS  rtl          7 of 7 items passed, 767 s
         note: not a full proof: 139 of 39949 compare points rest on 20000 random cycles (u_core_ctrl.u_reader.map_addr[6], ...)
   PASS  gatesim      24 of 24 items passed, 1027 s
   PASS  mutants      2 of 2 items passed, 1408 s
   PASS  drc          3 of 3 items passed, 1433 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS fgu: 29 passed; not applicable: frozen, antenna, levels, faults, record

The run took 26 minutes. Every check passed, and the 15 figures written to
``runs/signoff.csv`` equal runs 21 and 24's. Coverage is run 24's (98.9% of
lines, 97.0% of branches), and the mutant draws were caught 30 of 30 and 20
of 20. The worst paths per mode and corner are run 21's.

DRC draws
---------

Seeds 6 and 7 (``--only drc --seed N -j 5``, 25 minutes each) passed with no
marker, with 46,116 and 47,730 markers in rules that stock blocks break too.
With the default draw and seeds 1 to 5 of run 24, eight draws have passed
on the final layout. Placed by the positions of the vias in each clipped
window, they cover about 297 of the 578 windows; each further draw adds
only about a dozen new ones.
