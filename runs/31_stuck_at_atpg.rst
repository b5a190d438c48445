Stuck-at ATPG
=============

Until this run the block had scan chains but no test patterns and no fault
coverage figure. ``make atpg`` runs the project's own stuck-at ATPG on the
routed netlist: ``tests/atpg/atpg.py`` reads the netlist and the kit's
Liberty functions, applies the test protocol of ``tests/atpg/fgu.protocol``
(resets held high, one fast pulse in one domain per pattern, the other
domain's flops holding their load), and hands a gate model to a C++ engine
that simulates 64 patterns at a time in three values, drops faults with
random patterns and then searches for a test for each fault left with a
small CDCL solver, 1,000 conflicts a fault. It then simulates 24 of the
patterns (12 a domain) on the netlist with the kit's cell models through
the real shift and capture protocol.

Result
------

On run 21's netlist, 4 threads, no time budget, 944 s for both sets and
953 s with the simulation. A second run at commit ``84bee52``, after a fault
in the report's header line had been mended, gave the same classes, counts
and patterns in 854 s:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Pin faults (not collapsed)
     - (a) inputs driven, outputs observed
     - (b) inputs held at X, outputs not observed
   * - Detected
     - 376,493
     - 372,173
   * - Untestable: blocked by X (SRAM outputs, held inputs, unobserved pins)
     - 28,535
     - 32,855
   * - Untestable: redundant
     - 24,448
     - 24,448
   * - Untestable: blocked by test-mode constants
     - 1,420
     - 1,420
   * - Untestable: no path to an observation point
     - 478
     - 478
   * - Untestable, cause undecided
     - 9
     - 9
   * - Aborted
     - 505
     - 505
   * - Fault coverage (detected / 431,888 modelled)
     - 87.17%
     - 86.17%
   * - Test coverage, SRAM-blocked faults counted
     - 92.84%
     - 91.77%
   * - Test coverage, every untestable fault left out
     - 99.87%
     - 99.86%
   * - Patterns (core / transmit)
     - 2,343 (1,852 / 491)
     - 2,327 (1,819 / 508)

Of the 525,906 pin faults, 94,018 are counted but not modelled: 60,754 on
the scan path only (SI, SE, the scan enable tree, scan outputs), 27,446 on
the clock network, 5,324 on SRAM pins, 330 on the reset synchronizers'
inputs, 132 in the clock controllers and 32 on tie cells.

.. code-block:: text

   atpg-sim: 308689 bits compared, 0 mismatches
   atpg-sim: PASS
   atpg: PASS after 953 s

Where the faults stay
---------------------

- The faults blocked by X lie around the buffer banks (``u_ingress.u_xbuf``
  and its nine banks, 5,980 in the buffer's own logic), where logic only
  feeds the SRAM inputs or only reads their outputs, which are X in capture.
  Testing them needs memory BIST or patterns that write and read the SRAMs,
  which the block does not have.
- 24,008 of the 24,448 redundant faults sit on a cell input wired to the
  same net as another input of that cell: synthesis fed one net to two
  inputs of three-input AO and OA cells, mostly in the remap, the
  configuration registers, the aligner and the reader.
- The faults blocked by test-mode constants are mostly the reset logic
  behind the synchronizers, whose outputs stay deasserted in test.
- The aborted faults are mostly in the CRC's XOR trees and wide egress
  cones. A trial with 20,000 conflicts a fault (``atpg.py run --conflicts
  20000``, 4 threads, 455 s for set a) settled 66 of the 505, all as
  untestable, so 439 stayed aborted and the fault coverage did not move;
  the make target keeps 1,000.

Checks
------

``make atpg-fault`` flips one expected bit (pattern 12, chain 0, bit 0) and
the simulation failed as it must:

.. code-block:: text

   atpg-sim: pattern 12 chain 0 bit 0: got 1, expected 0
   atpg-sim: 308689 bits compared, 1 mismatches
   atpg-fault: the flipped bit failed the check as it must

``make atpg-cases`` (in CI, 29 s) runs two small netlists written by hand in
``tests/cases/atpg``, whose classes are worked out in their ``.expect``
files: a consensus term whose stuck-at-0 is redundant, an input blocked by
an SRAM output and one tied by ``test_mode``, and faults seen only through a
clock-gated flop. Each passed, and a copy of each with one cell changed
failed its check.

Not covered
-----------

Only 24 of the 2,343 patterns were simulated on the gate netlist, with zero
delays, in this run (run 33 simulated all of the first set). The double capture pulse and transition faults are not used. X is
resolved per Liberty expression, so X that reconverges stays X. The QN
pins' faults are judged on the capture logic only; the scan path is left to
the flush. The engine's test search runs on one thread. The patterns are in
the engine's own text format, not in a tester format.
