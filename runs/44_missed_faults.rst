Two faults the bench missed, and a whole sign-off of the stronger bench
=======================================================================

Two one-line changes to the RTL passed every run of the bench: the command
unit left its map-read wait flag out of the reset and flush branch, and the
reader's swap vote took a path in the first multiframe for one in the second
and the reverse. Both change what the ports show, and the bench now has a
case for each. The RTL and the layout are those of run 43.

Faults and cases
----------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Fault
     - Why no run showed it
     - Case (commit ``7d9609f``)
   * - ``cfg``: ``map_wait`` keeps its value through a core reset or a
       transmit reset's flush.
     - The flag is high for one cycle, between the map access of a READ_MAP
       and its reply. No reset met that cycle, and the bench took a reply
       for a command sent before a reset as optional at any time.
     - ``reset_tx``, before the traffic starts: twenty READ_MAPs of the
       standby copy, each met by a transmit reset that falls 1.55 to 4.59
       core periods after the command's block, in steps of one eighth of a
       ``clk_tx`` period. Once a reset ends, replies still owed from before
       it are forgotten (the interface's Resets section: they are lost), so
       a later reply for them fails.
   * - ``reader``: the vote of a path reading frame *k* with *k* < 20 goes to
       the third multiframe, and with 20 <= *k* < 40 to the second.
     - The only swap armed with paths running came between frame 19 and 20,
       one path in each of the two multiframes, so both votes together still
       chose frame 40.
     - ``swap``, at its end: word 5 of the standby copy is written back, a
       second swap is armed while every path reads frame 61, and frames 80
       on must read the other copy.

Each fault was applied to a scratch copy of the RTL and the run built with
the same simulator options as the sign-off's bench (seed 1). Both runs stop
at 40 errors; the first lines:

.. code-block:: text

   map_wait out of the reset (reset_tx):
   ERROR at 8806000 ps (core 8806, tx 6880): reply 0492000000000000 with no command outstanding
   ERROR at 8899000 ps (core 8899, tx 6952): reply 0494001000000000 with no command outstanding

   swap vote (swap):
   ERROR at 135665000 ps (core 135665, tx 105988): path 1: frame 61 abandoned at position 11
   ERROR at 135677000 ps (core 135677, tx 105998): path 0: frame 61 abandoned at position 11

A debug print in the scratch copy of the command unit (not in the tree) showed
the resets reaching the unit three to six cycles after the read was taken;
eight of the twenty trials meet the cycle in which the flag is high. On the
design all twelve runs pass. The ``swap`` run grows from 101 to 188 us of
simulated time, and the twelve runs take 8.0 s together (``make bench``).

Layout
------

On this machine ``make eco FLOW_THREADS=8`` rebuilt the layout of run 43 from
the committed files: GDS sha256 ``6f7b58741f4da10a`` and database
``d856bbbd48313bd6``, as in run 43. ``make handoff-views`` wrote the
committed views again unchanged. The project's layout checks were not run
again, since no input of theirs changed.

Sign-off
--------

The whole sign-off ran with ``--record`` on commit ``c1177fe``
(``signoff run signoff/fgu.toml --record -j 7``, 36 minutes, beside a CI run
of the same commit, which passed).

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      13 of 13 items passed, 4 s
   PASS  lvs          7 of 7 items passed, 266 s
   PASS  equiv        6 of 6 items passed, 281 s
   PASS  slack        60 of 60 items passed, 568 s
   PASS  coverage     3 of 3 items passed, 735 s
   PASS  rtl          7 of 7 items passed, 874 s
         note: not a full proof: 119 of 41332 compare points rest on 20000 random cycles
   PASS  bench        17 of 17 items passed, 1184 s
   PASS  ir           2 of 2 items passed, 1348 s
   PASS  gatesim      24 of 24 items passed, 1371 s
   PASS  drc          3 of 3 items passed, 1671 s
   PASS  mutants      2 of 2 items passed, 1680 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS fgu: 29 passed; not applicable: frozen, antenna, levels, faults, record

The layout's figures are run 43's to the last digit (``runs/signoff.csv`` is
unchanged): setup +37.7 ps, hold +17.9 ps at FF, IR drop 1.68% on VDD and
2.18% on VSS, power 96.78 mW. Coverage rose to 99.5% of lines (1,275 of
1,282) and 98.1% of branches (412 of 420), from 99.4% and 97.9%; the
mutation check caught 30 of 30 in the general draw and 20 of 20 in the
control draw. Every run passed on both netlists from three random starts and
from all ones. The equivalence proof left 119 compare points to random
simulation (run 43: 153).

Not run or left open
--------------------

- The core-reset form of the first fault (the flag held through a core
  reset) has no case of its own; the transmit-reset case catches the fault.
- No release run was made on this layout.
