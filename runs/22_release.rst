Release run on the layout of run 21
===================================

This run judged the layout of run 21 (flow of commit ``b157b35``, hand-off
views of commit ``a7c77db``, recorded figures of commit ``5811594``) with the
release bars, ``signoff run signoff/fgu.toml --release -j 12 --out
build/signoff/release22`` (29 minutes).

.. code-block:: text

   PASS  constrained  26 of 26 items passed, 1636 s
   PASS  clocks       18 of 18 items passed, 1637 s
   PASS  sdc          34 of 34 items passed, 1637 s
   PASS  drc          3 of 3 items passed, 1690 s
   PASS  mutants      2 of 2 items passed, 1694 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS fgu: 30 passed; not applicable: frozen, antenna, levels, faults

Every check passed, and the record check found every main figure within 2%
of run 21's. Frozen, antenna, levels and faults had nothing to judge. Its
layout is release 1.2, which keeps the block's metal inside the die. As in
every run, the DRC deck ran on a sample of the windows (116 of 578) and no
check looks for metal outside the die; the coordinates in the DEF were read
for that instead (record of run 21).
