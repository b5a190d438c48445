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
     - 334 x 167 um (55,778 um2), the smallest 2:1 die that holds the map macros upright.
       Its core is 52.67% used against the specification's 54% (an open item). Take the
       size from ``handoff/fgu.lef``.
   * - Contents
     - 63,392 placed cells (run 19), 12 SRAMs (``fakeram``), 40 scan chains
   * - Layers
     - signals on M2 to M7 (M1 rails), supply straps on M8 and M9. The LEF blocks M1 to M7
       over the whole block and leaves M8 and M9 free apart from the straps.
   * - Orientation
     - the west edge faces the receive shim and the east edge the transmit shim. MX keeps
       that; MY swaps the edges.


Pins
----

All signal pins sit on the die edge. Buses run low bit first, bottom to top on
west and east, and left to right on south. Positions are run 19's (pin
centres, um); ``build/handoff/reports/pins.txt`` has every pin of the layout
that was built.

.. list-table::
   :header-rows: 1
   :widths: 9 8 53 30

   * - Edge
     - Layer
     - Order (first to last)
     - Run 19 position
   * - West
     - M4
     - ``rx_valid[0]``, ``rx_slot[4:0]``, ``rx_block[65:0]`` (lane 0); ``rst_core_n``;
       ``clk_core``; ``rx_valid[1]``, ``rx_slot[9:5]``, ``rx_block[131:66]`` (lane 1)
     - y 4.0 to 79.5; 82.0; 83.5 (mid-height); 86.5 to 163.0
   * - East
     - M4
     - ``tx_req_valid[0]``, ``tx_req_slot[4:0]``, ``tx_blk_valid[0]``, ``tx_blk[65:0]``;
       ``rst_tx_n``; ``clk_tx``; the same for lane 1
     - y 4.0 to 79.5; 82.0; 83.5; 86.5 to 163.0
   * - South
     - M5
     - ``scan_in[i]``, ``scan_out[i]`` in pairs for chains 0 to 19; ``scan_clk``, ``scan_en``,
       ``test_mode``, ``test_occ_en[0]``, ``test_occ_en[1]``, ``test_occ_double``; pairs 20 to 39
     - x 6.0 to 328.0, 1.90 um apart, only under the cell areas: 6.0 to 27.2,
       49.9 to 68.7, 91.4 to 110.1, 132.8 to 151.5, 174.3 to 193.0, 215.7 to
       243.7 and 290.4 to 328.0 (none under an SRAM)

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
with the SDC's derates and its BUFx2 driver at the port, SRAMs apart (ps, run 19,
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
     - 279.9
     - 291.2
     - 300.9
     - 21.0
     - 247.7
   * - core
     - TT
     - 210.9
     - 218.6
     - 229.5
     - 18.7
     - 197.2
   * - core
     - FF
     - 172.8
     - 179.8
     - 192.5
     - 19.7
     - 171.4
   * - transmit
     - SS
     - 282.6
     - 290.5
     - 300.0
     - 17.4
     - 248.9
   * - transmit
     - TT
     - 208.3
     - 215.5
     - 222.3
     - 14.0
     - 191.3
   * - transmit
     - FF
     - 167.9
     - 175.0
     - 182.9
     - 15.0
     - 162.7

The last column is what the Liberty models hold (no driver at the port). The
top's own driver and slew come on top through the model's tables. The core
SRAM clock pins arrive at 292.6 to 299.0 ps (SS, run 19). Rebuilt figures are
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
  316 to 317 flops and 9 transmit chains of 331 to 332 (run 19, 12,801 scan
  flops). Shift at least 332 cycles. The scan flops have only an inverted
  output, so 23 chains give out the complement of what went in (parity 1 in
  ``build/handoff/reports/scan_chains.txt``, traced from the netlist as
  ``make scan-flush`` does, whose flush passed every chain in run 19).


Power and supply
----------------

- **Power** (sign-off, run 19): 97.5 mW in functional mode at TT on the
  testbench's workload (1 GHz and 781.25 MHz). Leakage at SS is about seven
  times that at TT. Sign-off prices no shift or capture power.
- **Macro power in the IR analysis**: sign-off gives each SRAM its Liberty
  power from the workload plus the specification's figure (3 mW for each
  256 x 128 and 2048 x 39, 1 mW for the 256 x 32).
- **Static IR drop** (limit 3% a rail, with ideal sources on the block's M9
  pins, run 19): 1.37% on VDD (9.6 mV) and 2.08% on VSS (14.5 mV).
- **Connection**: VDD and VSS are pins on M9 (vertical straps 1.6 um wide,
  20 um pitch; VSS at x = 4.216 + 20k, VDD at x = 14.216 + 20k, from
  y -0.009 to 166.869 in run 19) and on M8 (horizontal, 1.6 um, 20 um pitch;
  VSS at y = 4.0 + 20k, VDD at y = 14.0 + 20k). Feed every M9 strap: the drop
  above assumes it. Line the top's M8 and M9 grid up with these straps;
  ``build/handoff/reports/straps.txt`` lists them.
- **South edge**: the core starts at the die's south edge, so the VSS rails on
  M1 and M2 along it and the ends of the M9 straps reach 9 nm below the die
  (y = -0.009 um). Keep that strip clear of other metal.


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

Hand-off build of run 19
~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` on the layout of run 19 (flow of commit ``d50abe5``,
database checksum ``904fbfd4d1061c83``), with the sign-off reports of run 19
(commit ``7d8c09d``), wrote these files, which are those of release 1.1
(release run 20). The small views are the ones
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
     - 87,961,828
     - ``012a4e811ebb284dd50f8ff358d2b25684ccbcdf68bda664e15fa71f0655ac3f``
   * - ``layout/fgu.gds``
     - 95,886,294
     - ``7d8d34b6ab8bac0f2c63d53d8152f53d5630c988308984dea8fa8dc1f7df77e1``
   * - ``lef/fgu.lef``
     - 62,199
     - ``2cd0027baea3ee7f02c1ce3d99ee6b5c82bedf4315329b70fd9d6fb5f6a43866``
   * - ``lib/fgu_FF.lib``
     - 954,702
     - ``abe8e37afef1e4738f16b02e9ef490df47685d59dbbbfc8b3dcc533ba7f0ec4b``
   * - ``lib/fgu_SS.lib``
     - 935,553
     - ``9c3f25fc2c9181c1c31b41e8570be0b704e523bf28bdd62a48dd2b85a22ac118``
   * - ``lib/fgu_TT.lib``
     - 947,797
     - ``25f1a90b8977b50140bd3c762cda0572c4f1dd793be7045b9567d3c6200c369c``
   * - ``netlist/fgu_lvs.v``
     - 18,722,304
     - ``e5b78f3c750d2aed4a65f1513c5925a653c5233d665370e515e4888e7470b125``
   * - ``netlist/fgu_sim.v``
     - 8,403,532
     - ``3ce17581354bdfa8ea750598a7f68cbfa835469fc8bcaedc3c4471bf687623e8``
   * - ``sdc/fgu_capture.sdc``
     - 150,493
     - ``4fc66485a4ce11b66b71f8141e602c8fb4692595b740c1b8821ce39d310b447f``
   * - ``sdc/fgu_func.sdc``
     - 185,206
     - ``5be3c6b45fab1587f3f3cceb79b1bd7d91e0b511d28f3606b3e2f22ecfc60618``
   * - ``sdc/fgu_shift.sdc``
     - 193,004
     - ``dd95a14a40feeaa32b0e29717a19365dc3555f0cf7f937330869348a62540626``
   * - ``spef/fgu_FF.spef``
     - 106,997,010
     - ``16da2cef253db0635bf7729b2eb7c763c4860b17b546b2aea2bb67b9a4e09594``
   * - ``spef/fgu_SS.spef``
     - 106,997,014
     - ``5a7e14aae790f22ffb15d46ba2bd11df8477f671ed3c5a66c9eaaecc050573c1``
   * - ``spef/fgu_TT.spef``
     - 106,997,012
     - ``c6375e7b28a591824c074d4e6a7ca4628eec006a4064c31ecf9a9f9a3e284037``

Limits of the views:

- The Liberty models are of **functional mode** only, with the block's
  derates (0.95 / 1.05, SRAMs 0.90 / 1.10) inside. The tool leaves out
  exceptions with ``-through`` or ``-to``, so a model may be tighter than the
  block. Time the test modes flat with the SDC, the netlist and the SPEF; the
  SDC's reference pins name registers inside the block.
- Hold inside a block can read 4 to 6 ps worse in flat timing at the top than
  in the block alone. The block keeps 17.9 ps of hold slack at FF (run 19),
  and its ECO stage repairs to a margin of 15 ps.


Open items and known weaknesses
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Reason
   * - Utilization
     - The core is 52.67% used against the specification's 54%. The 2:1
       outline at 54% is lower than the map macros, and turned on their side
       they cannot be connected (runs record 07), so the die of 334 x 167 um
       is the smallest that holds them upright. The whole sign-off of this
       layout passed (run 19, SIGNOFF PASS).
   * - South edge metal
     - The VSS rails on M1 and M2 along the south edge and the ends of the
       M9 straps reach 9 nm below the die, since the core starts at the die's
       edge.
   * - SRAM views
     - The fakerams have typical-corner Liberty only (derated by 10%) and no
       GDS. Paths through them are estimates, and DRC and LVS see them as black
       boxes.
   * - LVS
     - ASAP7 has no LVS deck. Sign-off traces the GDS metal to the cells' pins
       and extracts no device.
   * - DRC
     - The deck runs on a sample of 116 of the die's 578 windows.
   * - Reset test
     - No test-mode bypass on the reset synchronizers (its path could not meet
       1 ns), so the synchronized resets are not controllable in capture.
   * - Test-mode power
     - Sign-off prices the functional workload only.
   * - Reference handover
     - A block of the new reference context that arrives in the two cycles of a
       handover is judged against the old position. No testbench run hits
       that window.
