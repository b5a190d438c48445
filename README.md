# Lumbini-FGU

Lumbini-FGU is the fine-granularity unit (FGU) switch block of a slicing packet
switch chip, one per 100G MTN port. It finds the FGU frames on up to eight
calendar slots of the receive shim, holds them in a nine-bank interchange buffer
aligned to one multiframe reference, and rebuilds them for the transmit shim with
every 10 Mb/s sub-slot moved where the connection map says. It is built in ASAP7
for 1.0 GHz at the slow corner (SS, 0.63 V, 100 C), with a 781.25 MHz transmit
clock, 12 SRAM macros and about 54,600 cells at synthesis, in functional, scan
shift and at-speed capture modes.

![Routed layout](doc/images/fgu_layout.png)

The picture shows the routed layout of run 43 on the die of 333.7 x 167.2 um,
with fill cells and wires hidden and the registers of each unit coloured:
ingress (green, with the nine buffer banks standing single high, alternately
at the south and the north edge), core control and reader (yellow, with the
two map copies), and east of the maps the crossing FIFOs (cyan), remap (red),
reply queue (magenta) and client table (dark green, around its SRAM). Only
registers keep their unit's name, so the combinational cells are grey. The empty bands along
the south and north edges are the placement keep-out against routing
congestion at the SRAMs' pins. The south pins (red, below) sit only under the
cell areas. `make picture` draws it from the routed DEF.

## Status

The layout of run 43 is built by the flow from the RTL of commit `bf9f9fc`,
and the whole sign-off run 44 at commit `c1177fe` on that layout ended in
**SIGNOFF PASS** (29 checks passed, the die area goal included, every mutant
caught). The bench of that commit also catches a map-read flag of the
command unit left out of the reset and a swap vote that takes the first
multiframe for the second (runs record 44). In this RTL a path that reads a frame when the reference becomes
invalid sends that frame whole and then restarts by rule 1. The words that it
reads after a context takes the reference afresh, which restarts the frame
numbering, leave as idle words; a reference that is invalid for one cycle
keeps the numbering, and the frame leaves with its payload. FGU slots are
answered from the third edge after any transmit reset, and the two resets
may meet in any order and at any spacing. The project's checks on this
layout passed: floorplan, SLVT, metal inside the die, scan flush, stuck-at
and transition ATPG with every pattern simulated, shift power, equivalence
and the four-block integration trial (run 43). No release carries this RTL
(see Release). The layout needs no ECO script or metal patch beside the
flow's own ECO stage, so the tree holds none. What stays open is the
project's own utilization target, in [signoff/pending](signoff/pending):

- **Utilization.** The specification's 2:1 outline at 54% utilization is
  329 x 164.5 um for the frozen cell area, lower than the 166.6 um map
  macros. Turned on their side, the map macros cannot be connected: the kit's
  abstract covers their M4 pins with an obstruction, and even with it opened
  23 pins of each macro sit in line with wide supply bars (three arrangements
  tried, run 07). A die of about 334 x 167 um is the smallest 2:1 die that
  holds the maps upright, and the core of the 333.7 x 167.2 um die is 53.12%
  used at placement against 54% +- 0.5. Even at the 1% tolerance on the
  ratio, a die of 331.1 x 167.2 um (1.98:1) would give only about 53.54%.

Known weaknesses, each with its reason:

- The reset synchronizers have no test-mode bypass (its pin-to-register path
  could not meet the 1 ns bound), and their flops are not in the chains, so
  the synchronized resets cannot be controlled in capture. Scan test controls
  them only through `rst_core_n` and `rst_tx_n`.
- Equivalence: the equivalence check compares functional mode only
  (`scan_en` = `test_mode` = 0); shift and capture are covered by the scan
  flush, the capture bench run and the stuck-at patterns. Sign-off's `rtl`
  check settles 119 of its 41,332 compare points (among them ingress CRC
  registers) by 20,000 random cycles, not by proof (run 44); the project's own
  equivalence check proves the placed netlist equal to the RTL.
- Stuck-at test (`make atpg`, run 43): the project's own ATPG detects 87.22%
  of the 445,470 modelled pin faults. 28,940 faults lie where only the SRAMs'
  unknown outputs, held inputs or unobserved pins reach them, and the block
  has no memory BIST or pattern through the SRAMs to test them; 25,361 are
  redundant, most on cells whose two inputs synthesis tied to one net; 473
  stay aborted. All 2,338 patterns passed a zero-delay simulation of the
  gate netlist. The transition patterns (launch on capture with the double
  pulse) detect 76.26% of the transition faults: with the inputs held over
  both pulses and the outputs not observed at speed, 56,104 are
  blocked, and no pattern was simulated with delays. The scan path, the
  clock network, the SRAM pins and the reset synchronizers' inputs are
  counted but not modelled; the flush covers the scan path.
- The reader's shared checker is timed at the ports only through the skip of
  a stale frame, which READ_PATH shows to the cycle (run `reset_tx`, bound of
  12 core cycles). Frame starts and the swap frame's check wait for the
  checker in the same way, but egress shows a frame start only to within one
  position of its path (12.8 ns), so no run bounds them. The skip bound is
  exact: the design reaches 12 cycles, so any change to the checker's or
  READ_PATH's pipeline trips it.
- When the reference context of the multiframe reference leaves, its
  successor is registered one cycle later and its position one cycle after
  that, and a block of the successor that arrives in those two cycles is
  judged against the old position. The bench run `handover` puts an
  overhead block of the successor in each of those cycles and in the cycle
  after them, which pins the window's length, but only after a silence
  limit. A block in the very cycle of the leaving cannot be told apart at
  the ports.
- The registered reference trails the reference context's own blocks by two
  cycles (the context's count is registered, then copied), as the
  specification's alignment section states. Within four cycles of a block of
  the reference context, the bench model decides with the reference both
  before and after that block and calls a split unsure, so no run pins that
  lag. The specification does not say what the reference holds while a
  context that has just been declared is the reference context; the design
  copies that context's last frame count, and the bench model calls such
  decisions unsure.
- A slot table write clears the context's frame-complete flags in all three
  groups, and words that the reader has already queued still leave. The
  bench model calls every frame of that context still in the buffer unsure
  at the write, so no run checks which of its words leave as payload and
  which as idle. When a slot table write takes out the last aligned context,
  the bench model treats a decision in the next cycle as a fresh claim,
  although the design judges it against the old position; no run makes such
  a decision.
- After a loss of the reference for one cycle, the frame numbering runs on,
  so rule 1 restarts each path at the newest ready frame, which is usually
  the frame that the path has just sent: that frame leaves a second time,
  which the plan's rule 1 gives and the specification does not address. The
  `handover` case of that loss accepts a restart at that frame or the next,
  allows one stale skip per path after it and does not check the
  skipped-frame counters from there.
- The delivery guard after a fresh claim (`renumbered`) cannot be seen at
  the ports: the claim clears every frame-complete flag, so the words that
  the guard refuses are idle anyway unless a new frame with the same count
  completes before the path finishes. The reference model's self-test
  covers it; a mutant that drops the guard would survive the bench.
- The short transmit reset case checks the answers to the requests of the
  first ten clk_tx edges after the release, with the bench's egress checker
  off, since the bench model does not follow a transmit reset shorter than
  about six edges. The core resets that follow a transmit reset by 0 to
  10 ns are checked at the ports (FGU slots answer with `tx_blk_valid` low
  until the table is written again), and the slot table's crossing itself
  only by a simulation assertion, which gate-level runs do not have.
- In the case where a context takes the reference while the paths read a
  frame, the 16 positions after the claim accept payload or idle words,
  since the words already queued take up to ten positions to leave.
- A mutant of the reader's round-robin pointer that moves it also in cycles
  without a grant (run 40's draw) is told apart by no bench case: trials
  found the egress of the design and of the mutant identical, apart from two
  frame starts a request later after every slot paused, a timing that the
  specification leaves open. Run 43's draws did not include it.
- The restart case does not show the clearing of the frame-complete flags,
  since its frame number keeps old tags from matching new counts; most
  reference and reset cases run with all eight slots enabled, and none with
  only two or three; no case covers random slot phases with eight contexts,
  or a first alignment when only lane 1 decides; and the remap assertion
  flags a slot table entry that changes within one clk_tx cycle of its
  lookup, not at other moments while the slot is requested.
- Global routing ends with no gcell edge over capacity (run 43), with a full
  route after the repairs, the south pins off the SRAMs, 2 um channels under
  the south banks and over the north ones, and every M6 track over the banks
  given to the router. The margin is thin: with a tenth of M6 held back, a
  route of this die left one gcell edge one track over, over bank 6 (run
  40), and other layouts tried on this die left one to five edges over.
- The core clock's insertion in capture is 346.1 ps at SS, 3.9 ps inside
  the 350 ps target (run 43). The flow builds the core clock as a west and
  an east tree from two buffers beside the controller, with one buffer
  delaying the shorter west tree and an SLVT split buffer and trunk root for
  the east tree; one tree rooted at the centroid of all core registers
  missed the target (runs 35 and 37).
- Metal outside the die is checked only on the GDS of the final layout
  (`make check-die-bounds`, run 43), not by sign-off. Release 1.1 (run 19),
  built before the check, has VSS rails and M9 strap ends 9 nm below its
  die, found in its hand-off reports.
- The SRAMs are `fakeram` models with a typical-corner Liberty only (derated
  by 10%) and no layout; paths through them are estimates, and DRC and LVS
  see them as black boxes. ASAP7 has no LVS deck: sign-off traces the GDS
  metal to the cells' pins.
- Sign-off's DRC deck runs on a sample of 116 of the die's 578 windows.
  Three draws on the layout of run 43 (the default and seeds 1 and 2)
  passed; the windows they cover together were not counted, so most of the
  die has not been through the deck on this layout.

## Targets

Figures come from the whole sign-off run 44 at commit `c1177fe` (with
`--record`, [runs/signoff.csv](runs/signoff.csv)) on the layout built by
the flow from the RTL of commit `bf9f9fc`, and from the project's checks on
that layout (run 43), unless the row says otherwise.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Sustained FGU throughput | at least 625 blocks per 1000 core cycles | 625 (31,040 blocks in one multiframe of 49,664 cycles) | bench `workload` |
| Egress request to data | at most 7 clk_tx cycles | 6 | bench `workload` |
| Setup, all modes, SS, TT and FF | slack at least 0 | +37.7 ps worst (func and capture at SS, an ingress CRC term) | sign-off `slack` |
| Hold, all modes, SS, TT and FF | slack at least 0 | +17.9 ps worst (FF) | sign-off `slack` |
| Clock skew per domain | at most 80 ps | core 14.9, transmit 9.5 ps at SS (FF 17.0 and 8.1) | `make clock-report` |
| Insertion delay including the controller | at most 350 ps | core 301.1, transmit 242.0 ps at SS (latest register); in capture, through the pulse gate, 346.1 and 289.4 ps | `make clock-report`, `CLOCK_MODE=capture` |
| West input delay | 400 ps | constrained and met | sign-off `sdc`, `slack` |
| East input and output delay | 576 ps | constrained and met | sign-off `sdc`, `slack` |
| Test pins | half the scan_clk period | constrained and met | sign-off `sdc`, `slack` |
| SLVT share | at most 32% of cells | 0.55% (354 of 64,876 cells) | `make check-slvt-final` |
| Static IR drop | at most 3% per rail | 1.68% VDD (11.8 mV), 2.18% VSS (15.3 mV) | sign-off `ir` |
| DRC | no marker beyond a stock block's | none in the 116 sampled windows, nor in two more draws (seeds 1 and 2) on this layout | sign-off `drc` |
| Scan chains | at most 400 flops, one domain each | 40 chains of 331 to 333, 31 core and 9 transmit, all flushed | `make check-floorplan`, `make scan-flush` |
| Controller pulses | exact count, no pulse under half a period | pass at every 1 ps phase of both clocks | `make occ-sim` |
| Outline | 2:1 at 54% utilization | 1.996:1, 53.12% at placement (open) | `make check-floorplan` |
| Die area | at most 55,800 um2 | 55,795 um2, 333.7 x 167.2 um | sign-off `goals` |
| Signal and supply layers | M1 to M7 signals, M8 and M9 supply | M2 to M7 signals, straps on M8 and M9 | `make check-floorplan` |
| Layout inside the die | (project) | all 44 GDS layers inside the 333.7 x 167.2 um die | `make check-die-bounds` |
| Unit placement | west to east: ingress, banks, reader and maps, crossing, remap, client table and egress | 99.9% of the crossing FIFOs' and the remap's area and all of the reply queue and client table east of the maps; 430 nets across the maps | `make unit-spread` |
| Coverage | at least 90% of lines and branches | 99.5% lines, 98.1% branches | sign-off `coverage` |
| Mutants | each caught | 30 of 30 in the general draw, 20 of 20 control | sign-off `mutants` |
| Power | (recorded) | 96.8 mW, functional, TT, workload | sign-off `power` |
| Shift power | (recorded) | 10.7 mW, scan shift at 100 MHz, TT | `make shift-power` |
| Transition faults | (recorded) | 76.26% of 445,470 modelled pin faults detected (launch on capture); test coverage 85.63%, or 99.73% with the blocked faults left out; 7,751 patterns, all simulated | `make atpg-transition` |
| Stuck-at faults | (recorded) | 87.22% of 445,470 modelled pin faults detected; test coverage 92.96%, or 99.88% with the SRAM-blocked faults left out; 2,338 patterns, all simulated | `make atpg` |
| Four blocks at a top from the views | (project) | 1,520 of 1,520 block pins reached, no router violation, every M9 supply strap of the four blocks covered by the top's grid, worst slack +21.5 ps (hold, func, FF) in every mode and corner | `make integration-trial`, `make integration-timing` |
| Global-route overflow | none (project) | none before detailed routing; the flow stops if any edge stays over | flow |

## Hand-off views

`make handoff` builds every view of the final layout into
`build/handoff/` from committed files: the GDS and DEF, the LVS and
simulation netlists, the LEF abstract (mirroring allowed, clock pins marked), a Liberty model of
each mode (functional, scan shift and at-speed capture) at SS, TT and FF (one
tool session a mode and corner, the die's footprint as the cell's area), SPEF
at each corner, each mode's SDC standing alone,
the sign-off's worst paths and IR drop reports, the controller simulation's
summary and a manifest with sizes and checksums. The small views (LEF,
Liberty, SDC) are committed in [handoff/](handoff/), and sign-off's `rebuilt`
check compares them with freshly built ones. The notes for the chip team are
in [doc/integration.rst](doc/integration.rst).

## Release

Release 1.6 is the design, layout scripts, hand-off views and integration
notes of commit `b9223dc`, with the layout of run 40 on the 333.7 x 167.2 um
die, built from the mended RTL, with the record of its release run 41
([runs/41_release.rst](runs/41_release.rst)), which ends in **SIGNOFF
PASS** under the release bars. Its RTL mends the five design faults of run
40, so every hand-off file differs from release 1.5's; the pins keep their
places and order (the integration notes at that commit list the
checksums). Release 1.6 and every earlier one carry the two faults that runs
record 42 describes (a path cuts its frame when the reference is lost, and
FGU slots go unanswered after a short transmit reset). No release carries
their mends or that of runs record 43, nor the bench cases of runs record
44, and no release run has been made of the layouts of runs 42 and 43.

Release 1.5 is the design, layout scripts, hand-off views and integration
notes of commit `7c5c51e`, with the layout of run 38 on the 333.7 x 167.2 um
die, with the record of its release run 39
([runs/39_release.rst](runs/39_release.rst)), which ends in **SIGNOFF PASS**
under the release bars. Its layout places every transmit unit east of the
map macros and builds the core clock as two trees, so every hand-off file
differs from release 1.4's; the pins of the west and east edges keep their
places and order, and the south pins moved with the cell areas (the
integration notes list them and the checksums).

Release 1.4 is the design, layout scripts, hand-off views and integration
notes of commit `6b7b636`, with the layout of run 21 on the 333.7 x 167.2 um
die, with the record of its release run 36
([runs/36_release.rst](runs/36_release.rst)), which ends in **SIGNOFF PASS**
under the release bars. Every hand-off file equals release 1.3's but the
GDS, whose header dates the flow now sets to zero, so that a rebuild gives
the same file.

Release 1.3 is the design, layout scripts, hand-off views and integration
notes of commit `a3ac6fd`, with the layout of run 21 on the 333.7 x 167.2 um
die, tagged `release-1.3` with the records of its release run 30
([runs/30_release.rst](runs/30_release.rst)), which ends in **SIGNOFF PASS**
under the release bars, and of the stuck-at ATPG (run 31). Its layout,
netlists and SPEF equal release 1.2's. Its LEF allows mirrored copies and
marks the clock pins, its Liberty models give the block's footprint as the
area, and it adds models of scan shift and capture, so that a top can time
its test modes (run 29).

Release 1.2 is the design, layout scripts and hand-off views of commit
`5811594`, with the layout of run 21 on the 333.7 x 167.2 um die, tagged
`release-1.2` with the record of its release run 22
([runs/22_release.rst](runs/22_release.rst)), which ends in **SIGNOFF PASS**
under the release bars. Its views are those in [handoff/](handoff/) at that
tag, which a four-block trial later found wanting (run 29).

Release 1.1 is the design, layout scripts and hand-off views of commit
`4490fd5`, with the layout of run 19, tagged `release-1.1` with the record of
its release run 20 ([runs/20_release.rst](runs/20_release.rst)), which ends
in **SIGNOFF PASS** under the release bars. Its size is 334 x 167 um, and the
views are those in [handoff/](handoff/) at that tag. Its VSS rails and M9
strap ends reach 9 nm below the die, which release 1.2 fixes.

Release 1.0 is the design, layout scripts and hand-off views of commit
`c604ecc`, tagged `release-1.0` with the documents and run records that
follow it. Its layout is that of run 13 on the trial die of 342 x 171 um, and
its release run 14 ([runs/14_release.rst](runs/14_release.rst)) failed on
the die area goal, so release 1.0 is not signed off. Run 17 rebuilt that
layout with the south pins moved, and its release run 18
([runs/18_release.rst](runs/18_release.rst)) failed on the die area alone.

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
| `make ci` | the CI checks: sign-off's lock, design, bench, mutants and coverage groups, the model self-test, the controller and four-state simulations with their injected faults, the flow through placement with its checks, the floorplan and SLVT checks and their cases, the die-bounds check's, the GDS date fix's and the ATPG's cases, the four-block integration trial on the committed views, the clock report's cases, equivalence of the placed netlist, and sign-off's early run |
| `make signoff` | the flow to GDS, the timing ECO, the hand-off models, the whole sign-off run, the project's own checks on the routed layout, then the whole hand-off folder |
| `make place`, `make final`, `make eco` | the flow through placement, on to the routed layout and GDS, or the timing ECO on the routed layout |
| `make handoff`, `make handoff-views` | the hand-off views into `build/handoff/`, or the small views into `handoff/` |
| `make bench`, `make mutants` | the testbench's twelve runs, or the mutation check, through the sign-off command |
| `make model-test` | the reference model's self-test |
| `make occ-sim`, `make xprop` | the clock controller simulation, and the four-state run after reset |
| `make scan-flush` | the scan shift flush of every chain of the routed netlist |
| `make shift-power` | the scan shift power at TT, from a flush that records the activity |
| `make atpg`, `make atpg-transition`, `make atpg-cases` | stuck-at and launch-on-capture transition ATPG of the routed netlist, each with a gate-level simulation of every pattern; the ATPG's cases |
| `make clock-report` | skew and insertion delay per domain and corner (`CLOCK_MODE=capture` for the capture clocks) |
| `make check-floorplan`, `make check-slvt-final` | outline, utilization, SRAMs, pins, chains and layers; SLVT share |
| `make check-die-bounds` | every layer of the final GDS inside the die |
| `make integration-trial`, `make integration-timing` | four blocks at a top from the committed views: placed, supplied, routed and timed in every mode and corner |
| `make turned-macro-access` | pin access of the map macro upright and turned |
| `make equiv`, `make early` | equivalence of the placed netlist; sign-off's early run on the placed DEF |
| `make unit-spread` | each unit's area and place on the placed layout, and the nets across the map macros |
| `make picture` | the layout picture above |

The test command that CI runs is `.ci/run`, which calls `make ci`. Make
`build/` a link to a scratch folder before you start; every result is rebuilt
from the committed files. To reproduce the release, run
`make signoff FLOW_THREADS=10 JOBS=12` from a clean checkout. It runs
synthesis, the flow to GDS and the ECO (about 20 minutes), the hand-off
models (5 minutes), the whole sign-off run (35 to 40 minutes at 10 to 12
jobs) and the project's checks (about 25 minutes, most of it the ATPG and
the shift power), about an hour and three quarters in all on this
machine's 15 cores. The transition ATPG is not part of it: `make
atpg-transition` takes half an hour to an hour and a quarter on 4 threads
(29 minutes in run 38, 81 minutes on 3 threads in run 40 beside the
sign-off). In run 40 the flow from floorplan to the ECO took 13 minutes on
8 threads and synthesis about 3, and the whole sign-off 52 minutes at 7 jobs
beside the transition ATPG and two DRC draws; in run 38 the whole sign-off
took 20.5 minutes at 7 jobs beside the two ATPG runs. The layout came out the same with 3 and with 10 threads
(run 12), and rebuilds on a new machine matched run 09 (run 11) and run 17
byte for byte in the hand-off views, the DEF, the netlists and the SPEF. Two
builds each of run 19's, run 21's and run 38's layouts gave the same final
database (run 38's on 7 and 8 threads, the same GDS).

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with the floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, commands, registers and the outcome where requests meet
- [doc/design_review.rst](doc/design_review.rst): faults found in the plan, their fixes and the tests that cover them
- [doc/integration.rst](doc/integration.rst): notes for the chip team
- [runs/index.rst](runs/index.rst): the runs table and the records of runs that decided something
