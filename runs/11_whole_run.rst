Whole sign-off run on the layout of run 09
==========================================

This run rebuilt the layout of run 09 from a clean build folder on a new
machine (``make eco FLOW_THREADS=10`` at commit ``f4d2098``), rebuilt the
hand-off models, and ran the whole sign-off with the normal bars,
``signoff run signoff/fgu.toml -j 8`` (45 minutes, with two layout trials of
run 12 beside it on 6 cores).

The rebuilt layout is the same as run 09's: the timing ECO printed the same
summary (setup at the slow corner 63.32 ps before and 62.68 ps after, hold
at the fast corner 10.88 ps before and 17.78 ps after, 1,337 buffers added
and 113 cells resized), and the rebuilt Liberty, LEF and SDC views were
byte for byte those committed in ``handoff/``.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2726 s
         note: the deck ran on 126 of the die's 630 windows; --seed draws others
   N/A   levels       no macro is a hardened block with a gds and no netlist
   OPEN  goals        2 of 3 items passed, 0 s
         fail die_area_um2: 58482 (at most 55800) [open: 58,482 um2 on the 342 x 171 um trial die, ...]
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN fgu (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, levels, faults

Every check passed but the goals group, whose one open item is the die
area, listed in ``signoff/pending`` for the reason in the record of run 07.
The figures that the ``record`` check printed equal run 09's: setup slack
0.066584 ns, hold slack 0.017589 ns, power 96.535 mW, cell area 9,573 um2,
die 58,482 um2.

The mutation check again left survivor 96, the reader's check-slot counter
not wrapping at the swap slot, listed in the README.
