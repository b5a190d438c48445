Rebuild on a new machine, and the capture clock of run 35's trial e
===================================================================

Two things were run at commit ``223443f`` on a machine whose build folder
started empty: the final layout was rebuilt from committed files, and run
35's trial e was built again, through the timing ECO this time, to read the
core clock's paths in capture. No sign-off check ran in this run.

Rebuild of the final layout
---------------------------

``make eco`` on 8 threads, from an empty build folder, took about six
minutes from synthesis to the final GDS. Its SHA-256 begins
``d3b61db62b062e99``, the checksum of release 1.4's GDS in the hand-off
notes, so the stream-out dates fixed in run 36 give the same file on
another machine. The ECO summary repeated run 21's: setup +72.24 ps at SS,
hold +17.69 ps at FF after the repair.

Trial e again, with the ECO
---------------------------

The settings of run 35's trial e went into an uncommitted copy of the flow
settings (ingress area 14 um, reader channel 12 um, port strips 4 um, the
guide band of 75.8 um for the crossing, the remap, the reply queue and the
client table with members ``connected``, and the tree builder's slew aim
of 50 ps), and ``make eco`` ran on 8 threads. After the ECO the flow's
timing gave setup +104.48 ps at SS and hold +18.46 ps at FF. The clock
report (``make clock-report``) gave the figures of run 35 to the tenth of
a ps: core 306.2 ps and transmit 232.0 ps at SS in functional mode, skew
15.8 and 9.3 ps.

In capture at SS, the core clock's arrival (mean of early and late, as
``make clock-report`` takes it) at each of the 9,818 registers, from an
uncommitted copy of ``scripts/clock_report.tcl`` that also lists the
latest registers and their leaf buffers:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Arrival over
     - Trial e
     - Run 21
   * - 350 ps
     - 177
     - 0
   * - 348 ps
     - 670
     - 0
   * - 344 ps
     - 4,442
     - 0
   * - 340 ps
     - 9,080
     - 0
   * - Latest
     - 351.9 ps
     - 334.5 ps

The latest registers of trial e are the ingress buffer's queue and the
aligner's write registers (the 31 latest at x 68.7 to 72.9 um), in the west, under two leaf
buffers; the 400 latest hang on 13 leaf buffers placed from x 62 to 190 um.
The miss is therefore not a few late branches at the east end but the
depth of the whole tree, balanced to its deepest branch: a repair of late
branches would have to move at least 177 registers under several leaf
buffers by 2 ps without delaying the rest.

The launch clock of the worst setup path in capture at SS, late arrival,
shows where the time goes:

.. code-block:: text

   stage                                         arrival (ps)
   clk_core port (driving cell model)                34.3
   controller: pulse gate (ICGx1)                    67.8
   controller: scan select (AO22x2)                 100.5
   controller: mode select (AO22x2)                 136.3
   tree level 0 to 3 (BUFx12, BUFx16f x2, BUFx8)    282.1
   tree level 4 (BUFx16f)                           322.4
   leaf (BUFx8), register clock pin                 373.1

Run 21's core tree has five levels from the controller's output (its
worst path's launch clock passes ``clkbuf_0``, ``clkbuf_1_0_0``,
``clkbuf_2_1_0``, ``clkbuf_4_8__f`` and a leaf); trial e adds a level
``clkbuf_3_0_0`` (a BUFx8 at its wire's end, 55 ps with the wire). The port
and the controller's three cells take about 136 ps of the 350 ps in
capture, and the tree the rest.

Result
------

The final layout is reproducible on another machine, byte for byte. Trial e
repeats exactly, and its capture miss comes from the tree's sixth level,
which every branch carries, not from late branches that an ECO could
shorten. What could still take the miss out is either a tree builder that
keeps five levels with the storage at the east end, or a controller whose
capture path has one cell fewer; the second is an RTL change, which the
freeze allows only with a report as its reason, and this run is such a
report. Neither was tried; the layout stays run 21's, and the finding stays
open with runs 15, 23 and 35 as its three attempts.

Not run
-------

No sign-off check, no DRC, IR drop, LVS or scan check ran on trial e, and
its database was not kept.
