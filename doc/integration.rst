==================================
Lumbini-FGU integration notes
==================================

The block is placed four times on the chip, once per 100G MTN port. The ports,
commands and the outcome where requests meet are specified in the Lumbini-FGU
interface specification. This page gives what the layout and the tests add.
Every figure names the run that made it; the runs are recorded in the
Lumbini-FGU runs record.


Block
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Top module, LEF macro, Liberty cell
     - ``fgu``, ``CLASS BLOCK``, origin at the lower left
   * - Size
     - 342 x 171 um, the trial die (58,482 um2). The specification's 2:1 outline at 54%
       could not be met (an open item), so this stays the size. Take it from ``handoff/fgu.lef``.
   * - Contents
     - 62,243 placed cells (run 17), 12 SRAMs (``fakeram``), 40 scan chains
   * - Layers
     - signals on M2 to M7 (M1 rails), supply straps on M8 and M9. The LEF blocks M1 to M7
       over the whole block and leaves M8 and M9 free apart from the straps.
   * - Orientation
     - the west edge faces the receive shim and the east edge the transmit shim. MX keeps
       that; MY swaps the edges.


Pins
----

All signal pins sit on the die edge. Buses run low bit first, bottom to top on
west and east, and left to right on south. Positions are run 17's (pin
centres, um); ``build/handoff/reports/pins.txt`` has every pin of the layout
that was built.

.. list-table::
   :header-rows: 1
   :widths: 9 8 53 30

   * - Edge
     - Layer
     - Order (first to last)
     - Run 17 position
   * - West
     - M4
     - ``rx_valid[0]``, ``rx_slot[4:0]``, ``rx_block[65:0]`` (lane 0); ``rst_core_n``;
       ``clk_core``; ``rx_valid[1]``, ``rx_slot[9:5]``, ``rx_block[131:66]`` (lane 1)
     - y 4.0 to 81.5; 84.0; 85.5 (mid-height); 88.5 to 167.0
   * - East
     - M4
     - ``tx_req_valid[0]``, ``tx_req_slot[4:0]``, ``tx_blk_valid[0]``, ``tx_blk[65:0]``;
       ``rst_tx_n``; ``clk_tx``; the same for lane 1
     - y 4.0 to 81.5; 84.0; 85.5; 88.5 to 167.0
   * - South
     - M5
     - ``scan_in[i]``, ``scan_out[i]`` in pairs for chains 0 to 19; ``scan_clk``, ``scan_en``,
       ``test_mode``, ``test_occ_en[0]``, ``test_occ_en[1]``, ``test_occ_double``; pairs 20 to 39
     - x 6.0 to 336.0, 2.14 um apart, only under the cell areas: 6.0 to 44.4,
       67.1 to 81.1, 120.6 to 134.6, 174.0 to 198.0 and 244.7 to 336.0 (none
       under an SRAM)

Counts: 146 west, 148 east, 86 south (380 signal pins), from ``flow/pins.tcl``.



Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 30 12 16 28

   * - Port
     - Source
     - Period
     - Uncertainty (setup / hold)
     - Drives
   * - ``clk_core``
     - chip PLL, shared with the receive shim
     - 1.000 ns
     - 30 / 8 ps
     - core controller, then every core register and SRAM
   * - ``clk_tx``
     - transmit PHY group, asynchronous to ``clk_core``
     - 1.280 ns
     - 38.4 / 8 ps
     - transmit controller and domain
   * - ``scan_clk``
     - tester, shift only
     - 10.0 ns
     - 300 / 8 ps
     - both domains through the controllers while ``test_mode`` and ``scan_en`` are high

Each domain's insertion, controller included, must be at most **350 ps** at
SS so that the block matches the shims on the same PLL; skew at most 80 ps.
Balance the top's clock to the block's insertion, not to its
``min_clock_tree_path``: the earliest sinks are the controllers' own
synchronizers on the raw clock (about 26 ps at SS), not the tree.

Measured insertion, port to register clock pin, mean of early and late arrival
with the SDC's derates and its BUFx2 driver at the port, SRAMs apart (ps, run 17,
``make handoff``):

.. list-table::
   :header-rows: 1
   :widths: 14 10 10 10 10 10 18

   * - Domain
     - Corner
     - Min
     - Mean
     - Max
     - Skew
     - Max, ideal port edge
   * - core
     - SS
     - 280.0
     - 290.2
     - 296.8
     - 16.8
     - 244.6
   * - core
     - TT
     - 209.4
     - 217.5
     - 224.3
     - 14.9
     - 192.6
   * - core
     - FF
     - 170.4
     - 178.9
     - 186.6
     - 16.2
     - 166.0
   * - transmit
     - SS
     - 263.5
     - 266.9
     - 272.2
     - 8.7
     - 217.6
   * - transmit
     - TT
     - 195.7
     - 199.3
     - 204.7
     - 8.9
     - 171.5
   * - transmit
     - FF
     - 159.1
     - 163.2
     - 168.7
     - 9.6
     - 147.1

The last column is what the Liberty models hold (no driver at the port). The
top's own driver and slew come on top through the model's tables. The core
SRAM clock pins arrive at 293.5 to 305.2 ps (SS, run 17). Rebuilt figures are
in ``build/handoff/reports/clock_CORNER.rpt``.


Port budgets
------------

Budgets count from the mean clock arrival at the block's registers (the
``-reference_pin`` of the SDC), with a BUFx2_ASAP7_75t_R driver and 5 fF
load at every port, from ``constraints/`` and ``signoff/fgu.limits.toml``.

.. list-table::
   :header-rows: 1
   :widths: 26 26 24 24

   * - Ports
     - func
     - shift
     - capture
   * - ``rx_valid``, ``rx_slot``, ``rx_block``
     - input 400 ps max, 0 min, on ``occ_core``
     - held still: 1 ns max delay, no hold
     - held still: 1 ns max delay, no hold
   * - ``tx_req_valid``, ``tx_req_slot``
     - input 576 ps max, 0 min, on ``occ_tx``
     - held still: 1 ns, no hold
     - held still: 1 ns, no hold
   * - ``tx_blk_valid``, ``tx_blk``
     - output 576 ps max, 0 min, on ``occ_tx``; driven from registers
     - 1 ns max delay, no hold
     - 1 ns max delay, no hold
   * - ``scan_in``, ``scan_en``, ``test_occ_en``, ``test_occ_double``
     - static: 1 ns max delay, no hold
     - input 5 ns max, 0 min, on both controllers' clocks
     - static: 1 ns, no hold (``scan_en`` = 0 by case)
   * - ``scan_out``
     - 1 ns max delay, no hold
     - output 5 ns max, 0 min, on both controllers' clocks
     - 1 ns max delay, no hold
   * - ``test_mode``
     - 0 by case
     - 1 by case (input 5 ns)
     - 1 by case
   * - ``rst_core_n``, ``rst_tx_n``
     - asynchronous: 1 ns max delay, no hold
     - the same
     - the same

The receive budget leaves 570 ps of the core period for the path to the first
register; the transmit budgets leave 665.6 ps of the ``clk_tx`` period.


Resets
------

- ``rst_core_n`` and ``rst_tx_n`` are active low and asserted asynchronously
  into a two-flop synchronizer clocked by the domain's controller output. All
  other registers take the synchronized reset synchronously, so keep the
  domain's clock running while its reset pin is low.
- Release needs no order. Each synchronized reset also passes through two
  flops of the other domain to hold its side of every crossing FIFO empty, and
  a reset of one domain leaves the other running.
- After release, the first two rising edges of the domain's clock are
  ignored; blocks and requests count from the third. Then write the slot
  tables and the map (commands on ingress slot 31); after a core reset FGU
  slots return nothing until the egress slot table is written.
- Send no command while either domain is in reset. Resend every command whose
  reply did not come back.


Rules the shims and software must keep
--------------------------------------

These come from the interface specification. The block checks none of them.

1. All FGU slots of the port are paced by **one upstream node from one
   multiframe reference**, for every FGU slot of all four blocks, so their
   long-term frame rates are equal.
2. Requests for one FGU egress slot are **at least 5 clk_tx cycles apart**
   (the calendar gives 10).
3. The shim **does not request an egress slot while its egress slot table entry
   is written** (WRITE_ESLOT); the outcome is undefined until each path starts
   its next frame.
4. The receive shim needs no backpressure and gets none.
5. Every enabled ingress slot table entry names a different context, and the
   two lanes never carry blocks of one context in the same cycle.
6. Before a slot moves to another context, disable it with a WRITE_ISLOT that
   names its old context.
7. No commands while either domain is in reset; at most eight outstanding
   (a ninth is discarded and counted).
8. An answer comes six ``clk_tx`` edges after its request: the shim samples
   ``tx_blk_valid`` and ``tx_blk`` at edge *t* + 6.
9. ``test_mode`` and ``scan_en`` are low in functional operation.


Test
----

- **Shift**: ``test_mode`` = 1, ``scan_en`` = 1, ``scan_clk`` at 100 MHz. The
  fast clocks keep running: the controllers' synchronizers use them.
- **Capture**: set ``test_occ_en[1:0]`` (bit 0 core, bit 1 transmit) and
  ``test_occ_double`` before the window and hold them through it. Drop
  ``scan_en`` while ``scan_clk`` is low; each enabled controller then passes
  one fast pulse, or two with ``test_occ_double``, to its own domain. Pulse the
  two domains in separate windows: paths between them are not timed at speed.
  ``scan_clk`` stays low outside shift.
- **Resets**: the reset synchronizers have no test-mode bypass and are not in
  the chains, so the synchronized resets cannot be controlled in capture. Hold
  ``rst_core_n`` and ``rst_tx_n`` high through shift and capture; reset logic
  is tested only through those pins.
- **Chains**: 40 chains on ``scan_in``/``scan_out[39:0]`` (``SCAN_CHAINS`` in
  ``flow/config.mk``), at most 400 flops and one domain each: 31 core chains of
  316 to 317 flops and 9 transmit chains of 331 to 332 (run 17, 12,801 scan
  flops). Shift at least 332 cycles. The scan flops have only an inverted
  output, so 23 chains give out the complement of what went in (parity 1 in
  ``build/handoff/reports/scan_chains.txt``, traced from the netlist as
  ``make scan-flush`` does, whose flush passed every chain in run 17).


Power and supply
----------------

- **Power** (sign-off, run 17): 96.1 mW in functional mode at TT on the
  testbench's workload (1 GHz and 781.25 MHz). Leakage at SS is about seven
  times that at TT. Sign-off prices no shift or capture power.
- **Macro power in the IR analysis**: sign-off gives each SRAM its Liberty
  power from the workload plus the specification's figure (3 mW for each
  256 x 128 and 2048 x 39, 1 mW for the 256 x 32).
- **Static IR drop** (limit 3% a rail, with ideal sources on the block's M9
  pins, run 17): 1.54% on VDD (10.8 mV) and 1.50% on VSS (10.5 mV).
- **Connection**: VDD and VSS are pins on M9 (vertical straps 1.6 um wide,
  20 um pitch; VSS at x = 4.604 + 20k, VDD at x = 14.604 + 20k, from y 1.341
  to 169.569 in run 17) and on M8 (horizontal, 1.6 um, 20 um pitch; VSS at
  y = 4.55 + 20k, VDD at y = 14.55 + 20k). Feed every M9 strap: the drop above
  assumes it. Line the top's M8 and M9 grid up with these straps;
  ``build/handoff/reports/straps.txt`` lists them.


Hand-off views
--------------

``make handoff`` builds into ``build/handoff/`` from the flow's final layout
(``HANDOFF_RESULTS=DIR`` for another one) and the sign-off output in
``build/signoff/fgu`` (``HANDOFF_SIGNOFF=DIR``). It fails if that output is
missing, or judged another layout than the one handed off, unless
``HANDOFF_ALLOW_OTHER_SIGNOFF=1`` (the summary then says so). About two
minutes on three cores. ``make handoff-models`` builds the views alone, which
need no sign-off output (sign-off compares them with ``handoff/``).
``make handoff-views`` builds, reads the LEF and the Liberty back in OpenROAD
and copies the small views into ``handoff/`` to be committed.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - What and how
   * - ``layout/fgu.gds``, ``fgu.def``
     - the final layout, copied. The SRAMs are black boxes (LEF only).
   * - ``netlist/fgu_lvs.v``, ``fgu_sim.v``
     - from the final database: with supplies and every fill, decap and tap cell;
       without the physical-only cells, for simulation
   * - ``lef/fgu.lef``
     - ``write_abstract_lef -bloat_occupied_layers``, then VDD and VSS pins added on M8
       (the grid names M9 alone) and the obstructions left off M8 and M9
   * - ``lib/fgu_SS.lib``, ``TT``, ``FF``
     - ``write_timing_model``, one session a corner with that corner's Liberty alone,
       functional SDC without ``set_driving_cell``, propagated clocks, that corner's SPEF
   * - ``spef/fgu_SS.spef``, ``TT``, ``FF``
     - extracted in each corner's session with the platform's RC rules. ASAP7 has one
       RC model, so the three hold the same wires
   * - ``sdc/fgu_func.sdc``, ``shift``, ``capture``
     - each mode's constraints read on the final layout (SS parasitics, propagated
       clocks) and written flat by ``write_sdc``; they source nothing
   * - ``reports/``
     - clock insertion per corner, pins, straps, scan chains
   * - ``signoff/``
     - worst setup and hold paths per mode and corner, IR drop per rail, ``summary.txt``
       (slack, power, macro powers), ``report.json``, the controller simulation's summary
   * - ``MANIFEST``
     - size and sha256 of every file, the source layout and the commit

Hand-off build of run 17
~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` on the layout of run 17 (flow of commit ``ee30ce1``,
database checksum ``83860a3af422781b``), with the sign-off reports of run 17
(commit ``66cc087``), wrote these files. The small views are the ones
committed in ``handoff/``, and the full list, with the reports, is
``build/handoff/MANIFEST``. Release 1.0 was built from the layout of run 13;
its files and checksums are in this section of these notes as tagged
``release-1.0``. The GDS differs from one build to the next by the date in
its header.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - File
     - Bytes
     - SHA-256
   * - ``layout/fgu.def``
     - 85,881,467
     - ``8a8b2230b4e786abc2ccbcacef7c446dc5d46c8d719c7112ef5aabd81718bb40``
   * - ``layout/fgu.gds``
     - 92,792,128
     - ``2868c03a4cbca004f52e48570107cc3b5976793b7d1a89f798faea0e12dace80``
   * - ``lef/fgu.lef``
     - 60,874
     - ``0ec55db233896724047bd0ff4d535195ec751f8bc1492efc2bcecaad63559bf8``
   * - ``lib/fgu_FF.lib``
     - 971,453
     - ``69dded3193f9bc4101e76b975ffd06754b114c89dd2f97db16adc8400c8d2519``
   * - ``lib/fgu_SS.lib``
     - 944,511
     - ``9e0c9d8057270c2d0023b1b3a643b3ef10c85ae06008fa776817f3029e927212``
   * - ``lib/fgu_TT.lib``
     - 975,607
     - ``b134794dde47d57ab661dcb9a8bdff09a92e04323e7d82966c2cde7a390b3a67``
   * - ``netlist/fgu_lvs.v``
     - 19,139,131
     - ``3d7386c018bcc703933e9563b7aeecc18b129b171b7db75d29c0dae3a28daf0d``
   * - ``netlist/fgu_sim.v``
     - 8,310,140
     - ``d3bbffccf0a7466453c323187eeb9b615dd954ea829a5133a5bcbed057147c10``
   * - ``sdc/fgu_capture.sdc``
     - 147,301
     - ``8ba5efd9cbc82eb22a85ac139dbe82bbcc640fdb21a3ac8fc2689274c023605e``
   * - ``sdc/fgu_func.sdc``
     - 179,691
     - ``8c8b622bc283939e5744961f17a656da092f59a3866794240d861b7d548ae22a``
   * - ``sdc/fgu_shift.sdc``
     - 188,594
     - ``8e5e366d5c9c2bf12a863bdc8da13477b4d25f5645748fb9fb0c931596f40ff6``
   * - ``spef/fgu_FF.spef``
     - 98,510,588
     - ``71731f29f19f686e2a6e98d1628e08db6d132532ad3580c24413031cc8bfc921``
   * - ``spef/fgu_SS.spef``
     - 98,510,587
     - ``90f49ec5ad2846c00fede5f9819a8e6678014412330de34773df9350369085c6``
   * - ``spef/fgu_TT.spef``
     - 98,510,585
     - ``b2199fa92a327ae832599ad26086cd6d80bd9df9f3717cd10ea436c755ed451b``

Limits of the views:

- The Liberty models are of **functional mode** only, with the block's
  derates (0.95 / 1.05, SRAMs 0.90 / 1.10) inside. The tool leaves out
  exceptions with ``-through`` or ``-to``, so a model may be tighter than the
  block. Time the test modes flat with the SDC, the netlist and the SPEF; the
  SDC's reference pins name registers inside the block.
- Hold inside a block can read 4 to 6 ps worse in flat timing at the top than
  in the block alone. The block keeps 17.7 ps of hold slack at FF (run 17),
  and its ECO stage repairs to a margin of 15 ps.


Open items and known weaknesses
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Reason
   * - Not signed off
     - The die area goal is open: the block keeps the 342 x 171 um trial die
       (58,482 um2 against 55,800) and 51.25% utilization against 54%. The 2:1
       outline at 54% is lower than the map macros, and turned on their side
       they cannot be connected (runs record 07). Every other sign-off check
       passed on this layout in run 17 (SIGNOFF OPEN) and in its release
       run 18, and on the layout of release 1.0 in runs 13 and 16 and in the
       release run 14. Both release runs fail on the die area alone.
   * - SRAM views
     - The fakerams have typical-corner Liberty only (derated by 10%) and no
       GDS. Paths through them are estimates, and DRC and LVS see them as black
       boxes.
   * - LVS
     - ASAP7 has no LVS deck. Sign-off traces the GDS metal to the cells' pins
       and extracts no device.
   * - DRC
     - The deck runs on a sample of 126 of the die's 630 windows.
   * - Reset test
     - No test-mode bypass on the reset synchronizers (its path could not meet
       1 ns), so the synchronized resets are not controllable in capture.
   * - Test-mode power
     - Sign-off prices the functional workload only.
   * - Reference handover
     - A block of the new reference context that arrives in the two cycles of a
       handover is judged against the old position. No testbench run hits
       that window.
