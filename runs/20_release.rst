Release run on the layout of run 19
===================================

This run judged the layout of run 19 (flow of commit ``d50abe5``, hand-off
views of commit ``7d8c09d``, records of commit ``4490fd5``) with the release
bars, ``signoff run signoff/fgu.toml --release -j 9 --out
build/signoff/release20`` (40 minutes, beside a layout build on 6 threads).

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1830 s
   PASS  gatesim      24 of 24 items passed, 1993 s
   PASS  constrained  26 of 26 items passed, 2397 s
   PASS  clocks       18 of 18 items passed, 2397 s
   PASS  sdc          34 of 34 items passed, 2398 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS fgu: 30 passed; not applicable: frozen, antenna, levels, faults

Every check passed: lock, rebuilt, placement, size, structure, design, grid,
equiv, lvs, coverage, crossings, macros, bench, electrical, parasitics, slack,
corners, rtl, power, routing, ir, gatesim, drc, mutants, exceptions,
constrained, clocks, sdc, goals and record, whose figures equal run 19's
(die area 55,778 um2, setup slack 0.069414 ns, hold slack 0.017913 ns, power
97.471 mW). Frozen, antenna, levels and faults had nothing to judge.

This is the first release run that passes. Its layout is release 1.1. The
metal that reaches 9 nm below the die's south edge (record of run 19) is not
judged by any check and stays listed as a known weakness.
