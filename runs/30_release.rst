Release run with the corrected views
====================================

The four-block trial (run 29) found faults in release 1.2's views, and
commit ``ebbbd87`` corrected them and added the test modes' models. This run
judged the unchanged layout of run 21 with those views under the release
bars: ``signoff run signoff/fgu.toml --release -j 10`` on commit ``a3ac6fd``
(47 minutes).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      13 of 13 items passed, 6 s
   PASS  slack        60 of 60 items passed, 1350 s
   PASS  ir           2 of 2 items passed, 1624 s
   PASS  mutants      2 of 2 items passed, 2359 s
   PASS  drc          3 of 3 items passed, 2402 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS fgu: 30 passed; not applicable: frozen, antenna, levels, faults

Every check passed. The rebuilt check compared all 13 committed views (the
LEF, nine Liberty models and three SDCs) with fresh ones, and the record
check found every main figure within 2% of ``runs/signoff.csv``: setup
+81.3 ps (remap at SS), hold +17.2 ps at FF, the same paths as run 21.

DRC draws
---------

Ten more draws of the deck, ``--only drc --seed 8`` to ``--seed 17`` at
``-j 3`` or ``-j 4`` (28 to 37 minutes, two side by side), passed with no
marker beyond a stock block's. Placed by the vias in each clipped window,
the eighteen draws on this layout (the default and seeds 1 to 17) cover
about 384 of the 578 windows, against 297 after eight.

Release 1.3
-----------

The layout is run 21's, as in release 1.2. The hand-off views are those of
commit ``ebbbd87`` with the integration notes, the integration trial and
the stuck-at ATPG that follow it; ``make handoff`` wrote the files listed in
the integration notes' hand-off section, with this run's reports.
