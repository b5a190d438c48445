# Lumbini-FGU

Lumbini-FGU is the fine-granularity unit (FGU) switch block of a slicing packet
switch chip, one per 100G MTN port. It finds the FGU frames on up to eight
calendar slots of the receive shim, holds them in a nine-bank interchange buffer
aligned to one multiframe reference, and rebuilds them for the transmit shim with
every 10 Mb/s sub-slot moved where the connection map says. It is built in ASAP7
for 1.0 GHz at the slow corner (SS, 0.63 V, 100 C), with a 781.25 MHz transmit
clock, 12 SRAM macros and about 52,000 cells, in functional, scan shift and
at-speed capture modes.

![Routed layout](doc/images/fgu_layout.png)

The picture shows the routed layout on the trial die of 342 x 171 um, with the
fill cells and wires hidden: ingress logic at the west, the nine buffer banks in
two-high columns, the two map copies, then the crossing, the transmit logic and
the client table at the east. `make picture` draws it from the routed DEF.

## Status

RTL freeze is declared at commit `9cdf338`: from there on, an RTL change needs
a reason from a report, a review finding or a failing test, named in its commit
message and in [runs/index.rst](runs/index.rst).

The design is **not signed off**. The RTL, the testbench, the constraints of all
three modes and the flow to GDS exist, and the whole sign-off run on the routed
layout passes every check but those listed in [signoff/pending](signoff/pending).
The figures below come from the layout built from commit `0d69d9c` (run 05 in
[runs/index.rst](runs/index.rst)); bench figures come from the same RTL.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Sustained FGU throughput | at least 625 blocks per 1000 core cycles | 625 | bench `workload` |
| Egress request to data | at most 7 clk_tx cycles | 6 | bench `workload` |
| Setup, all modes, SS | slack at least 0 | +71.1 ps worst, all modes and corners | sign-off `slack` |
| Hold, all modes, SS and FF | slack at least 0 | +10.3 ps worst, all modes and corners | sign-off `slack` |
| Clock skew per domain | at most 80 ps | 21.2 ps core, 12.3 ps transmit (SS) | `make clock-report` |
| Insertion delay including the controller | at most 350 ps | 310.2 ps core, 281.1 ps transmit (latest register, SS) | `make clock-report` |
| West input delay | 400 ps | constrained and met | sign-off `sdc`, `slack` |
| East input and output delay | 576 ps | constrained and met | sign-off `sdc`, `slack` |
| Test pins | half the scan_clk period | constrained and met | sign-off `sdc`, `slack` |
| SLVT share | at most 32% of cells | 0.64% (clock tree buffers only) | `make check-slvt-final` |
| Static IR drop | at most 3% per rail | 3.05% VDD (open), VSS under 3% (run 06; 5.55% and 6.77% in run 05) | sign-off `ir` |
| Scan chains | at most 400 flops, one domain each | 40 chains of 316 to 332, 31 core and 9 transmit, all flushed | `make check-floorplan`, `make scan-flush` |
| Controller pulses | exact count, no pulse under half a period | pass at every 1 ps phase of both clocks | `make occ-sim` |
| Outline | 2:1, 54% utilization | 2:1 trial die, 51.3% at placement (open) | `make check-floorplan` |
| Signal and supply layers | M1 to M7 signals, M8 and M9 supply | M2 to M7 signals, straps on M8 and M9 | `make check-floorplan` |

The whole sign-off run (run 05) passed 25 checks and failed three: the static
IR drop, 34 sampled DRC markers of one via enclosure rule in the power grid's
via stacks, and one clock-domain crossing item where a scan chain ends on a
FIFO's Gray pointer. Run 06 (commit `2e268ae`) cleared the crossing item and
changed the grid for the other two, with slack, routing, power and
electrical passing again. Its IR drop is 3.05% on VDD, still just over the
limit, and passes on VSS; its DRC was not judged, so that pending row keeps
the figure of run 05. The hand-off views (LEF, Liberty for each corner) are not
built yet, and RTL freeze is not declared.

The outline is open: at placement the cells and taps take 9,500 um2, and a 2:1
core at 54% would then be lower than the 166.6 um map macros, so the trial die
stays until RTL freeze sets the outline from the routed area. The other open
items, with their figures, are in [signoff/pending](signoff/pending).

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
| `make ci` | the CI checks: sign-off's lock, design, bench, mutants and coverage groups, the model self-test, the controller and four-state simulations with their injected faults, the flow through placement with its checks, the floorplan and SLVT checks and their cases, the clock report's cases, equivalence of the placed netlist, and sign-off's early run |
| `make signoff` | the flow to GDS, the whole sign-off run, then the project's own checks on the routed layout |
| `make place`, `make final` | the flow through placement, or on to the routed layout and GDS |
| `make bench`, `make mutants` | the testbench's twelve runs, or the mutation check, through the sign-off command |
| `make model-test` | the reference model's self-test |
| `make occ-sim`, `make xprop` | the clock controller simulation, and the four-state run after reset |
| `make scan-flush` | the scan shift flush of every chain of the routed netlist |
| `make clock-report` | skew and insertion delay per domain and corner |
| `make check-floorplan`, `make check-slvt-final` | outline, utilization, SRAMs, pins, chains and layers; SLVT share |
| `make equiv`, `make early` | equivalence of the placed netlist; sign-off's early run on the placed DEF |
| `make picture` | the layout picture above |

The test command that CI runs is `.ci/run`, which calls `make ci`. Make
`build/` a link to a scratch folder before you start; every result is rebuilt
from the committed files.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, commands, registers and the outcome where requests meet
- [doc/design_review.rst](doc/design_review.rst): faults found in the plan, their fixes and the tests that cover them
- [runs/index.rst](runs/index.rst): the runs table and the records of runs that decided something
