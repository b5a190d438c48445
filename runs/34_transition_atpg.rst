Transition-delay ATPG
=====================

The controllers pulse twice when ``test_occ_double`` is set, for at-speed
test, but the stuck-at patterns of run 31 use one pulse. ``make
atpg-transition`` adds launch-on-capture transition faults (slow to rise
and slow to fall) on the same 431,888 modelled pins: the first pulse of a
domain's window launches the transition from the loaded state, the second
captures it, and the other domain holds. The engine treats a transition
fault as the stuck-at fault of the capture frame with a launch condition on
the launch frame, in both its fault simulation and its search. Functional
inputs are held over both pulses and the outputs are not observed at speed.

Result
------

The figures below come from a run of this code on run 21's netlist in a
separate work copy, with 2 threads and a time budget of 3,600 s that the
search did not reach (its deterministic phase ended after 3,369 s, of which
2,010 s were spent merging patterns). ``make atpg-transition`` at commit
``c834f86``, with 4 threads and no budget, then gave a byte-identical
pattern file and fault list in 3,643 s, and 4,180 s with the simulation of
every pattern:

.. code-block:: text

   Run t
     launch on capture, two pulses; functional inputs controlled and held, outputs not observed
         328773  DT                   detected
            478  UT_UNUSED            untestable: no path to any observation point
          55347  UT_BLOCKED_X         untestable: blocked by X (macro outputs, held inputs) or unobserved pins
           3589  UT_BLOCKED_CONSTANT  untestable: blocked by test-mode constants (resets, test pins)
          42872  UT_REDUNDANT         untestable: redundant
              6  UT_CAUSE_UNDECIDED   untestable: proven, cause undecided
            823  AB                   aborted at the conflict limit
     fault coverage  76.12% (detected / modelled)
     test coverage   99.75% (detected / (modelled - untestable))
     test coverage   85.41% (detected / (modelled - untestable other than UT_BLOCKED_X))
     patterns        7728 (6145 core, 1583 tx)
     engine time     3438.6 s

Every transition detection is also a stuck-at detection. Of the faults whose
stuck-at twin is detected, 26,839 are blocked here, mostly those seen only
at the outputs, which are not observed at speed, and 18,496 are redundant,
because a held input cannot launch or the state after the launch pulse
cannot give the final value.

Checks
------

- All 7,728 patterns passed a zero-delay simulation of the gate netlist
  through the shift and capture protocol with two pulses: 99,670,392 bits
  compared, no mismatch. The cell models have no delays, so this checks the
  logic and the two-pulse sequencing, not the timing of the paths.
- ``make atpg-transition-fault`` flipped one expected bit (pattern 12, chain
  0, bit 0), and the check failed on exactly that bit. The same patterns run
  with one pulse instead of two failed on 14,805 of 310,028 bits, so the
  second pulse is exercised.
- ``make atpg-cases`` (in CI) now has two transition cases worked out by
  hand: ``transition``, in which a net that is always 1 after the launch
  pulse cannot fall, and ``gated_transition``, in which a clock gate's enable
  is sampled in each frame. Each passed, and a bad copy of each failed.
- The stuck-at figures of run 31 repeat exactly with the extended code.

Not covered
-----------

No timing is checked: the patterns are not simulated with delays. Launch on
shift and inputs that change between the pulses are not modelled, which is
why the fault coverage stays at 76%. The netlist has no functional clock
gates, so the per-frame gate model is exercised only in the cases. 823
faults stay aborted and 6 are untestable of an undecided cause; both count
as not detected. The search runs on one thread, and the pattern file takes
206 MB.
