Scan shift power
================

Sign-off prices the functional mode only (97.3 mW at TT on the workload,
run 26). ``make shift-power`` gives the tester and the chip's supply plan a
figure for scan shift. It runs the scan flush of the final netlist with
``--vcd``, which records the design's activity from cycle 340, once every
chain is full of the flush's pseudo-random bits, to the last cycle (92 shift
cycles, 0.92 us at 100 MHz, with both fast clocks running). The timing tool
then reads the netlist, the SPEF at TT and the shift mode's constraints,
annotates the recording and prices it at the typical corner, with the
SRAMs' own Liberty power.

Result
------

On the netlist and parasitics of run 21's layout (flush 17 s, pricing
about 5 minutes on 4 threads):

.. code-block:: text

   shift-power: Sequential      2.800 mW (internal 2.310, switching 0.483, leakage 0.004)
   shift-power: Combinational   2.420 mW (internal 0.764, switching 1.640, leakage 0.007)
   shift-power: Clock           0.816 mW (internal 0.293, switching 0.507, leakage 0.015)
   shift-power: Macro           4.790 mW (internal 3.240, switching 0.000, leakage 1.550)
   shift-power: Total          10.800 mW (internal 6.610, switching 2.630, leakage 1.570)
   shift-power: PASS, 263333 pins annotated, scan_clk as constrained

Each of the 12 SRAMs takes 0.40 mW, of which 0.27 mW is the internal power
of its clock pin, since the memories' clocks hang on the register trees and
run at the shift clock.

The check
---------

The pricing fails if any pin of the netlist has no recorded activity, or if
the recording's period of ``scan_clk`` differs from the constraints'. The
tool divides the toggles by the recording's whole span, so a recording that
runs on past its activity prices too little. The first trial stopped the
recording 20 cycles before the end of the simulation, and the tool read a
``scan_clk`` period of 12.03 ns and a total of 9.34 mW, 14% low. The
testbench now records to the last cycle. ``make shift-power-fault`` appends
a late time stamp to a copy of the recording, and the pricing failed as it
must:

.. code-block:: text

   shift-power: FAIL, the recording's scan_clk period differs from the constraints':
   [WARNING STA-1452] clock scan_clk vcd period 12173.913 differs from SDC clock period 10000.000
   shift-power-fault: the stretched recording failed as it must

Not covered
-----------

The flush's bits are random and differ chain by chain, so about half of the
registers toggle on each shift cycle. ATPG patterns with a different fill
would give other figures. Capture power, peak current and the IR drop in
shift were not analysed, and the SRAMs' power is their Liberty's alone,
without the specification's per-macro figure that sign-off adds in
functional mode.
