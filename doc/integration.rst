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
     - 62,597 placed cells (run 13), 12 SRAMs (``fakeram``), 40 scan chains
   * - Layers
     - signals on M2 to M7 (M1 rails), supply straps on M8 and M9. The LEF blocks M1 to M7
       over the whole block and leaves M8 and M9 free apart from the straps.
   * - Orientation
     - the west edge faces the receive shim and the east edge the transmit shim. MX keeps
       that; MY swaps the edges.


Pins
----

All signal pins sit on the die edge. Buses run low bit first, bottom to top on
west and east, and left to right on south. Positions are run 13's (pin
centres, um); ``build/handoff/reports/pins.txt`` has every pin of the layout
that was built.

.. list-table::
   :header-rows: 1
   :widths: 9 8 53 30

   * - Edge
     - Layer
     - Order (first to last)
     - Run 13 position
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
     - x 6.0 to 336.0, about 3.9 um apart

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
with the SDC's derates and its BUFx2 driver at the port, SRAMs apart (ps, run 13,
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
     - 286.8
     - 296.1
     - 304.0
     - 17.2
     - 250.0
   * - core
     - TT
     - 212.8
     - 221.4
     - 228.7
     - 15.9
     - 195.9
   * - core
     - FF
     - 173.6
     - 181.8
     - 189.0
     - 15.4
     - 167.6
   * - transmit
     - SS
     - 255.8
     - 261.2
     - 265.4
     - 9.6
     - 213.1
   * - transmit
     - TT
     - 187.7
     - 192.3
     - 195.5
     - 7.8
     - 163.7
   * - transmit
     - FF
     - 149.9
     - 155.5
     - 159.1
     - 9.2
     - 138.4

The last column is what the Liberty models hold (no driver at the port). The
top's own driver and slew come on top through the model's tables. The core
SRAM clock pins arrive at 296.8 to 310.6 ps (SS, run 13). Rebuilt figures are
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
  316 to 317 flops and 9 transmit chains of 331 to 332 (run 13, 12,801 scan
  flops). Shift at least 332 cycles. The scan flops have only an inverted
  output, so 23 chains give out the complement of what went in (parity 1 in
  ``build/handoff/reports/scan_chains.txt``, traced from the netlist as
  ``make scan-flush`` does, whose flush passed every chain in run 13).


Power and supply
----------------

- **Power** (sign-off, run 13): 96.2 mW in functional mode at TT on the
  testbench's workload (1 GHz and 781.25 MHz). Leakage at SS is about seven
  times that at TT. Sign-off prices no shift or capture power.
- **Macro power in the IR analysis**: sign-off gives each SRAM its Liberty
  power from the workload plus the specification's figure (3 mW for each
  256 x 128 and 2048 x 39, 1 mW for the 256 x 32).
- **Static IR drop** (limit 3% a rail, with ideal sources on the block's M9
  pins, run 13): 2.08% on VDD (14.5 mV) and 1.84% on VSS (12.9 mV).
- **Connection**: VDD and VSS are pins on M9 (vertical straps 1.6 um wide,
  20 um pitch; VSS at x = 4.604 + 20k, VDD at x = 14.604 + 20k, from y 1.341
  to 169.569 in run 13) and on M8 (horizontal, 1.6 um, 20 um pitch; VSS at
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

Hand-off build of release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` on the layout of run 13 (commit ``c604ecc``, database
checksum ``22881efa0b18c000``), with the sign-off reports of the release run
14, wrote these files. The small views are the ones committed in
``handoff/``, and the full list, with the reports, is ``build/handoff/MANIFEST``.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - File
     - Bytes
     - SHA-256
   * - ``layout/fgu.def``
     - 86,018,771
     - ``f9ea4bf4e77c2c77ba40c1880b19606f3434c48d20d2abbd04e1f4c7c16223ac``
   * - ``layout/fgu.gds``
     - 92,915,376
     - ``baa86e3a3e75d0c2f255047cf810b725d009041a3093eeb529c5120096da02a2``
   * - ``lef/fgu.lef``
     - 60,865
     - ``1d93ef6ce253fbd43040449397f09d772e854c948340dcdd6be869d42c68cda9``
   * - ``lib/fgu_FF.lib``
     - 968,832
     - ``4cdedc63d11f1173b558a7f4191433a7bf49a36b67f00a14546c2193af435a36``
   * - ``lib/fgu_SS.lib``
     - 947,976
     - ``50d8a2ee74c605cec5220b28d4ea0ad552bd5b654931c6ff7f376e09454ba3f2``
   * - ``lib/fgu_TT.lib``
     - 973,887
     - ``bb6062384443b45fca3d311c6537745e77881195a6a37552b0e8dff3c812ae80``
   * - ``netlist/fgu_lvs.v``
     - 19,199,366
     - ``7bcf603193ae4656b76c0fabdbce4f0d1fa299d5d8e7d21c4d76fe61beb444d8``
   * - ``netlist/fgu_sim.v``
     - 8,337,746
     - ``b5f2226d65134c0292d1dd22c26a4c9921cc3ddfc9b70e5f310d9a50b96b9b05``
   * - ``sdc/fgu_capture.sdc``
     - 147,178
     - ``56115ffcb1859ff0fa060e210640fd4d6e8dc6ecd3faf060819d8d6da37c7cdf``
   * - ``sdc/fgu_func.sdc``
     - 178,387
     - ``c101b4f7f99bcc27c44ee07a1b72a13faee85bb68bb2d48cff09615f2a565c24``
   * - ``sdc/fgu_shift.sdc``
     - 186,032
     - ``a1312561479a140e4bcc6c4f77f90cb5a17ca62281e914c17c821803a95f057a``
   * - ``spef/fgu_FF.spef``
     - 97,301,424
     - ``62fc9cb8aa638beda8166a57496e6feae95e09cfa614ee1656e0ceabd0b685fe``
   * - ``spef/fgu_SS.spef``
     - 97,301,385
     - ``30e54e6d307e7de808507b3c751713ca035798b589073fb6c593e9dc0e2405c4``
   * - ``spef/fgu_TT.spef``
     - 97,301,387
     - ``817f0f9d5907730be094b1fab86c852e3cb394971d2957c1ccdb003c3825ff4b``

Limits of the views:

- The Liberty models are of **functional mode** only, with the block's
  derates (0.95 / 1.05, SRAMs 0.90 / 1.10) inside. The tool leaves out
  exceptions with ``-through`` or ``-to``, so a model may be tighter than the
  block. Time the test modes flat with the SDC, the netlist and the SPEF; the
  SDC's reference pins name registers inside the block.
- Hold inside a block can read 4 to 6 ps worse in flat timing at the top than
  in the block alone. The block keeps 17.8 ps of hold slack at FF (run 13),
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
       (58,482 um2 against 55,800) and 51.24% utilization against 54%. The 2:1
       outline at 54% is lower than the map macros, and turned on their side
       they cannot be connected (runs record 07). Every other sign-off check
       passed on this layout in run 13 (SIGNOFF OPEN), in run 16 on a later
       commit that rebuilt the same layout, and in the release run 14, which
       fails on the die area alone.
   * - Global-route overflow
     - One gcell edge one track over its adjusted capacity, over a map macro,
       with free tracks there. Detailed routing ends with no violation.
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
