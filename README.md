# Lumbini-FGU

Lumbini-FGU is the fine-granularity unit (FGU) switch block of a slicing packet
switch chip, one per 100G MTN port. It finds the FGU frames on up to eight
calendar slots of the receive shim, holds them in a nine-bank interchange buffer
aligned to one multiframe reference, and rebuilds them for the transmit shim with
every 10 Mb/s sub-slot moved where the connection map says. It is built in ASAP7
for 1.0 GHz at the slow corner (SS, 0.63 V, 100 C), with a 781.25 MHz transmit
clock, 12 SRAM macros and about 52,000 cells, in functional, scan shift and
at-speed capture modes.

![Placed layout](doc/images/fgu_layout.png)

The picture shows the trial placement (342 x 171 um): ingress logic at the west,
the nine buffer banks in two-high columns, the two map copies, then the crossing,
the transmit logic and the client table at the east. It is drawn by `make
picture` from the placed DEF of the run in the table below.

## Status

The design is **not signed off**. RTL, testbench, constraints and the flow up to
placement exist; clock trees, routing, GDS and the whole sign-off run do not yet.
Figures come from commit `HEAD` of this branch as recorded in
[runs/index.rst](runs/index.rst); each names its run.

| Target (specification) | Limit | Measured | Run |
|---|---|---|---|
| Sustained FGU throughput | at least 625 blocks per 1000 core cycles | 625 | bench `workload` |
| Egress request to data | at most 7 clk_tx cycles | 6 | bench `workload` |
| Setup, clk_core domain, SS, functional | slack at least 0 | -159 ps at placement, ideal clocks (reader arbitration) | runs 02 |
| Setup, clk_tx domain, SS, functional | slack at least 0 | +112 ps at placement, ideal clocks | runs 02 |
| Hold at SS and FF, all modes | slack at least 0 | not measured (no clock tree yet) | |
| Clock skew per domain | at most 80 ps | not measured (no clock tree yet) | |
| Insertion delay including the controller | at most 350 ps | not measured (no clock tree yet) | |
| West input delay | 400 ps | constrained, placed design checked by sign-off's early run | runs 02 |
| East input and output delay | 576 ps | constrained, as above | runs 02 |
| Test pins | half the scan_clk period | constrained, as above | runs 02 |
| SLVT share | at most 32% of cells | 0% (RVT 90.7%, LVT 9.3%) | runs 02 |
| Static IR drop | at most 3% per rail | not measured (no routed layout) | |
| Scan chains | at most 400 flops, one domain each | 40 chains of 317 to 332, 31 core and 9 transmit | runs 02 |
| Controller pulses | exact count, no pulse under half a period | pass, every 1 ps phase of both clocks | `make occ-sim` |
| Outline | 2:1, 54% utilization | 2:1; 51.3% at placement (open, see below) | runs 02 |
| Signal and supply layers | M1 to M7 signals, M8 and M9 supply | M2 to M7 signals, straps on M8 and M9 | runs 02 |

Open items are listed in [signoff/pending](signoff/pending). The main ones are:
the reader's arbitration path in the core domain, which misses 1 GHz by 159 ps
at placement; the clock trees, routing, GDS and the sign-off run of every mode;
and the outline, which is fixed at RTL freeze from the routed cell area. At
placement the cells and taps take 9,500 um2, and a 2:1 core at 54% would be
lower than the 166.6 um map macros.

## What you need

- The sign-off command `signoff` (installed; this project only configures it in
  [signoff/](signoff/)). Only its verdict SIGNOFF PASS counts as signed off.
- OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), OpenROAD,
  Yosys, Verilator and Python 3.
- The team's synthesis, layout, simulation and equivalence tools. Which tool
  runs which step, and their versions, is in [tools/README.rst](tools/README.rst).

## How to run

| Command | What it does |
|---|---|
| `make ci` | the CI checks: sign-off's lock, design and bench groups, the model self-test, the controller and four-state simulations with their injected faults, the flow through placement with its checks, the floorplan check, equivalence of the placed netlist, and sign-off's early run |
| `make bench` | the testbench's ten runs through the sign-off command |
| `make mutants` | the mutation check |
| `make model-test` | the reference model's self-test |
| `make occ-sim` | the clock controller simulation |
| `make xprop` | the four-state run after reset |
| `make place` | synthesis, floorplan, scan swap, placement and scan stitching |
| `make check-floorplan` | utilization, outline, SRAMs, pins, chains and layers of the placed design |
| `make early` | sign-off's early run on the placed DEF |
| `make picture` | the placement picture above |

The test command that CI runs is `.ci/run`, which calls `make ci`. Make
`build/` a link to a scratch folder before you start; every result is rebuilt
from the committed files.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, commands, registers and the outcome where requests meet
- [doc/design_review.rst](doc/design_review.rst): faults found in the plan, their fixes and the tests that cover them
- [runs/index.rst](runs/index.rst): the runs table and the records of runs that decided something
