Runs
====

RTL freeze
----------

RTL freeze is declared at commit ``9cdf338``. The outline is set from the
routed area of run 06 at that RTL. From there on, an RTL change needs a reason
from a report, a review finding or a failing test, named in its commit message
and in the table below.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Commit
     - RTL change after freeze and its reason
   * - ``6ab5d28``
     - Lane-1 buffer write queue four words deep: eight slots in one frame
       phase dropped lane-1 words (bench ``collide``, run 40)
   * - ``c404af2``
     - Stale window 2 to 58, paths restart while the reference is invalid,
       flags cleared on a fresh claim: a restarted frame count and a path
       unrequested for 35 frames waited for the count to come round (bench
       ``handover``, run 40)
   * - ``252e6fa``
     - Eight reader words in flight: eight paths asked every 5 transmit
       cycles ran dry (bench ``collide``, run 40)
   * - ``64305c0``
     - Lane-1 context judged against a same-cycle lane-0 claim: the second of
       two contexts entering SYNC in one cycle was not aligned (bench
       ``reset_core``, run 40)
   * - ``12510c4``
     - Egress slot table cleared only while the transmit lookup is masked: a
       core reset cleared it under the unsynchronized lookup (bench
       ``reset_core`` with its assertion, run 40)
   * - ``a51d299``
     - Simulation assertion in ``remap`` on the slot table crossing, no
       change to the logic (run 40)
   * - ``63adc5a``
     - A path that sees the reference invalid finishes the frame it reads,
       then restarts by rule 1: a frame complete in the buffer was cut when
       the only aligned context had a frame error (bench ``handover``,
       run 42)
   * - ``72a39ba``
     - Slot lookup held only while a core reset clears the table, with a
       clear request and acknowledgement of its own: FGU slots went
       unanswered at the third edge after a short transmit reset, and a
       core reset just after a transmit reset cleared the table unmasked
       (bench ``reset_tx`` and ``reset_core``, run 42)
   * - ``bf9f9fc``
     - A path marks its frame renumbered only when a context takes the
       reference afresh: after a loss of the reference for one cycle, the
       rest of a frame complete in the buffer left as idle words (bench
       ``handover``, run 43)

Table
-----

Each row is one run of the flow. Timing is at the slow corner (SS) in
functional mode, with the placement parasitics estimate and ideal clocks
until the clock tree is built. Hold is at the fast corner. Area is cells and
taps, without the SRAMs (19,765 um2).

.. list-table::
   :header-rows: 1
   :widths: 6 14 16 16 12 10 8 10 8

   * - Run
     - RTL
     - Stage reached
     - WNS core / transmit (ps)
     - TNS core (ns)
     - Hold (ps)
     - Overflow
     - Area (um2)
     - DRC
   * - 01
     - before run 02's fixes
     - synthesis
     - estimate met
     - 
     - 
     - 
     - 7,277
     - 
   * - 02
     - 8dfc7f7
     - placement
     - -159 / +112
     - see record
     - +2.5
     - 
     - 9,500
     - 

   * - 03
     - ba48b5c
     - GDS
     - +79 / +13 (extracted)
     - 0
     - +13
     - 6 edges
     - 9,460
     - 0 (router)
   * - 04
     - ba48b5c
     - sign-off, 22 of 29 pass
     - +20.8 (worst of both)
     - 0
     - +11.0
     - 6 edges
     - 9,460
     - 164 sampled
   * - 05
     - 0d69d9c
     - sign-off, 25 of 28 pass
     - +71.1 (worst of both)
     - 0
     - +10.3
     - 2 edges
     - 9,472
     - 34 sampled

   * - 06
     - 2e268ae
     - GDS, sign-off groups that the change moves
     - +91.6 / +85.7 (flow, extracted)
     - 0
     - +6.8
     - 2 edges
     - 9,474
     - not judged
   * - 07
     - eac50f5
     - global routing (stopped, DRT-0073 at the turned maps)
     - +83 (placement, flow)
     - 0
     - 
     - 
     - 9,344
     - 
   * - 08
     - c1e292f
     - sign-off after the ECO, 26 pass
     - +70.1 (worst of all modes and corners)
     - 0
     - +14.6
     - 2 edges
     - 9,559
     - 60 sampled
   * - 09
     - 76541b7
     - sign-off after the ECO, 27 pass, goals open
     - +66.6 (worst of all modes and corners)
     - 0
     - +17.6
     - 10 edges
     - 9,573
     - 0 sampled
   * - 10
     - 76541b7
     - release sign-off, 29 pass, die area fails
     - +66.6 (as run 09)
     - 0
     - +17.6
     - 10 edges
     - 9,573
     - 0 sampled
   * - 11
     - 76541b7
     - whole sign-off, 29 pass, goals open (SIGNOFF OPEN)
     - +66.6 (as run 09)
     - 0
     - +17.6
     - 10 edges
     - 9,573
     - 0 sampled
   * - 12
     - b9e817e
     - sign-off after the ECO, 26 pass, IR and port buffer fail
     - +60.3 (worst of all modes and corners)
     - 0
     - +17.6
     - none
     - 9,570
     - 0 sampled
   * - 13
     - c604ecc
     - sign-off after the ECO, 28 pass, goals open (SIGNOFF OPEN)
     - +53.4 (worst of all modes and corners)
     - 0
     - +17.8
     - 1 edge
     - 9,552
     - 0 sampled
   * - 14
     - c604ecc
     - release sign-off, 29 pass, die area fails
     - +53.4 (as run 13)
     - 0
     - +17.8
     - 1 edge
     - 9,552
     - 0 sampled
   * - 15
     - c604ecc
     - global route, three trials of a placement guide, none kept
     - see record
     - 
     - 
     - 80, 610 and 4 edges
     - 
     - 
   * - 16
     - bba824b
     - sign-off after the ECO, 28 pass, goals open (SIGNOFF OPEN)
     - +53.4 (as run 13)
     - 0
     - +17.8
     - 1 edge
     - 9,552
     - 0 sampled
   * - 17
     - 66cc087
     - sign-off after the ECO, 28 pass, goals open (SIGNOFF OPEN)
     - +21.3 (worst of all modes and corners)
     - 0
     - +17.7
     - none
     - 9,531
     - 0 sampled
   * - 18
     - 5ab6a0c
     - release sign-off, 29 pass, die area fails
     - +21.3 (as run 17)
     - 0
     - +17.7
     - none
     - 9,531
     - 0 sampled
   * - 19
     - 7d8c09d
     - sign-off on the 334 x 167 um die, 29 pass (SIGNOFF PASS)
     - +69.4 (worst of all modes and corners)
     - 0
     - +17.9
     - none
     - 9,672
     - 0 sampled
   * - 20
     - 4490fd5
     - release sign-off, 30 pass (SIGNOFF PASS)
     - +69.4 (as run 19)
     - 0
     - +17.9
     - none
     - 9,672
     - 0 sampled
   * - 21
     - a7c77db
     - sign-off on the 333.7 x 167.2 um die, 29 pass (SIGNOFF PASS)
     - +81.3 (worst of all modes and corners)
     - 0
     - +17.2
     - none
     - 9,597
     - 0 sampled
   * - 22
     - 5811594
     - release sign-off, 30 pass (SIGNOFF PASS)
     - +81.3 (as run 21)
     - 0
     - +17.2
     - none
     - 9,597
     - 0 sampled
   * - 23
     - ddaedbe
     - global route, crossing guide on the present die, not kept
     - see record
     - 
     - 
     - 148,401 edges
     - 9,708 at placement
     - 
   * - 24
     - a9e711a
     - sign-off of run 21's layout with the extended handover run, 29 pass (SIGNOFF PASS)
     - +81.3 (as run 21)
     - 0
     - +17.2
     - none
     - 9,597
     - 0 in six draws
   * - 25
     - ba6c60c
     - sign-off of run 21's layout with the handover window pinned, 29 pass (SIGNOFF PASS)
     - +81.3 (as run 21)
     - 0
     - +17.2
     - none
     - 9,597
     - 0 in eight draws
   * - 26
     - fb10efc
     - sign-off of run 21's layout after the slot-write flags were specified, 29 pass (SIGNOFF PASS)
     - +81.3 (as run 21)
     - 0
     - +17.2
     - none
     - 9,597
     - 0 sampled
   * - 27
     - (as run 21)
     - the die-bounds check on run 21's final GDS, 44 layers inside the die
     - 
     - 
     - 
     - 
     - 
     - 
   * - 28
     - (as run 21)
     - scan shift power of run 21's netlist at TT, 10.8 mW
     - 
     - 
     - 
     - 
     - 
     - 
   * - 29
     - (as run 21)
     - four blocks at a top from the views of ``ebbbd87``: routed clean, timed in every mode
     - 
     - 
     - +31.9 (top, FF)
     - none
     - 
     - 0 (router)
   * - 30
     - a3ac6fd
     - release run of run 21's layout with the corrected views, 30 pass (SIGNOFF PASS)
     - +81.3 (as run 21)
     - 0
     - +17.2
     - none
     - 9,597
     - 0 in eighteen draws
   * - 31
     - (as run 21)
     - stuck-at ATPG of run 21's netlist: 87.17% fault coverage, 2,343 patterns
     - 
     - 
     - 
     - 
     - 
     - 
   * - 32
     - (as run 21)
     - clock insertion in capture: 334.5 ps core, 330.3 ps transmit at SS
     - 
     - 
     - 
     - 
     - 
     - 
   * - 33
     - (as run 21)
     - all 2,343 ATPG patterns simulated on run 21's netlist, no mismatch
     - 
     - 
     - 
     - 
     - 
     - 
   * - 34
     - (as run 21)
     - transition ATPG of run 21's netlist: 76.12% fault coverage, 7,728 patterns
     - 
     - 
     - 
     - 
     - 
     - 
   * - 35
     - 550b957
     - detailed route, every transmit unit east of the maps, not kept
     - +104.5 (flow, all modes, before any ECO)
     - 0
     - +11.0
     - none
     - 9,700
     - 0 (router)
   * - 36
     - 6b7b636
     - release sign-off, GDS dates fixed, 30 pass (SIGNOFF PASS)
     - +81.3 (as run 21)
     - 0
     - +17.2
     - none
     - 9,597
     - 0 sampled
   * - 38
     - c354400
     - every transmit unit east of the maps, core clock as two trees; whole sign-off, 29 pass (SIGNOFF PASS)
     - +59.3 (worst of all modes and corners)
     - 0
     - +17.6
     - none
     - 9,625
     - 0 sampled
   * - 39
     - 7c5c51e
     - release sign-off of run 38's layout, 30 pass (SIGNOFF PASS), release 1.5
     - +59.3 (as run 38)
     - 0
     - +17.6
     - none
     - 9,625
     - 0 sampled
   * - 40
     - 7dd631c
     - the five design faults mended; new layout with M6 given all its tracks and an SLVT east core trunk; whole sign-off, 29 pass (SIGNOFF PASS)
     - +74.3 (worst of all modes and corners)
     - 0
     - +17.8
     - none
     - 9,779
     - 0 sampled
   * - 41
     - b9223dc
     - release sign-off of run 40's layout, 30 pass (SIGNOFF PASS), release 1.6
     - +74.3 (as run 40)
     - 0
     - +17.8
     - none
     - 9,779
     - 0 sampled
   * - 42
     - b618ca1
     - the reader and reset exchange mended; new layout with run 40's flow; whole sign-off, 29 pass (SIGNOFF PASS)
     - +75.7 (worst of all modes and corners)
     - 0
     - +18.3
     - none
     - 9,846
     - 0 sampled
   * - 43
     - 90033d1
     - the one-cycle reference loss mended; new layout with run 40's flow; whole sign-off, 29 pass (SIGNOFF PASS)
     - +37.7 (worst of all modes and corners)
     - 0
     - +17.9
     - none
     - 9,973
     - 0 sampled
   * - 44
     - c1177fe
     - run 43's layout; the bench's reset and swap runs extended; whole sign-off, 29 pass (SIGNOFF PASS)
     - +37.7 (worst of all modes and corners)
     - 0
     - +17.9
     - none
     - 9,973
     - 0 sampled

Records
-------

- `First synthesis at full size <01_first_synthesis.rst>`_
- `Trial placement on the designed floorplan <02_trial_placement.rst>`_
- `First routed layout <03_first_route.rst>`_
- `First whole sign-off run <04_first_signoff.rst>`_
- `Second whole sign-off run <05_second_signoff.rst>`_
- `Grid and chain-end fixes <06_grid_and_chain_fix.rst>`_
- `Outline with the map macros on their side <07_turned_maps.rst>`_
- `Client-table grid, timing ECO and a whole sign-off run <08_table_grid_and_eco.rst>`_
- `M7 pads in the grid and the closing sign-off run <09_grid_pads.rst>`_
- `Release run <10_release.rst>`_
- `Whole sign-off run on the layout of run 09 <11_whole_run.rst>`_
- `Edge keep-out against the global-route overflow <12_edge_keepout.rst>`_
- `Wider M5 stripes, port buffer in the ECO, and the closing sign-off run <13_grid_and_port_buffer.rst>`_
- `Release run on the layout of run 13 <14_release.rst>`_
- `Placement guide for the crossing FIFOs <15_unit_guides.rst>`_
- `Whole sign-off run with the stronger transmit-reset run <16_whole_run.rst>`_
- `Global-route overflow closed: a full route after the repairs, south pins off the SRAMs <17_full_global_route.rst>`_
- `Release run on the layout of run 17 <18_release.rst>`_
- `Die of 334 x 167 um with single-high banks <19_compact_die.rst>`_
- `Release run on the layout of run 19 <20_release.rst>`_
- `Core one row above the die's south edge <21_core_above_edge.rst>`_
- `Release run on the layout of run 21 <22_release.rst>`_
- `Crossing guide on the 333.7 x 167.2 um die <23_crossing_guide_present_die.rst>`_
- `Whole sign-off run with the extended handover run, and more DRC windows <24_handover_bench.rst>`_
- `Whole sign-off run with the handover window pinned <25_handover_window.rst>`_
- `Whole sign-off run after the slot-write flags were specified <26_slot_write_flags.rst>`_
- `Layout inside the die <27_die_bounds.rst>`_
- `Scan shift power <28_shift_power.rst>`_
- `Four-block integration trial <29_integration_trial.rst>`_
- `Release run with the corrected views <30_release.rst>`_
- `Stuck-at ATPG <31_stuck_at_atpg.rst>`_
- `Clock insertion in capture <32_capture_clocks.rst>`_
- `Every ATPG pattern through the gate netlist <33_every_pattern.rst>`_
- `Transition-delay ATPG <34_transition_atpg.rst>`_
- `Every transmit unit east of the maps <35_transmit_units_east.rst>`_
- `Release run with the GDS dates fixed <36_release.rst>`_
- `Rebuild on a new machine, and the capture clock of run 35's trial e <37_rebuild_and_trial_clock.rst>`_
- `Every transmit unit east of the maps, with the core clock as two trees <38_two_core_trees.rst>`_
- `Release run of the layout with two core trees <39_release.rst>`_
- `Five design faults mended, and the layout of the mended RTL <40_design_faults.rst>`_
- `Release run of the layout of the mended RTL <41_release.rst>`_
- `Two faults of the earlier mends, and the layout of the mended RTL <42_reference_loss_and_reset_exchange.rst>`_
- `One-cycle loss of the reference, and the layout of the mended reader <43_one_cycle_reference_loss.rst>`_
- `Two faults the bench missed, and a whole sign-off of the stronger bench <44_missed_faults.rst>`_
