Release run of the layout with two core trees
=============================================

This run judged run 38's layout, with every transmit unit east of the map
macros and the core clock built as two trees, under the release bars:
``signoff run signoff/fgu.toml --release -j 10`` on commit ``7c5c51e``
(15.5 minutes), after the whole run 38 had written the record.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      13 of 13 items passed, 2 s
   PASS  lvs          7 of 7 items passed, 160 s
   PASS  bench        17 of 17 items passed, 494 s
   PASS  slack        60 of 60 items passed, 522 s
   PASS  ir           2 of 2 items passed, 784 s
   PASS  mutants      2 of 2 items passed, 833 s
   PASS  drc          3 of 3 items passed, 840 s
         note: the deck ran on 116 of the die's 578 windows; --seed draws others
   PASS  clocks       18 of 18 items passed, 924 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS fgu: 30 passed; not applicable: frozen, antenna, levels, faults

Every check passed, with run 38's figures: setup +59.3 ps (remap at SS),
hold +17.6 ps at FF, IR drop 2.51% on VSS, power 95.88 mW. The rebuilt check
compared all 13 committed views (the LEF, nine Liberty models and three
SDCs) with fresh ones, and the record check found every main figure within
2% of ``runs/signoff.csv``.

``make handoff`` then built the hand-off folder from the same layout with
this run's reports (the layout that sign-off judged and the one handed off
match); the integration notes' hand-off section lists its files, sizes and
checksums.

Release 1.5
-----------

Release 1.5 is commit ``7c5c51e`` with this record and the documents that
follow it. Its layout is run 38's, so every hand-off file differs from
release 1.4's; the west and east pins keep their places and the south pins
moved with the cell areas.
