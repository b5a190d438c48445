Whole sign-off run after the slot-write flags were specified
============================================================

The specification said that a slot table write clears the context's
alignment state, and did not say whether the frame-complete flags of its
frames still in the buffer go with it. The design clears them in all three
groups, and words that the reader has already queued still leave. The bench
model took only the context's last two frames as unsure at such a write, so
a run whose reader lagged three frames behind failed, as a trial of the
``handover`` run showed during the work of run 25. Commit ``fb10efc`` states
the design's behaviour in the specification's demap section and makes the
bench model call every frame of the context still in the buffer unsure at
the write. This whole sign-off run judged it on the unchanged layout of
run 21.

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 330 s
   PASS  bench        17 of 17 items passed, 399 s
   PASS  rtl          7 of 7 items passed, 1118 s
   PASS  mutants      2 of 2 items passed, 1692 s
   PASS  drc          3 of 3 items passed, 1730 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS fgu: 29 passed; not applicable: frozen, antenna, levels, faults, record

``signoff run signoff/fgu.toml --record -j 14`` on commit ``fb10efc``, 36
minutes. Every check passed, and the figures written to
``runs/signoff.csv`` equal run 25's. Coverage stayed at 98.9% of lines and
97.0% of branches, and the mutant draws were caught 30 of 30 and 20 of 20.

The change makes the model more permissive at a slot table write: no run
checks which words of the cleared frames leave as payload and which as
idle. The README lists this.
