Release run on the layout of run 17
===================================

This run judged the layout of run 17 (flow of commit ``ee30ce1``, hand-off
views of commit ``66cc087``) with the release bars, at commit ``5ab6a0c``,
whose testbench times the skip of a stale frame in the ``reset_tx`` run:
``signoff run signoff/fgu.toml --release -j 12 --out
build/signoff/release18`` (32 minutes). No release was tagged from it.

.. code-block:: text

   PASS  gatesim      24 of 24 items passed, 1451 s
   PASS  mutants      2 of 2 items passed, 1841 s
   PASS  ir           2 of 2 items passed, 1900 s
   PASS  drc          3 of 3 items passed, 1916 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   FAIL  goals        2 of 3 items passed, 0 s
         fail die_area_um2: 58482 (at most 55800) [open: 58,482 um2 on the 342 x 171 um trial die, ...]
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL fgu (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, levels, faults

Every check but one passed: lock, rebuilt, placement, size, structure,
design, grid, equiv, crossings, lvs, electrical, parasitics, slack, corners,
bench, macros, rtl, gatesim, coverage, power, constrained, exceptions,
clocks, sdc, routing, ir, drc, mutants and record. The layout figures equal
run 17's (setup slack 0.021307 ns, hold slack 0.017683 ns, power
96.130 mW). Frozen, antenna, levels and faults had nothing to judge.

The mutation check caught 30 of 30 mutants in the general draw and 20 of 20
in control logic. Mutant 96, the reader's check-slot counter not wrapping at
the swap slot, survived every earlier run and now fails ``reset_tx``, whose
paths must skip a stale frame within 12 core cycles of showing it running.
Coverage stays at 98.9% of lines and 96.8% of branches.

As in the release run 14, the one failure is the die area, 58,482 um2 on
the trial die against the bound of 55,800 um2, for the reason in the record
of run 07. The layout of run 17 is therefore not signed off either.
