Edge keep-out against the global-route overflow
===============================================

This run took the third try at the global-route overflow that runs 05 to 11
left (two tries are in the record of run 09), rebuilt the layout with it
(commit ``b9e817e``), ran the timing ECO and the whole sign-off with
``--record`` (31 minutes on 12 cores).

Cause
-----

The overflow of run 09 lay where the global router reported it after its
last repair, one track over the adjusted capacity on 9 gcell edges: six at
the pin edges of bank 6, bank 8 and map copy 0 in the lowest two gcell rows
(y 0.57 to 1.71 um, the die margin and the first row), and three over map
copy 1 at y 5 to 15 um. The nets over the edges at bank 6 ran from cells at
x 120 to 134 um to cells at x 174 to 198 um, all placed at y 1.4 to 2.4 um:
east-west nets between the bank channels and the reader, whose cells the
placer had put in the first rows, so that their wires ran along the core's
south edge past the lowest SRAM pins (``rd_out[0]`` 48 nm above the macro's
edge, one every 0.288 um).

Fix
---

A soft placement blockage along the south and north core edges keeps most
cells out of the first rows (``flow/edge_keepout.tcl``, ``FGU_EDGE_KEEPOUT``
in ``flow/config.mk``). The taps and end caps, placed after it, stay legal
under a soft blockage; a hard one failed detailed placement on the 202 taps
and end caps under it. Two heights were judged at global routing beside the
layout of run 11, with the rest of the flow unchanged:

.. list-table::
   :header-rows: 1
   :widths: 22 22 22 34

   * - Keep-out
     - Cells in the south strip after placement
     - Overflow after the last repair
     - Setup at global routing, SS
   * - none (run 11)
     - 2,136 in 4.32 um
     - 9 edges, 10 tracks
     - +55.6 ps
   * - 2.16 um (8 rows)
     - 382 in 2.16 um
     - 1 edge, at bank 6's pin edge
     - not read
   * - 4.32 um (16 rows)
     - 550 in 4.32 um
     - none
     - +52.4 ps

With 4.32 um, the first global route had no overflow, the repair of slew
and load none, the timing repair one edge one track over (over map copy 1),
and the last incremental route before detailed routing, after power
recovery, none. The ECO's incremental route had none either. The layout of
this run was the same with 3 and with 10 threads (equal database checksums
at every stage).

Layout and ECO
--------------

.. code-block:: text

   check  scene               WNS before   WNS after
   setup  slow                     52.63       52.63
   hold   fast                      8.43       17.77
   cells added                                  1753
   cells resized                                  90
   router violations                               0

Sign-off
--------

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 668 s
         fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_tx_n
   PASS  slack        60 of 60 items passed, 674 s
   FAIL  ir           1 of 2 items passed, 1548 s
         fail drop/VDD: 3.0343 % (at most 3), 21.2 mV at u_ingress.u_aligner.write_data[107]$_DFF_P_ (67.311, 162.54)
   PASS  drc          3 of 3 items passed, 1862 s
   OPEN  goals        2 of 3 items passed, 0 s
         fail die_area_um2: 58482 (at most 55800)
   SIGNOFF FAIL fgu (not signed off): 26 passed; failed: ir, electrical; open: goals; not applicable: frozen, antenna, levels, faults, record

Figures written by ``--record``: setup slack 0.060269 ns, hold slack
0.017635 ns, power 96.246 mW, cell area 9,569.9 um2, wire length 681,360 um
(724,740 in run 11).

Two new failures, each with its cause:

- **IR drop, VDD 3.03%.** The worst drop per 10 um band of height was 1.3%
  to 2.5% below y = 160 um and 3.03% above it, always in the channel between
  the first two bank columns (x 66 to 82 um). The M8 straps have a 20 um
  pitch with VSS outermost, so the last VDD strap lies 13.5 um inside the
  north core edge, and the rows above it draw their current along the
  0.12 um M5 stripes alone. The keep-out packed the channel's cells into the
  rows just below it. Run 13 widens the core grid's M5 stripes to 0.216 um,
  the width of the client table's stripes, which passed the deck.
- **Port buffer on ``rst_tx_n``.** The new placement put the transmit reset
  synchronizer beside the pin, and timing repair took out the buffer that
  the flow puts on each input port at placement, so the port drove the two
  flops' set pins directly. Run 13's ECO stage buffers every input port
  (clocks apart) that reaches a cell other than a buffer or inverter, and
  counts such a port as a reason to run.

The project's checks on this layout passed: clock report (core skew 19.6 ps
and latest register 295.9 ps at SS, transmit 10.9 and 285.3 ps), SLVT 0.78%
of 63,022 cells, all 40 chains flushed (316 to 332 registers) with both
injected faults failing the flush, equivalence of the placed netlist, and
the floorplan check with its utilization row open (51.24%).
