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
     - 333.7 x 167.2 um (55,795 um2, 1.996:1), about the smallest 2:1 die that holds the
       map macros upright. Its core is 53.14% used against the specification's 54% (an
       open item). Take the size from ``handoff/fgu.lef``.
   * - Contents
     - 64,703 placed cells (run 42), 12 SRAMs (``fakeram``), 40 scan chains
   * - Layers
     - signals on M2 to M7 (M1 rails), supply straps on M8 and M9. The LEF blocks M1 to M7
       over the whole block and leaves M8 and M9 free apart from the straps.
   * - Orientation
     - the west edge faces the receive shim and the east edge the transmit shim. MX keeps
       that; MY swaps the edges. The LEF allows MX and MY (``SYMMETRY X Y``), not turns,
       which would lay the M9 straps across the top's own.


Pins
----

All signal pins sit on the die edge. Buses run low bit first, bottom to top on
west and east, and left to right on south. Positions are run 42's, the same
as runs 38 and 40 (pin
centres, um); ``build/handoff/reports/pins.txt`` has every pin of the layout
that was built.

.. list-table::
   :header-rows: 1
   :widths: 9 8 53 30

   * - Edge
     - Layer
     - Order (first to last)
     - Run 40 position
   * - West
     - M4
     - ``rx_valid[0]``, ``rx_slot[4:0]``, ``rx_block[65:0]`` (lane 0); ``rst_core_n``;
       ``clk_core``; ``rx_valid[1]``, ``rx_slot[9:5]``, ``rx_block[131:66]`` (lane 1)
     - y 4.0 to 79.6; 82.1; 83.6 (mid-height); 86.6 to 163.2
   * - East
     - M4
     - ``tx_req_valid[0]``, ``tx_req_slot[4:0]``, ``tx_blk_valid[0]``, ``tx_blk[65:0]``;
       ``rst_tx_n``; ``clk_tx``; the same for lane 1
     - y 4.0 to 79.6; 82.1; 83.6; 86.6 to 163.2
   * - South
     - M5
     - ``scan_in[i]``, ``scan_out[i]`` in pairs for chains 0 to 19; ``scan_clk``, ``scan_en``,
       ``test_mode``, ``test_occ_en[0]``, ``test_occ_en[1]``, ``test_occ_double``; pairs 20 to 39
     - x 6.0 to 327.7, 1.82 to 1.97 um apart, only under the cell areas: 6.0 to
       9.8, 34.4 to 51.5, 76.1 to 93.2, 117.9 to 134.9, 159.6 to 176.7, 201.3
       to 205.1 and 253.6 to 327.7 (none under an SRAM)

Counts: 146 west, 148 east, 86 south (380 signal pins), from ``flow/pins.tcl``.


Placing copies
--------------

The block's width (333.7 um) and height (167.2 um) are not multiples of the
48 nm M4 and M5 track pitch, so a mirrored copy needs another origin to put
its pins on the platform's tracks (offset 12 nm, pitch 48 nm from the top's
origin), and its supply straps fall on other lines. The table gives, for a
copy whose lower left corner is at (X, Y), where its origin must lie modulo
48 nm and where its straps lie.

.. list-table::
   :header-rows: 1
   :widths: 16 20 20 22 22

   * - Orientation
     - X modulo 48 nm
     - Y modulo 48 nm
     - M9 straps (vertical)
     - M8 straps (horizontal)
   * - R0
     - 0
     - 0
     - VSS X + 4.216 + 20k, VDD X + 14.216 + 20k
     - VSS Y + 4.27 + 20k, VDD Y + 14.27 + 20k
   * - MY
     - 20 nm
     - 0
     - VSS X + 9.484 + 20k, VDD X + 19.484 + 20k
     - as R0
   * - MX
     - 0
     - 8 nm
     - as R0
     - VSS Y + 2.93 + 20k, VDD Y + 12.93 + 20k

.. image:: images/fgu_quad_layout.png
   :width: 100%

The picture shows the four-block trial (``make integration-trial``, drawn
from its final DEF) on the views of run 42's layout, built from the
committed views alone: the west
column mirrored so that every west edge faces the receive shims in the middle
channel, routed with no violation and every block pin reached.

A top grid with one strap pattern cannot meet both an upright and a mirrored
column, so give each column its own M9 pattern (the four-block trial of run
29 does). Lay the top's M9 straps on the block's M9 pins themselves: the grid
generator's core grid stops short of a block, and in the trial only straps
laid over each pin joined the 16 VDD and 17 VSS pins of every copy.

Route the shared test pins (``scan_clk``, ``scan_en``, ``test_mode``,
``test_occ_en``, ``test_occ_double``) through a buffer near each row of
blocks. Held by case analysis, they get no port buffer from the flow, and
the router then ran them across the blocks' obstructions in the trial
(1,172 M3 edges over capacity before the buffers).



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
with the SDC's derates and its BUFx2 driver at the port, SRAMs apart (ps, run 42,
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
     - 286.1
     - 294.6
     - 301.6
     - 15.6
     - 252.8
   * - core
     - TT
     - 211.7
     - 222.9
     - 230.1
     - 18.4
     - 200.2
   * - core
     - FF
     - 171.5
     - 184.5
     - 193.6
     - 22.1
     - 174.1
   * - transmit
     - SS
     - 218.2
     - 222.2
     - 225.2
     - 6.9
     - 177.1
   * - transmit
     - TT
     - 153.7
     - 157.2
     - 159.8
     - 6.0
     - 130.3
   * - transmit
     - FF
     - 118.7
     - 121.9
     - 124.7
     - 6.0
     - 105.6

The last column has no driver at the port, as the Liberty models are written.
The models' ``max_clock_tree_path`` is the late arrival at the latest register,
with the 5% late derate, so it lies above that column: 268.9 ps (core) and
182.2 ps (transmit) at SS, 209.8 and 133.9 at TT, 178.8 and 108.1 at FF, at
the smallest clock slew. In capture the fast clock passes the controller's
pulse gate and scan multiplexer as well: with the BUFx2 driver the latest
register sees it at 346.8 ps (core) and 270.1 ps (transmit) at SS, the core
3.2 ps inside the 350 ps target (run 42), and the capture models give 317.7
and 230.8 ps. The top's own driver and slew come on top through the
models' tables. The core SRAM clock pins arrive at 289.0 to 311.2 ps (SS, run
42). Rebuilt figures are in ``build/handoff/reports/clock_CORNER.rpt``.

The core clock is built as two trees from the controller, one for the
registers west of the map macros and one for those east of them, and the
shorter west tree is delayed by one buffer, so that the skew over the
domain stays at 15.6 ps at SS (runs records 38 and 42). The east tree's split buffer
and the root of its trunk are SLVT cells (runs record 40).

The block's own insertion at SS (about 302 ps in functional mode and 347 ps
in capture with a BUFx2 driver) leaves about 48 ps of the 350 ps target for
the top's tree to the clock pin in functional mode, and about 3 ps in
capture. A top
whose tree takes longer balances its shims against the block's registers
instead: in the four-block trial of run 29 the tree builder read the models'
clock tree paths and brought the shim registers to within a few ps of the
blocks' own mean arrival at SS.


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
- The two resets need no order and no spacing, at assertion or at release.
  Each synchronized reset also passes through two flops of the other domain
  to hold its side of every crossing FIFO empty, and a reset of one domain
  leaves the other running.
- After release, the first two rising edges of the domain's clock are
  ignored; blocks and requests count from the third. Then write the slot
  tables and the map (commands on ingress slot 31); after a core reset FGU
  slots return nothing until the egress slot table is written.
- During a core reset the transmit side answers as before until it takes
  the reset: FGU slots show ``tx_blk_valid`` low, and slot 31 idle blocks,
  from the tenth rising edge of ``clk_tx`` after ``rst_core_n`` falls. The
  egress slot table is cleared after ``rst_core_n`` rises, while the
  transmit side holds its lookup, because the lookup reads the table without
  a synchronizer. A transmit reset leaves the table and its lookup alone.
- Send no command while either domain is in reset. Commands may follow from
  the first core cycle after ``rst_tx_n`` rises and from the third core edge
  after ``rst_core_n`` rises. Resend every command whose reply did not come
  back.


Rules the shims and software must keep
--------------------------------------

These come from the interface specification. The block checks none of them.

1. All FGU slots of the port are paced by **one upstream node from one
   multiframe reference**, for every FGU slot of all four blocks, so their
   long-term frame rates are equal.
2. Requests for one FGU egress slot are **at least 5 clk_tx cycles apart**
   (the calendar gives 10). The spacing is per slot: a path asked through
   several slots more often than about every 3 cycles can run dry.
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
  fast clocks keep running: the controllers' synchronizers use them. Drive
  ``scan_in`` and sample ``scan_out`` at the falling edge of ``scan_clk``, as
  the scan flush does. ``scan_clk`` reaches the registers 312 to 392 ps
  after the block's pin at SS (``fgu_shift_SS.lib``, run 40, not measured
  again on run 42's layout), so a ``scan_in`` that
  changes at the rising edge misses hold unless the top delays it.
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
- **Patterns**: ``make atpg`` writes stuck-at patterns for this protocol,
  one fast pulse in one domain per pattern, to
  ``build/atpg/run/patterns_a.txt`` (functional inputs driven, outputs
  observed) and ``patterns_b.txt`` (inputs held, outputs not observed), with
  every chain's load and expected unload. In run 42 the 2,399 patterns of the
  first set detect 87.04% of the 446,846 modelled pin faults, a test coverage
  of 92.93% (99.87% with the faults that only the SRAMs reach or that the
  held inputs block left out); the second set gives 86.11% with 2,371
  patterns. The block has no memory BIST. Every pattern of the first set
  passed a zero-delay simulation of the gate netlist through this protocol
  (run 42). ``make
  atpg-transition`` writes launch-on-capture transition patterns with
  ``test_occ_double`` set (``build/atpg_transition/run/patterns_t.txt``,
  inputs held over both pulses, outputs not observed): 7,991 patterns detect
  76.12% of the transition faults (run 42), and all passed a zero-delay
  simulation with two pulses. No pattern was simulated with delays.
- **Chains**: 40 chains on ``scan_in``/``scan_out[39:0]`` (``SCAN_CHAINS`` in
  ``flow/config.mk``), at most 400 flops and one domain each: 31 core chains of
  331 to 332 flops and 9 transmit chains of 332 to 333 (run 42, 13,261 scan
  flops). Shift at least 333 cycles. The scan flops have only an inverted
  output, so 21 chains give out the complement of what went in (parity 1 in
  ``build/handoff/reports/scan_chains.txt``, traced from the netlist as
  ``make scan-flush`` does, whose flush passed every chain in run 42).


Power and supply
----------------

- **Power** (sign-off, run 42): 96.4 mW in functional mode at TT on the
  testbench's workload (1 GHz and 781.25 MHz). Leakage at SS is about seven
  times that at TT. Sign-off prices the functional mode only.
- **Shift power** (``make shift-power``, run 42): 10.6 mW at TT with
  ``scan_clk`` at 100 MHz and both fast clocks running, from the flush's
  pseudo-random bits, of which 4.8 mW is the SRAMs' (their clocks run in
  shift). Capture power and the IR drop in shift were not analysed.
- **Macro power in the IR analysis**: sign-off gives each SRAM its Liberty
  power from the workload plus the specification's figure (3 mW for each
  256 x 128 and 2048 x 39, 1 mW for the 256 x 32).
- **Static IR drop** (limit 3% a rail, with ideal sources on the block's M9
  pins, run 42): 1.34% on VDD (9.4 mV) and 1.92% on VSS (13.5 mV).
- **Connection**: VDD and VSS are pins on M9 (vertical straps 1.6 um wide,
  20 um pitch; VSS at x = 4.216 + 20k, VDD at x = 14.216 + 20k, from
  y 0.261 to 167.139 in run 42) and on M8 (horizontal, 1.6 um, 20 um pitch;
  VSS at y = 4.27 + 20k, VDD at y = 14.27 + 20k). Feed every M9 strap: the
  drop above assumes it. Line the top's M8 and M9 grid up with these straps;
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
   * - ``lib/fgu_shift_SS.lib``, ``fgu_capture_SS.lib``, ``TT``, ``FF``
     - the same for scan shift and at-speed capture, one session a mode and corner, on
       the corner's SPEF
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

Timing models
~~~~~~~~~~~~~

Time each mode of the top with that mode's model: ``fgu_CORNER.lib`` for
functional mode, ``fgu_shift_CORNER.lib`` and ``fgu_capture_CORNER.lib`` for
the test modes, one corner loaded at a time. The functional model has no arc
on ``scan_clk`` and times the scan pins against the fast clocks, so it
cannot serve shift. Each model gives the cell ``fgu`` the block's footprint
as its area (55,794.6 um2).

- The models hold the early (hold) times in a second timing group of each arc
  with ``sdf_cond : "1'b1"``. OpenSTA reads them; check that your timer does,
  or it takes the late tables for hold as well.
- ``rst_core_n`` and ``rst_tx_n`` appear as setup checks against their
  domain's clock, with no recovery, removal or hold arc. Bound them at the
  top as the block's constraints do (1 ns maximum delay, no hold).
- The SDCs in ``sdc/`` are the block's own. They name its internal pins
  (``-reference_pin`` on registers, generated clocks on the controllers'
  multiplexers, derates on the SRAMs), so they do not apply to the models:
  write the top's constraints for the block's ports, with the port budgets
  of the table above.
- The models carry no power, so a top's IR analysis sees no current in the
  block. Use the block's own figures below.

Hand-off build of release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` on the layout of run 40 (flow of commit ``57b4fd3``,
database checksum ``67354524e57f301a``), with the sign-off reports of the
release run 41 (commit ``b9223dc``), wrote these files, which are those of
release 1.6. Every file differs from release 1.5's, since the RTL and the
layout are new. The GDS is the same from one build to the next (its header
dates are zero). The small views are the ones committed in ``handoff/``, and
the full list, with the reports, is ``build/handoff/MANIFEST``. Releases 1.0
to 1.5 have their files and checksums in this section of these notes at
their release commits.

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - File
     - Bytes
     - SHA-256
   * - ``layout/fgu.def``
     - 87,676,504
     - ``69dba9939d97d3df25a89ebbe4335820a73896449ab2d63d4f68c77cba538508``
   * - ``layout/fgu.gds``
     - 94,872,236
     - ``1435824a771ce1dabf1438788d367866ef0505bce21c936df87b6e547015e4c3``
   * - ``lef/fgu.lef``
     - 61,201
     - ``9d5b0d936619efcbd36ec6401d5b7083d41f5cd9bc52dacc0df3d279e6188d99``
   * - ``lib/fgu_FF.lib``
     - 981,154
     - ``18099bed298be643e0ff2e9161e968faaee239d66e6eacb5c0e957b7dc3014ce``
   * - ``lib/fgu_SS.lib``
     - 958,581
     - ``6729a2b3adb688d6380eaa7cadfe62b14a532257cbb4afd5b24dec4566c9016c``
   * - ``lib/fgu_TT.lib``
     - 972,448
     - ``e4ce3c4f020e39aa2cb028503219a2f94a1f7853c2ac6524d4fdb24a7a6072af``
   * - ``lib/fgu_capture_FF.lib``
     - 824,114
     - ``820a72ec64298937626fb7a42de1e972c5b194bd230714018d6cfc3b275d08d7``
   * - ``lib/fgu_capture_SS.lib``
     - 810,427
     - ``e7f065efa946bb15e008d1802c12b147be4691eb457586a8e8cc9fb463e25e9d``
   * - ``lib/fgu_capture_TT.lib``
     - 824,045
     - ``e6e5744e9eab60d073750f262a2944d0b5241f9883fa7ac95ced182f4124a577``
   * - ``lib/fgu_shift_FF.lib``
     - 847,550
     - ``a5eb7dcb469863214e217e9751078db62302c7b79ed0276fa0b4fa3e7f05d16a``
   * - ``lib/fgu_shift_SS.lib``
     - 828,850
     - ``e00d9c61a90af8a9cc80f24ec703e9b426592e9a4c0e49635e71376a53e38fae``
   * - ``lib/fgu_shift_TT.lib``
     - 842,378
     - ``0afdc65a93783a3e26908e11dfc05ba0120b8f26d31273e05423532dd3132e99``
   * - ``netlist/fgu_lvs.v``
     - 19,435,378
     - ``2e01a9c216c80c27bfee4a080aa26a6cfeb80326d83865d86a563e803427325e``
   * - ``netlist/fgu_sim.v``
     - 8,676,509
     - ``8e81f1a478a37ec8cd1a9d0d650dd1caa899a81523e18e066aa1f23baaab8892``
   * - ``sdc/fgu_capture.sdc``
     - 145,294
     - ``fcd4e088b893144c9da83c62ff1043dc10d46c991a8a27aed7e24cf0bb2007c7``
   * - ``sdc/fgu_func.sdc``
     - 175,562
     - ``fd01e414d61e2341b597a9e743b5bf63767863901cfa3097f28deb0da8cae133``
   * - ``sdc/fgu_shift.sdc``
     - 189,836
     - ``6e9f2e27c6c84a64e9e97800ecd424e1bba99193037c1fbf3a7acfda3801b76f``
   * - ``spef/fgu_FF.spef``
     - 98,475,464
     - ``bb4177479ec7b48c45c6e1b9cba307b673e6bd995ea8bb64fa8f8dbb6e437286``
   * - ``spef/fgu_SS.spef``
     - 98,475,465
     - ``b436532f45fd3096bfedde82cd25be6f264d6845b8404618a84e615631c71aa3``
   * - ``spef/fgu_TT.spef``
     - 98,475,463
     - ``e7c17854215e6ad236c04e04b8106fda843a21263c4ba9f5171d2e69d86bf153``

Limits of the views:

- The Liberty models hold the block's derates (0.95 / 1.05, SRAMs
  0.90 / 1.10) inside, so take the block out of the top's cell derates. The
  writer leaves out exceptions with ``-through`` or ``-to``, so a model may be
  tighter than the block. For flat timing of any mode, use the SDC, the
  netlist and the SPEF; the SDC's reference pins name registers inside the
  block.
- Hold inside a block can read 4 to 6 ps worse in flat timing at the top than
  in the block alone. The block keeps 18.3 ps of hold slack at FF (run 42),
  and its ECO stage repairs to a margin of 15 ps.


Open items and known weaknesses
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Reason
   * - Utilization
     - The core of the 333.7 x 167.2 um die is 53.06% used at placement
       against the specification's 54%. The 2:1 outline at 54% is lower than
       the map macros, and turned on their side they cannot be connected (runs
       record 07), so a die of about 334 x 167 um is the smallest that holds
       them upright. The whole
       sign-off of this layout passed (runs 40 and 41, SIGNOFF PASS).
   * - Metal outside the die
     - Sign-off does not look for it. ``make check-die-bounds`` holds every
       layer of the final GDS inside the die, and all 44 layers of run 42's
       layout are inside (run 42). In release 1.1 (run 19), built before the
       check, the VSS rails on M1 and M2 along the south edge and the ends of
       the M9 straps reach 9 nm below the die.
   * - SRAM views
     - The fakerams have typical-corner Liberty only (derated by 10%) and no
       GDS. Paths through them are estimates, and DRC and LVS see them as black
       boxes.
   * - LVS
     - ASAP7 has no LVS deck. Sign-off traces the GDS metal to the cells' pins
       and extracts no device.
   * - DRC
     - The deck runs on a sample of 116 of the die's 578 windows. On run 42's
       layout three draws passed (runs record 42); run 38's layout had
       thirteen, over about 337 windows.
   * - Reset test
     - No test-mode bypass on the reset synchronizers (its path could not meet
       1 ns), so the synchronized resets are not controllable in capture.
   * - Test-mode power
     - Sign-off prices the functional workload only.
   * - Reference handover
     - A block of the new reference context that arrives in the two cycles of a
       handover is judged against the old position. The testbench hits both
       cycles and the cycle after them.
   * - Loss of the reference for one cycle
     - When the last aligned context leaves and another aligns against its
       position in the next cycle, the reference is invalid for one cycle.
       Every path finishes the frame it is sending and restarts by rule 1,
       as after any loss of the reference. No bench run covers the one-cycle
       case itself.
