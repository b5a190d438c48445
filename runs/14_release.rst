Release run on the layout of run 13
===================================

This run judged the layout of run 13 (commit ``c604ecc``) with the release
bars, ``signoff run signoff/fgu.toml --release -j 12`` (36 minutes, with a
CI run of the project beside it for part of the time), and the hand-off was
then built from it with ``make handoff`` (its checksums are in the
integration notes as tagged ``release-1.0``, section "Hand-off build of
release 1.0").

.. code-block:: text

   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed, 2099 s
   PASS  ir           2 of 2 items passed, 2099 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   FAIL  goals        2 of 3 items passed, 0 s
         fail die_area_um2: 58482 (at most 55800) [open: 58,482 um2 on the 342 x 171 um trial die, ...]
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL fgu (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, levels, faults

Every check but one passed: lock, rebuilt, placement, size, design,
structure, grid, lvs, parasitics, electrical, slack, corners, crossings,
equiv, bench, coverage, macros, rtl, gatesim, power, routing, exceptions,
clocks, constrained, sdc, drc, mutants, ir and record, whose figures equal
run 13's (setup slack 0.053433 ns, hold slack 0.017835 ns, power
96.199 mW). Frozen, antenna, levels and faults had nothing to judge.

The one failure is the die area, 58,482 um2 on the trial die against the
bound of 55,800 um2, for the reason in the record of run 07. Under the
release bars an open item fails, so release 1.0 is not signed off.
