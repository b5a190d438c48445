Whole sign-off run with the stronger transmit-reset run
=======================================================

This run rebuilt the layout from the flow of commit ``81baae3`` (placement
guide present and off) and ran the whole sign-off with ``--record`` on commit
``bba824b``, whose testbench makes every path wait on an empty crossing FIFO
at an odd write pointer (``signoff run signoff/fgu.toml -j 12 --record``, 34
minutes, with a global-routing trial beside it on 3 threads).

Layout
------

With the guide off, the layout equals run 13's: the placed database
(``3_5_place_dp``, sha1 ``117898bb``), the routed database after the ECO
(``6_1_fill.odb``) and the final DEF (sha256 ``f9ea4bf4``) and netlist
(``701e4b5c``) are the same files. Only the GDS differs, by the date in its
header. ``make handoff-views`` changed none of the committed views.

Sign-off
--------

.. code-block:: text

   PASS  bench        17 of 17 items passed, 410 s
   PASS  coverage     3 of 3 items passed, 466 s
   PASS  slack        60 of 60 items passed, 800 s
   PASS  gatesim      24 of 24 items passed, 1589 s
   PASS  ir           2 of 2 items passed, 1767 s
   PASS  drc          3 of 3 items passed, 1990 s
         note: the deck ran on 126 of the die's 630 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2023 s
         note: survivor 96 (control): rtl/reader.sv:467: 'check_slot == SWAP_SLOT' stuck at 0 ...
   OPEN  goals        2 of 3 items passed, 0 s
         fail die_area_um2: 58482 (at most 55800) [open: ...]
   SIGNOFF OPEN fgu (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, levels, faults, record

Every check passed but the goals group, whose one open item is the die
area (record of run 07). The figures written to ``runs/signoff.csv`` equal
run 13's, so the file did not change: setup slack 0.053433 ns, hold slack
0.017835 ns, power 96.199 mW, cell area 9,551.7 um2, wire length 681,462 um.
The worst paths per mode and corner, and their causes, are those of run 13.
The IR drop is 2.08% on VDD (14.5 mV) and 1.84% on VSS (12.9 mV).

The bench's twelve runs took 8.5 s of simulation. Coverage stayed at 98.9%
of lines and 96.8% of branches, and the mutation check caught 30 of 30 in
the general draw and 19 of 20 in control logic. Survivor 96 delays a frame
start by a few cycles, which no run at the ports can see; the mutation
check reads the design flat, so a bench assertion on the counter cannot
reach it.

Transmit-reset run
------------------

A synchronized write-pointer bit stuck at 0 in one path's crossing FIFO was
injected by hand into a copy of the RTL, for each of the 8 paths and 3 bits,
and the bench built against each copy with the open simulator:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Fault
     - Runs before this commit
     - ``reset_tx`` of this commit
   * - Bit 0, paths 0 and 7
     - caught (``swap``)
     - caught
   * - Bit 0, paths 1 to 6
     - missed
     - caught
   * - Bit 1, paths 2 and 7
     - caught (``collide``, ``swap``)
     - caught
   * - Bit 1, paths 0, 1 and 3 to 6
     - missed
     - caught
   * - Bit 2, every path
     - caught (6 to 10 runs)
     - caught

Bits 0 and 2 fail the run with a frame abandoned at position 187 or 191 at
the drain before the pause; bit 1 hangs the path until the watchdog ends
the run. The phase was first tried as a thirteenth run, which the sign-off
command refuses (twelve at most), and then moved to the end of
``reset_tx``. Both builds caught all 24 faults, and the fault on path 3,
bit 0 was repeated on the committed bench (``path 3: frame 20 abandoned at
position 191``). With no fault, every run passes.

Global-route overflow, further tries
------------------------------------

The incremental updates after the repairs leave one gcell edge one track
over (run 13), while the first full route of the same run ended with none.
Each try below ran from the floorplan, or from the clock tree, to global
routing in a work folder of its own:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Try
     - Overflow before detailed routing
     - Worst setup at global routing (ps)
   * - Run 13 as built
     - 1 edge, map copy 0, y 5.13 um
     - +40.0
   * - Every net routed again after the last repair
     - 1 edge, between banks 4 and 5
     - (not read)
   * - Keep-out of 4.86 um (18 rows) along both core edges
     - 1 edge, map copy 0, y 5.13 um
     - +69.1
   * - Keep-out of 5.40 um (20 rows)
     - 5 edges, 3 of them at the maps' edges
     - +29.2

Further incremental rounds with no edit change nothing. With the narrower
ingress areas of runs record 15 the overflow stayed at 1 to 3 edges too. Of
the edges left in these layouts, most lie in the gcell row from y 5.13 to
5.70 um over a map macro. Over the maps only M6 runs east to west, and that
row holds the M6 pads of the via stacks that join the maps' M5 stripes to
the first VSS strap on M8, one every 2.4 um, which halve its capacity (4
tracks). Moving cells away from the row, as the wider keep-outs did, left
the row the narrowest crossing of the maps. Clearing it takes the strap
itself elsewhere, which moves the block's supply pins on M9, and the flow
keeps the layout of run 13.
