Every ATPG pattern through the gate netlist
===========================================

Run 31 simulated 24 of the 2,343 stuck-at patterns on the gate netlist.
The pattern testbench held at most 256 patterns, so ``atpg_tb.sv`` now
holds 4,096, ``tests/atpg/run.sh`` takes ``--simulate all`` and
``--reuse`` (the patterns already made from the same netlist), and
``make atpg`` simulates every pattern of the first set. ``make
atpg-check-all`` ran it on run 31's patterns and run 21's netlist with the
kit's cell models, zero delays, through the shift and capture protocol:

.. code-block:: text

   atpg: chose 2343 patterns (1852 core, 491 tx in the file) into build/atpg/check_all/patterns.txt
   atpg-sim: 30039981 bits compared, 0 mismatches
   atpg-sim: PASS
   atpg: PASS after 156 s

Before the testbench was enlarged, the same run stopped with no verdict at
the 257th pattern (``bad pattern line: pattern 256``, exit 2), as a check
that cannot read its input must. The second set of patterns, with the
functional inputs held, was not simulated.
