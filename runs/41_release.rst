Release run of the layout of the mended RTL
===========================================

This run judged run 40's layout, built from the RTL with the five design
faults mended, under the release bars: ``signoff run signoff/fgu.toml
--release -j 10`` on commit ``b9223dc`` (37 minutes, beside a CI run of the
same commit on a fresh clone), after the whole run 40 had written the record.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      13 of 13 items passed, 7 s
   PASS  lvs          7 of 7 items passed, 483 s
   PASS  slack        60 of 60 items passed, 853 s
   PASS  bench        17 of 17 items passed, 921 s
   PASS  rtl          7 of 7 items passed, 1386 s
   PASS  ir           2 of 2 items passed, 1714 s
   PASS  gatesim      24 of 24 items passed, 1722 s
   PASS  clocks       18 of 18 items passed, 2041 s
   PASS  drc          3 of 3 items passed, 2121 s
         note: the deck ran on 116 of the die's 578 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2200 s
         note: survivor 109 (control): rtl/reader.sv:539: u_core_ctrl.u_reader.issue
         stuck at 1 as the condition of 'higher <= paths_after(grant);'
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS fgu: 30 passed; not applicable: frozen, antenna, levels, faults

Every check passed, with run 40's figures: setup +74.3 ps (the reader's
in-flight count at SS), hold +17.8 ps at FF, IR drop 2.14% on VSS, power
96.36 mW. The rebuilt check compared all 13 committed views with fresh ones,
and the record check found every main figure within 2% of
``runs/signoff.csv``. The control mutant 109 survives here as in run 40; the
bar passes with 19 of 20, and the README lists it.

``make handoff`` then built the hand-off folder from the same layout with
this run's reports; the integration notes' hand-off section lists its files,
sizes and checksums. CI (``.ci/run`` on a fresh clone of commit ``b9223dc``
with an empty ``HOME``) passed.

Release 1.6
-----------

Release 1.6 is commit ``b9223dc`` with this record and the documents that
follow it. Its RTL mends the five design faults of run 40 and its layout is
run 40's, so every hand-off file differs from release 1.5's; the pins keep
their places and order.
