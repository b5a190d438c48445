Five design faults mended, and the layout of the mended RTL
============================================================

Verification found five faults in the frozen RTL. Two of them lose or corrupt
payload in the nominal case or after an ordinary upstream failure: eight slots
in one frame phase overflow the buffer's lane-1 write queue, and a path whose
frame count lies 30 or more frames from the contexts' waits until the count
comes round. The others: eight paths asked at the shortest spacing run dry,
the second of two contexts that enter SYNC in one cycle with no reference is
not aligned, and a core reset clears the egress slot table under the
transmit side's unsynchronized lookup. Each mend has its reason from a
failing case, named in its commit message, and a bench case that fails on the
design before the mend and passes after it. This run builds the new layout
from the mended RTL and takes it through the whole sign-off.

Faults and mends
----------------

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Commit
     - Failing case and cause
     - Mend
   * - ``6ab5d28``
     - Eight slots in one frame phase, two a cycle over four cycles: one bank
       gets eight words in four cycles, lane 0 always wins it, and the
       two-word lane-1 queue drops words (overflow counter 1 after one frame,
       239 to 255 within four).
     - Lane-1 write queue four words deep. The specification derives the
       depth: at most min(L, 8 - L) words after L cycles.
   * - ``c404af2``
     - A restart of the frame numbering after every slot went silent, and a
       path unrequested for 35 frames: ready and stale covered differences of
       1 to 29 and 2 to 29 only, and nothing restarted a running path.
     - Stale for a difference of 2 to 58. A path stops while the reference
       is invalid and restarts by rule 1, and a fresh claim of the reference
       clears every frame-complete flag.
   * - ``252e6fa``
     - Eight paths asked every 5 clk_tx cycles: four words in flight gave
       about four words in six or seven cycles, against the 0.625 words a
       cycle needed, and 40 of 48 frames were abandoned.
     - Eight words in flight, a read queue eight deep, and the count kept in
       a register with an assertion that it equals the stages' sum.
   * - ``64305c0``
     - Two contexts deciding in one cycle with no reference: the lane-1 claim
       was suppressed and its lock needed ``ref_valid``.
     - The lane-1 context is judged against lane 0's new position (frame
       *n*, block 0).
   * - ``12510c4``
     - A core reset with slot 11 requested: the entry's bits cleared at the
       next core edge under the transmit lookup, which can take the enable as
       1 and a path bit as 0.
     - The table clears on ``core_hold`` and ``cross_seen`` together, once
       the transmit side holds the reset, and remap masks the FGU lookup
       while ``rst_cross`` is high. The crossing waiver names the reset.

Bench cases
-----------

Commit ``a51d299`` adds the five cases to the bench, inside its twelve runs.
Each was run on the RTL of commit ``9a123e2`` (with the new remap assertion)
and fails there; the first lines of each:

.. code-block:: text

   collide     READ_PATH tag c2: buffer overflow counter 58, expected 0
               path 2: frame 14 abandoned at position 27
   handover    path 0 sent no frame after frame 23, 34 frames behind, for 7.4 us
               after it was requested again, bound 5.0 us
               path 1 sent no frame for 7.4 us after the frame count restarted
               at 19, expected frame count 18 within 2.5 us
   reset_core  reply 08a5000020000002 (opcode 08): data 020000002, expected
               020000006 (context 1 in SYNC, not aligned)
               path 3 frame 16 position 1: idle word, expected context 1 sub-slot 23
               remap: egress slot 11 looked up while its table entry changed

With only the mended buffer, ``collide`` still fails on the eight paths (24
abandoned frames); with only the mended reader, it still fails on the
buffer (overflow counter 255). On the mended RTL all twelve runs pass, in
9.2 s of RTL simulation (8.9 s before). Measured there: after the restart of
the numbering every path started the newest ready frame 0.1 us after the
reference was valid again; path 0 resumed 2.2 us after it was requested
again, with 34 frames skipped and counted; FGU requests are answered up to
the second clk_tx edge after ``rst_core_n`` falls and get ``tx_blk_valid``
low from the third, at the bench's phase.

The bench model changed in two places. A core reset now drops the counts of
a sub-slot that the reset cuts short, because the transmit side answers
until it takes the reset, and the islot writes after a reset take each
context's slot from the generator, since the alignment case moves context 1
to slot 2.

Layout
------

Synthesis of the mended RTL gave 54,235 cells (13,247 registers), 1,615 more
than run 38's netlist, with an estimate met by 5 ps. Two stages needed a
change on the way.

Global routing. The full route after the repairs left one gcell edge a track
over capacity at (154.5, 76.4) um, over the east end of bank 6, where nine
nets (the bank's write data and repair buffers' nets between the cells west
and east of it) cross on M6, the only horizontal layer over an SRAM. A gcell
edge there has nine M6 tracks, and the cut of a tenth left eight. Without a
cut (``flow/pre_global_route.tcl``, commit ``dc055f1``) the route left no
edge over capacity, and detailed routing and the ECO finished with no
violation.

Clock tree. The core clock's capture insertion came to 359.6 ps at SS, over
the 350 ps target: the west tree reached its registers at 325.7 to 341.3 ps,
the east tree at 349.6 to 359.6 ps. The latest east register's clock path
showed the cause, against run 38's (routed, capture, SS, arrival at each
buffer's output in ps):

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Stage
     - Run 38
     - First layout of this run
   * - Controller output
     - 130.9
     - 130.7
   * - East split buffer (x 10.9 um)
     - 157.7
     - 157.5
   * - Trunk root
     - 206.6, BUFx16f at x 158 um
     - 218.0, BUFx8 at x 170 um
   * - First branch
     - 251.2
     - 263.2
   * - Third level
     - 293.6, 25 um away
     - 314.0, 70 um away
   * - Leaf
     - 336.8
     - 355.3

The east tree's split buffer is now an SLVT BUFx16f, and ``flow/post_cts.tcl``
sets the east trunk's root to an SLVT BUFx16f (commit ``57b4fd3``). Trials on
the tree before routing, with estimated wires (capture, SS, latest register):

.. list-table::
   :header-rows: 1
   :widths: 64 36

   * - Tree
     - Insertion (ps)
   * - As built (BUFx8 root)
     - 389.8
   * - Tree builder's ``-root_buf BUFx24``
     - 406.4
   * - Tree builder's ``-root_buf BUFx16f``
     - 385.3
   * - Relay buffer on the trunk at x 100, 140 or 190 um, ``-root_buf BUFx16f``
     - 418.0, 403.5, 446.0
   * - Root set to BUFx16f after the tree
     - 379.5
   * - Root set to BUFx24, and BUFx24 at the third level
     - 389.3
   * - Root set to BUFx16f, third level BUFx24
     - 383.7
   * - Root set to BUFx16f, split buffer BUFx24 SLVT
     - 378.1
   * - Root set to BUFx16f, split buffer BUFx16f SLVT (kept)
     - 374.5

Routed, the kept tree gives 343.2 ps in capture at SS, 6.8 ps inside the
target. ``make eco FLOW_THREADS=8`` at commit ``57b4fd3`` built the layout
(GDS sha256 ``1435824a771ce1da``).

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Run 38
     - This run
   * - Cells at synthesis
     - 52,620
     - 54,235
   * - Placed cells (final)
     - 62,509
     - 64,130
   * - Legalized HPWL (um)
     - 639,734
     - 613,879
   * - Nets across the maps (``make unit-spread``)
     - 417
     - 438
   * - Overflow after the full route
     - none
     - none
   * - Global-route wire length (um)
     - 832,226
     - 818,153
   * - ECO: cells added, resized
     - 1,254, 44
     - 1,633, 110
   * - Detailed routing and ECO routing violations
     - 0
     - 0
   * - Utilization at placement (``make check-floorplan``)
     - 52.55%
     - 53.06%
   * - Setup WNS after the ECO, SS (ps)
     - +49.10
     - +64.86
   * - Hold WNS after the ECO, FF (ps)
     - +17.90
     - +18.08

The clock report on the routed layout with its extracted parasitics:

.. code-block:: text

   domain    port      corner   registers      min     mean      max     skew  result
   occ_core  clk_core  slow         10250    280.0    291.0    297.6     17.6  PASS
   occ_core  clk_core  fast         10250    166.8    180.9    194.3     27.5  PASS
   occ_tx    clk_tx    slow          2987    237.4    241.8    245.4      8.0  PASS
   occ_tx    clk_tx    fast          2987    128.8    132.7    135.8      7.0  PASS
   capture:
   occ_core  clk_core  slow         10250    325.4    336.6    343.2     17.8  PASS
   occ_core  clk_core  fast         10250    190.1    204.2    217.6     27.5  PASS
   occ_tx    clk_tx    slow          2987    282.3    286.7    290.3      8.0  PASS
   occ_tx    clk_tx    fast          2987    151.9    155.8    158.9      7.0  PASS

.. image:: ../doc/images/fgu_layout.png
   :alt: Routed layout of run 40
   :width: 100%

Sign-off
--------

The hand-off views of this layout were committed (``make handoff-views``,
commit ``7dd631c``), and the whole sign-off ran with ``--record`` on that
commit (``signoff run signoff/fgu.toml --record -j 7``, 52 minutes, beside
the transition ATPG and two DRC draws). A first whole run in a separate work
folder of the same commit had passed 28 checks, with the lock not applicable
there, since the lock lies outside that folder.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      13 of 13 items passed, 7 s
   PASS  lvs          7 of 7 items passed, 483 s
   PASS  equiv        6 of 6 items passed, 491 s
   PASS  slack        60 of 60 items passed, 1071 s
   PASS  crossings    13 of 13 items passed, 1332 s
   PASS  rtl          7 of 7 items passed, 1476 s
         note: not a full proof: 149 of 41245 compare points rest on 20000 random cycles
   PASS  bench        17 of 17 items passed, 1848 s
   PASS  coverage     3 of 3 items passed, 2205 s
   PASS  power        5 of 5 items passed, 2208 s
   PASS  ir           2 of 2 items passed, 2506 s
   PASS  gatesim      24 of 24 items passed, 2558 s
   PASS  clocks       18 of 18 items passed, 2655 s
   PASS  drc          3 of 3 items passed, 3065 s
         note: the deck ran on 116 of the die's 578 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 3112 s
         note: survivor 109 (control): rtl/reader.sv:539: u_core_ctrl.u_reader.issue
         stuck at 1 as the condition of 'higher <= paths_after(grant);'
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS fgu: 29 passed; not applicable: frozen, antenna, levels, faults, record

Every check passed. The worst paths per mode and corner (slack in ps):

.. list-table::
   :header-rows: 1
   :widths: 16 10 74

   * - Check
     - Slack
     - Path and cause
   * - setup, func and capture, SS
     - +74.3
     - ``u_core_ctrl.u_reader.request[0]`` to ``words_queued[3]``: the grant
       and the register that counts the words in flight (run 38: +59.3 ps on
       a remap path)
   * - setup, func and capture, TT
     - +351.3
     - the same path
   * - setup, func FF; shift SS, TT, FF
     - +419.5; +293.3, +489.4, +594.4
     - ``rx_block[63]`` to its input register, the port's budget
   * - setup, capture, FF
     - +469.2
     - a buffer bank's read data to ``rd_rsp_data``
   * - hold, every mode, FF
     - +17.8
     - ``u_core_ctrl.u_cfg.accepted[0]`` to a scan input of ``returned[0]``,
       one chain step; the ECO repairs hold to a margin of 15 ps
   * - hold, every mode, SS and TT
     - +43.9, +27.7
     - the same chain step

The other figures: static IR drop 1.65% on VDD (11.6 mV) and 2.14% on VSS
(15.0 mV), both under 3%; power 96.36 mW in functional mode at TT on the
workload (run 38: 95.88 mW); coverage 99.4% of lines and 97.5% of branches
(run 38: 98.9% and 97.0%); 30 of 30 mutants of the general draw and 19 of 20
of the control draw caught. The survivor moves the reader's round-robin
pointer also in cycles without a grant; trials in work folders that drove
the engine to its in-flight limit with reads retried found no egress
difference, and the one difference seen, two frame starts a request later
after every slot paused, is a timing that the specification leaves open, so
no case was added and the survivor is listed as a weakness. The bench took
8.7 s of RTL simulation. ``runs/signoff.csv`` changed in nine figures: cell
area 9,778.78 um2 (9,624.86), synthesized cells 54,223 (52,608), wire length
679,897 um (697,141), timed and excepted endpoints, power, setup and hold.

Project checks
--------------

The project's checks on the routed layout, at commit ``7dd631c`` (the
stuck-at and transition ATPG on 3 threads each, beside the whole sign-off
runs, 16 and 81 minutes):

.. code-block:: text

   check-floorplan   outline 333.700 x 167.200 um, 1.996:1; utilization 53.06% (open,
                     pending); SRAMs, pins (east 148, south 86, west 146), 40 chains of
                     330 to 332 registers, signals M2 to M7: pass
   check-slvt-final  SLVT 0.51% (329 of 64,130 cells, clock tree buffers only): pass
   check-die-bounds  all 44 GDS layers inside the die: pass
   clock-report      func and capture, every domain and corner: pass
   equiv             placed netlist equal to the RTL (functional mode): pass
   occ-sim, xprop    pass, and each injected fault fails as it must
   scan-flush        all 40 chains flush, 13,233 registers: pass; the injected
                     swap fails as it must
   atpg              stuck-at: 87.11% of 441,690 modelled pin faults detected, test
                     coverage 92.95% (99.86% without the SRAM-blocked faults),
                     2,460 patterns, every pattern simulated, no mismatch; the
                     flipped bit fails as it must
   atpg-transition   76.23% of 441,690 modelled pin faults detected (launch on
                     capture with the double pulse), test coverage 85.62% (99.69%
                     without the blocked faults), 7,943 patterns, every pattern
                     simulated, no mismatch; the flipped bit fails as it must
   shift-power       10.50 mW at TT (4.79 mW of it the SRAMs'), 270,038 pins
                     annotated: pass
   integration-trial four blocks from the committed views: 1,520 of 1,520 block
                     pins reached, no router violation, every M9 supply strap
                     covered by the top's grid
   integration-timing worst slack of the shim, block, reset and test interfaces
                     +30.3 ps (hold, func, FF), every mode and corner met

The fault list grew with the netlist (441,690 modelled pin faults against
429,264 in run 38); the scan flops, chains and protocol are the same.

DRC draws
---------

Two more draws of the deck on this layout's GDS, ``--only drc --seed 1`` and
``--seed 2`` at ``-j 3`` side by side (44 minutes each, beside the ATPG),
passed with no marker beyond a stock block's (43,917 and 43,229 markers in
16 rules that stock blocks break too). The windows that the three draws
cover together were not counted.

Figures in the documents
------------------------

The figures that the interface and the specification now give for replies,
table writes, resets, the silence limit, the reference and a path asked
through several slots come from simulations of the mended RTL in scratch
benches outside the project, over several phases between the clocks, and
from the RTL's pipeline. They are not part of the bench, which checks only
the edge at which FGU slots go quiet in a core reset (the third, at its
phase) and the cases above.

Not run or left open
--------------------

- Case A of the restart uses all eight slots, not three slots to two paths,
  and does not prove the flag clear itself: its frame number keeps old tags
  from matching new frame counts, so a design without the clear would pass
  it too. Case B uses eight slots, not two.
- No case covers random slot phases with eight contexts, or the
  first alignment when only lane 1 decides.
- The remap assertion flags a change of an entry within one clk_tx cycle of
  its lookup, not a change at another moment while the slot is requested.
- When the last aligned context leaves and a context aligns against its
  position in the next cycle, the reference is invalid for one cycle and
  every path stops and restarts by rule 1, abandoning the frame it was
  sending, although the numbering runs on. The specification states this;
  no bench run covers it.
- A core reset that arrives while ``cross_seen`` is still high from a
  transmit reset that has just ended can clear the slot table before the
  transmit side holds the new reset, because the exchange cannot tell the
  two resets apart. The design relies on the two resets not ending and
  starting within a few cycles of each other.
- The tree trials were judged before routing on estimated wires, and their
  databases were not kept.
