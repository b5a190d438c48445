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
       map macros upright. Its core is 53.12% used against the specification's 54% (an
       open item). Take the size from ``handoff/fgu.lef``.
   * - Contents
     - 64,876 placed cells (run 43), 12 SRAMs (``fakeram``), 40 scan chains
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
west and east, and left to right on south. Positions are run 43's, the same
as runs 38 to 42 (pin centres, um); ``build/handoff/reports/pins.txt`` has every pin of the layout
that was built.

.. list-table::
   :header-rows: 1
   :widths: 9 8 53 30

   * - Edge
     - Layer
     - Order (first to last)
     - Position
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
from its final DEF) on the views of run 43's layout, built from the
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
with the SDC's derates and its BUFx2 driver at the port, SRAMs apart (ps, run 43,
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
     - 301.1
     - 14.9
     - 252.5
   * - core
     - TT
     - 211.0
     - 220.3
     - 225.2
     - 14.1
     - 195.5
   * - core
     - FF
     - 169.7
     - 180.2
     - 186.7
     - 17.0
     - 167.4
   * - transmit
     - SS
     - 232.5
     - 238.3
     - 242.0
     - 9.5
     - 192.9
   * - transmit
     - TT
     - 165.3
     - 169.5
     - 173.1
     - 7.8
     - 143.1
   * - transmit
     - FF
     - 127.9
     - 132.1
     - 136.0
     - 8.1
     - 116.4

The last column has no driver at the port, as the Liberty models are written.
The models' ``max_clock_tree_path`` is the late arrival at the latest register,
with the 5% late derate, so it lies above that column: 263.5 ps (core) and
198.0 ps (transmit) at SS, 201.4 and 146.8 at TT, 171.6 and 119.3 at FF, at
the smallest clock slew. In capture the fast clock passes the controller's
pulse gate and scan multiplexer as well: with the BUFx2 driver the latest
register sees it at 346.1 ps (core) and 289.4 ps (transmit) at SS, the core
3.9 ps inside the 350 ps target (run 43), and the capture models give 312.3
and 249.1 ps. The top's own driver and slew come on top through the
models' tables. The core SRAM clock pins arrive at 293.7 to 305.9 ps (SS, run
43). Rebuilt figures are in ``build/handoff/reports/clock_CORNER.rpt``.

The core clock is built as two trees from the controller, one for the
registers west of the map macros and one for those east of them, and the
shorter west tree is delayed by one buffer, so that the skew over the
domain stays at 14.9 ps at SS (runs records 38 and 43). The east tree's split buffer
and the root of its trunk are SLVT cells (runs record 40).

The block's own insertion at SS (about 301 ps in functional mode and 346 ps
in capture with a BUFx2 driver) leaves about 49 ps of the 350 ps target for
the top's tree to the clock pin in functional mode, and about 4 ps in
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
  the scan flush does. ``scan_clk`` reaches the registers 307 to 402 ps
  after the block's pin at SS (the clock tree paths of ``fgu_shift_SS.lib``,
  run 43), so a ``scan_in`` that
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
  every chain's load and expected unload. In run 43 the 2,338 patterns of the
  first set detect 87.22% of the 445,470 modelled pin faults, a test coverage
  of 92.96% (99.88% with the faults that only the SRAMs reach or that the
  held inputs block left out); the second set gives 86.28% with 2,366
  patterns. The block has no memory BIST. Every pattern of the first set
  passed a zero-delay simulation of the gate netlist through this protocol
  (run 43). ``make
  atpg-transition`` writes launch-on-capture transition patterns with
  ``test_occ_double`` set (``build/atpg_transition/run/patterns_t.txt``,
  inputs held over both pulses, outputs not observed): 7,751 patterns detect
  76.26% of the transition faults (run 43), and all passed a zero-delay
  simulation with two pulses. No pattern was simulated with delays.
- **Chains**: 40 chains on ``scan_in``/``scan_out[39:0]`` (``SCAN_CHAINS`` in
  ``flow/config.mk``), at most 400 flops and one domain each: 31 core chains of
  331 to 332 flops and 9 transmit chains of 332 to 333 (run 43, 13,262 scan
  flops). Shift at least 333 cycles. The scan flops have only an inverted
  output, so 20 chains give out the complement of what went in (parity 1 in
  ``build/handoff/reports/scan_chains.txt``, traced from the netlist as
  ``make scan-flush`` does, whose flush passed every chain in run 43).


Power and supply
----------------

- **Power** (sign-off, run 43): 96.8 mW in functional mode at TT on the
  testbench's workload (1 GHz and 781.25 MHz). Leakage at SS is about seven
  times that at TT. Sign-off prices the functional mode only.
- **Shift power** (``make shift-power``, run 43): 10.7 mW at TT with
  ``scan_clk`` at 100 MHz and both fast clocks running, from the flush's
  pseudo-random bits, of which 4.8 mW is the SRAMs' (their clocks run in
  shift). Capture power and the IR drop in shift were not analysed.
- **Macro power in the IR analysis**: sign-off gives each SRAM its Liberty
  power from the workload plus the specification's figure (3 mW for each
  256 x 128 and 2048 x 39, 1 mW for the 256 x 32).
- **Static IR drop** (limit 3% a rail, with ideal sources on the block's M9
  pins, run 43): 1.68% on VDD (11.8 mV) and 2.18% on VSS (15.3 mV).
- **Connection**: VDD and VSS are pins on M9 (vertical straps 1.6 um wide,
  20 um pitch; VSS at x = 4.216 + 20k, VDD at x = 14.216 + 20k, from
  y 0.261 to 167.139 in run 43) and on M8 (horizontal, 1.6 um, 20 um pitch;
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

Hand-off build of the present layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` on the layout of run 43 (database checksum
``d856bbbd48313bd6``), with the sign-off reports of the whole run 44
(commit ``c1177fe``) on that layout, wrote these files. No release carries them yet. The
small views (LEF, Liberty, SDC) are the ones committed in ``handoff/``, and
the full list, with the reports, is ``build/handoff/MANIFEST``. The GDS
header dates are zero, so a build of the same database gives the same GDS
(two builds of run 38's layout did). The pins
keep the places and order of releases 1.5 and 1.6. Releases 1.0 to 1.6 have
their files and checksums in this section of these notes at their release
commits (release 1.6 at ``b9223dc``).

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - File
     - Bytes
     - SHA-256
   * - ``layout/fgu.def``
     - 89,379,563
     - ``323672f4e3f4ffc1736d46dd483aebc899262a66ecd1f6b1f61acba370f01d26``
   * - ``layout/fgu.gds``
     - 97,130,272
     - ``6f7b58741f4da10a41bc24a824e350d25c03d38c5eac4c8c8169e16beb82d359``
   * - ``lef/fgu.lef``
     - 61,201
     - ``ebe1f6d930d70ad91a55a4113a315242c13f037d5e8e1f0feef404839423fe17``
   * - ``lib/fgu_FF.lib``
     - 974,966
     - ``ec66dee869e36f6cde9d5c208a002e450fabb8c803bdf91b747ba0ab7ac6218b``
   * - ``lib/fgu_SS.lib``
     - 954,079
     - ``365ff51f6a73a06a30b6ded3c2c0dee700344f8759f13387a3864919ca5b800f``
   * - ``lib/fgu_TT.lib``
     - 989,092
     - ``3ee623cfdaab4d18019c795c39d77e93894563cf4302de517e6d98881af99e17``
   * - ``lib/fgu_capture_FF.lib``
     - 821,735
     - ``1b61d67dedc330a175ac398d99152715fa1ec317d73da3bc79e1b7933a3e1dc4``
   * - ``lib/fgu_capture_SS.lib``
     - 808,787
     - ``8f411c58ed71a40367ac7021d3480ff191208a2ee85fa6f253361b43429151ef``
   * - ``lib/fgu_capture_TT.lib``
     - 820,797
     - ``6d7df2bb8591f9985e0dad36fafbda8f5984450f704b340a45e80f285b0b1a57``
   * - ``lib/fgu_shift_FF.lib``
     - 844,196
     - ``1c1a1b37db1f20eb4173ae64c6638de6ab05331d9a0531421d56326986ad74b1``
   * - ``lib/fgu_shift_SS.lib``
     - 827,959
     - ``1b37ad39468ab1f026e2d75d6b80ac5411ad1a3f10bd414e2572138c517ed3a4``
   * - ``lib/fgu_shift_TT.lib``
     - 840,303
     - ``98af442335844d3e2946a75ce3349a6ae65d8c99fe7736bf025a460bfbac559c``
   * - ``netlist/fgu_lvs.v``
     - 19,452,009
     - ``76fbeaed37d132c7671cedd4d1e6a76a0a823f0d3c92fdc8bb95f384ed84f52c``
   * - ``netlist/fgu_sim.v``
     - 8,721,784
     - ``54d96f97a34ae9e52eb61ebb7bc5dae0d3147a8dcfe882c1e1d7091615bcf674``
   * - ``sdc/fgu_capture.sdc``
     - 147,301
     - ``a6ce74dfc06828fdfe865ef5d9be9913de68d35441ecbe208d4fc55e044eab05``
   * - ``sdc/fgu_func.sdc``
     - 184,540
     - ``e712bba68fd35aa7d211d75684490d4c8e83c03e12a4780286d485db05fef97c``
   * - ``sdc/fgu_shift.sdc``
     - 192,689
     - ``0beb28218da3d73929411165b568e98efaa9fc48e8de3b2be9b4a9bc89a9a58d``
   * - ``spef/fgu_FF.spef``
     - 100,386,772
     - ``f8134ed449669c9b99f05e91bd158159e498c38a3f014b60b315a6cefcd8de31``
   * - ``spef/fgu_SS.spef``
     - 100,386,721
     - ``da3c60d389e609d0edf2b5b8be3c69f7a8aa0ca90730af3d6732728296f69d2e``
   * - ``spef/fgu_TT.spef``
     - 100,386,722
     - ``f537a8c264dec3b7eee939726a0cad61519a6e591dabc12fa12fd301ec80ff3e``

Limits of the views:

- The Liberty models hold the block's derates (0.95 / 1.05, SRAMs
  0.90 / 1.10) inside, so take the block out of the top's cell derates. The
  writer leaves out exceptions with ``-through`` or ``-to``, so a model may be
  tighter than the block. For flat timing of any mode, use the SDC, the
  netlist and the SPEF; the SDC's reference pins name registers inside the
  block.
- Hold inside a block can read 4 to 6 ps worse in flat timing at the top than
  in the block alone. The block keeps 17.9 ps of hold slack at FF (run 43),
  and its ECO stage repairs to a margin of 15 ps.


Open items and known weaknesses
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Reason
   * - Utilization
     - The core of the 333.7 x 167.2 um die is 53.12% used at placement
       against the specification's 54% (run 43). The 2:1 outline at 54% is
       lower than the map macros, and turned on their side they cannot be
       connected (runs record 07), so a die of about 334 x 167 um is the
       smallest that holds them upright. The whole sign-off of this layout
       passed (run 43, SIGNOFF PASS).
   * - Metal outside the die
     - Sign-off does not look for it. ``make check-die-bounds`` holds every
       layer of the final GDS inside the die, and all 44 layers of run 43's
       layout are inside (run 43). In release 1.1 (run 19), built before the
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
     - The deck runs on a sample of 116 of the die's 578 windows. On run 43's
       layout three draws passed (runs record 43); run 38's layout had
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
       position in the next cycle, the reference is invalid for one cycle and
       the frame numbering runs on. Every path sends the frame it reads whole
       with its payload and restarts by rule 1, which usually starts that
       same frame again, so it leaves twice. The ``handover`` bench run
       covers the case; after the restart it allows one stale skip per path
       and does not check the skipped-frame counters.
