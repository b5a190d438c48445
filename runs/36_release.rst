Release run with the GDS dates fixed
====================================

The stream-out writes the time of the run into the GDS's library and
structure headers, so each build of the same layout gave another GDS
checksum. Commit ``77c99a4`` writes zeros into those dates after the
stream-out (``scripts/gds_fixed_dates.py``, with its cases in CI). The
flow of that commit rebuilt run 21's layout from the floorplan on in the
project's build folder (``make eco FLOW_THREADS=6``, 15 minutes, since the
flow settings' comments had changed): the databases after the floorplan,
placement, clock tree, routing and ECO, and the final DEF, netlist and
SPEF came out byte for byte as before, and the new GDS equals the GDS of
the earlier build of 21 December with its dates zeroed (sha256
``d3b61db62b062e99``). ``make check-die-bounds`` passed on it (44 layers
inside the die).

This run judged that GDS with the unchanged layout under the release bars:
``signoff run signoff/fgu.toml --release -j 10`` on commit ``6b7b636``
(45 minutes).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      13 of 13 items passed, 7 s
   PASS  lvs          7 of 7 items passed, 438 s
   PASS  slack        60 of 60 items passed, 1050 s
   PASS  ir           2 of 2 items passed, 2519 s
   PASS  drc          3 of 3 items passed, 2670 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS fgu: 30 passed; not applicable: frozen, antenna, levels, faults

Every check passed, with run 30's figures: setup +81.3 ps and hold
+17.2 ps at FF, IR drop 2.27% on VSS, power 97.35 mW. The DRC and LVS decks
read the new GDS; the rebuilt check compared all 13 committed views with
fresh ones.

DRC draws
---------

Three more draws of the deck on this GDS, ``--only drc --seed 18`` to
``--seed 20`` at ``-j 4`` side by side (33 to 35 minutes each), passed with
no marker beyond a stock block's. Placed by the vias in each clipped window,
the twenty-one draws on this layout (the default and seeds 1 to 20) cover
about 394 of the 578 windows, against 384 after eighteen.

Release 1.4
-----------

The layout is run 21's, as in releases 1.2 and 1.3, and every hand-off file
but the GDS equals release 1.3's (the integration notes' hand-off section
lists them). ``make handoff`` also had to learn to copy a GDS whose
database had not changed (commit ``6b7b636``).
