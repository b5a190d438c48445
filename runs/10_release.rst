Release run
===========

This run judged the layout of run 09 (commit ``76541b7``) with the release
bars, ``signoff run signoff/fgu.toml --release`` (36 minutes on 12 cores),
with the pending list as commit ``75fb8e7`` left it: the die area goal and
the project's utilization row. Under the release bars an open item fails.

.. code-block:: text

   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   PASS  slack        60 of 60 items passed
   PASS  record       17 of 17 items passed
   FAIL  goals        2 of 3 items passed
         fail die_area_um2: 58482 (at most 55800)
   SIGNOFF FAIL fgu (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, levels, faults

Every check but one passed: lock, rebuilt, design, size, structure, grid,
placement, macros, equiv, rtl, lvs, crossings, bench, coverage, mutants,
gatesim, power, ir, drc, routing, corners, parasitics, slack, clocks,
electrical, sdc, constrained, exceptions and record (the figures within 2% of
run 09's). Frozen, antenna, levels and faults had nothing to judge.

The one failure is the die area, 58,482 um2 on the trial die against the
bound of 55,800 um2, for the reason in the record of run 07. The release is
therefore not signed off.

After this run the layout tool's stamp line was taken out of the committed
hand-off views (commit ``a5faaf5``), and ``signoff run --only lock,rebuilt``
passed again on them (7 of 7 items).
