# Lumbini-FGU

Lumbini-FGU is the fine-granularity unit (FGU) switch block of a slicing packet
switch chip, one per 100G MTN port. It finds the FGU frames on up to eight
calendar slots of the receive shim, holds them in a nine-bank interchange buffer
aligned to one multiframe reference, and rebuilds them for the transmit shim with
every 10 Mb/s sub-slot moved where the connection map says. It is built in ASAP7
for 1.0 GHz at the slow corner (SS, 0.63 V, 100 C), with a 781.25 MHz transmit
clock, 12 SRAM macros and about 54,200 cells at synthesis, in functional, scan
shift and at-speed capture modes.

![Routed layout](doc/images/fgu_layout.png)

The picture shows the routed layout of run 42 on the die of 333.7 x 167.2 um,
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

The RTL of commits `63adc5a` and `72a39ba` mends two faults of the earlier
mends: a path that reads a frame when the reference becomes invalid now
sends that frame whole and then restarts by rule 1, and the transmit lookup
of the egress slot table is held only while a core reset clears the table,
through a clear request and acknowledgement of its own, so FGU slots are
answered from the third edge after any transmit reset and the two resets
may meet at any spacing. Each has bench cases that fail on the design before
the mend (commits `5211dfd` and `dd238da`, runs record 42). The layout was
built again from the mended RTL by the unchanged flow, and the whole
sign-off run 42 at commit `b618ca1` on that layout ended in **SIGNOFF PASS**
(29 checks passed, the die area goal included, every mutant caught). The
project's checks on that layout passed too: floorplan, SLVT, metal inside
the die, scan flush, stuck-at and transition ATPG with every pattern
simulated, shift power, equivalence and the four-block integration trial
(run 42). No release run was made on this layout, so no release carries
these mends. The scripts and patches of earlier ECOs or metal changes that
this layout no longer needs: none; the flow's own ECO stage runs as before.
What stays open is the project's own utilization target, in
[signoff/pending](signoff/pending):

- **Utilization.** The specification's 2:1 outline at 54% utilization is
  329 x 164.5 um for the frozen cell area, lower than the 166.6 um map
  macros. Turned on their side, the map macros cannot be connected: the kit's
  abstract covers their M4 pins with an obstruction, and even with it opened
  23 pins of each macro sit in line with wide supply bars (three arrangements
  tried, run 07). A die of about 334 x 167 um is the smallest 2:1 die that
  holds the maps upright, and the core of the 333.7 x 167.2 um die is 53.14%
  used at placement with the mended RTL against 54% +- 0.5. Even at the 1%
  tolerance on the ratio, a die of 331.1 x 167.2 um (1.98:1) would give only
  about 53.54%.

Known weaknesses, each with its reason:

- The reset synchronizers have no test-mode bypass (it was removed because
  its pin-to-register path could not meet the 1 ns bound), and their flops
  are not in the chains, so the synchronized resets cannot be controlled in
  capture. Scan test controls them only through `rst_core_n` and `rst_tx_n`.
- Equivalence: the equivalence check compares functional mode only
  (`scan_en` = `test_mode` = 0); shift and capture are covered by the scan
  flush, the capture bench run and the stuck-at patterns. Sign-off's `rtl`
  check settles 137 of its 41,329 compare points (reader map and queue
  addresses) by 20,000 random cycles, not by proof (runs 25, 26 and 42); the
  project's own equivalence check proves the placed netlist equal to the
  RTL.
- Stuck-at test (`make atpg`, run 42): the project's own ATPG detects 87.04%
  of the 446,846 modelled pin faults. 29,112 faults lie where only the SRAMs'
  unknown outputs, held inputs or unobserved pins reach them, and the block
  has no memory BIST or pattern through the SRAMs to test them; 26,114 are
  redundant, most on cells whose two inputs synthesis tied to one net; 497
  stay aborted. All 2,399 patterns passed a zero-delay simulation of the
  gate netlist. The transition patterns (launch on capture with the double
  pulse) detect 76.12% of the transition faults: with the inputs held over
  both pulses and the outputs not observed at speed, 56,148 are blocked,
  and no pattern was simulated with delays. The scan path, the clock
  network, the SRAM pins and the reset synchronizers' inputs are counted but
  not modelled; the flush covers the scan path.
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
  specification's alignment section states. Within four
  cycles of a block of the reference context, the bench model decides with
  the reference both before and after that block and calls a split unsure,
  so no run pins that lag. The specification does not say
  what the reference holds while a context that has just been declared is
  the reference context; the design copies that context's last frame count,
  and the bench model calls such decisions unsure.
- A slot table write clears the context's frame-complete flags in all three
  groups, and words that the reader has already queued still leave. The
  bench model calls every frame of that context still in the buffer unsure
  at the write, so no run checks which of its words leave as payload and
  which as idle.
- Global routing ends with no gcell edge over capacity (runs 40 and 42), with a
  full route after the repairs, the south pins off the SRAMs, 2 um
  channels under the south banks and over the north ones, and every M6
  track over the banks given to the router. The margin is thin: with a
  tenth of M6 held back, the mended RTL's route left one gcell edge one
  track over, over bank 6 (run 40); on run 38's placement, the two core
  trees without the west tree's delay buffer left one edge over; layouts
  tried before on this die left one to five edges over.
- The core clock's insertion in capture is 346.8 ps at SS, 3.2 ps inside
  the 350 ps target (run 42; run 40's layout had 6.8 ps, run 38's 9.8 ps). With the crossing FIFOs'
  storage east of the maps, one core tree rooted at the centroid of all
  core registers missed the target by 1.9 ps (runs 35 and 37); the flow
  builds a west and an east tree instead, from two buffers beside the
  controller, with one buffer delaying the shorter west tree (run 38). On
  the mended RTL's placement the tree builder started the east trunk with a
  BUFx8 and the capture insertion came to 359.6 ps; an SLVT split buffer
  and trunk root for the east tree took it back under the target (run 40).
  A controller with one cell fewer in the capture path took 19 ps off in
  capture and added 16 ps in functional mode in a trial, and was not made,
  since the RTL meets the target.
- After the last aligned context leaves, a context that aligns against its
  position in the next cycle leaves the reference invalid for one cycle.
  The paths treat it as any loss of the reference: each finishes its frame
  and restarts by rule 1. No bench run covers that one-cycle loss itself.
- A path that finishes its frame after the reference came back delivers no
  word read after that, because a frame of the new numbering can carry the
  same count. The bench cannot show this guard: the claim clears every flag,
  so those words are idle anyway unless a new frame with that count
  completes before the path finishes. Only the reference model's self-test
  covers it, and a mutant of the guard would survive the bench.
- The short transmit reset case fails on the earlier exchange only for a
  reset pin seen low at one edge, at three of its four core phases, and it
  runs with the bench's egress checker off, since the bench model does not
  follow a transmit reset shorter than about six edges. The core resets
  that follow a transmit reset by 0 to 10 ns are caught on the earlier
  exchange only by the slot table assertion (4 of the 21 offsets), which
  gate-level runs do not have.
- In the case where a context takes the reference while the paths read a
  frame, the 16 positions after the claim accept payload or idle words,
  since the words already queued take up to ten positions to leave.
- Run 40's draw left mutant 109 alive, the reader's round-robin pointer
  moved also in cycles without a grant, and no bench case tells it apart:
  trials in work folders found the egress of the design and of the mutant
  identical, apart from two frame starts a request later after every slot
  paused, a timing that the specification leaves open. Run 42's draws did
  not include it and caught every mutant.
- The bench cases of the five faults (run 40) use all eight slots where the
  failing cases used two or three; the restart case does not show the
  clearing of the frame-complete flags, since its frame number keeps old
  tags from matching new counts; no case covers random slot phases with
  eight contexts, or a first alignment when only lane 1 decides; and the
  remap assertion flags a slot table entry that changes within one clk_tx
  cycle of its lookup, not at other moments while the slot is requested.
- Metal outside the die is checked only on the GDS of the final layout
  (`make check-die-bounds`, runs 27, 38, 40 and 42), not by sign-off. Release 1.1 (run 19),
  built before the check, has VSS rails and M9 strap ends 9 nm below its
  die, found in its hand-off reports.
- The SRAMs are `fakeram` models with a typical-corner Liberty only (derated
  by 10%) and no layout; paths through them are estimates, and DRC and LVS
  see them as black boxes. ASAP7 has no LVS deck: sign-off traces the GDS
  metal to the cells' pins.
- Sign-off's DRC deck runs on a sample of 116 of the die's 578 windows.
  Three draws on the layout of run 42 (the default and seeds 1 and 2)
  passed; the windows they cover together were not counted, so most of the
  die has not been through the deck on this layout. Run 38's layout had
  thirteen draws over about 337 windows, and run 21's twenty-one over about
  394.

## Targets

Figures come from the whole sign-off run 42 at commit `b618ca1` (with
`--record`, [runs/signoff.csv](runs/signoff.csv)) on the layout built by
the flow at commit `9428e8d` from the mended RTL, and from the project's
checks on that layout (run 42), unless the row says otherwise.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Sustained FGU throughput | at least 625 blocks per 1000 core cycles | 625 (31,040 blocks in one multiframe of 49,664 cycles) | bench `workload` |
| Egress request to data | at most 7 clk_tx cycles | 6 | bench `workload` |
| Setup, all modes, SS, TT and FF | slack at least 0 | +75.7 ps worst (func and capture at SS, an ingress CRC term) | sign-off `slack` |
| Hold, all modes, SS, TT and FF | slack at least 0 | +18.3 ps worst (FF) | sign-off `slack` |
| Clock skew per domain | at most 80 ps | core 15.6, transmit 6.9 ps at SS (FF 22.1 and 6.0) | `make clock-report` |
| Insertion delay including the controller | at most 350 ps | core 301.6, transmit 225.2 ps at SS (latest register); in capture, through the pulse gate, 346.8 and 270.1 ps | `make clock-report`, `CLOCK_MODE=capture` |
| West input delay | 400 ps | constrained and met | sign-off `sdc`, `slack` |
| East input and output delay | 576 ps | constrained and met | sign-off `sdc`, `slack` |
| Test pins | half the scan_clk period | constrained and met | sign-off `sdc`, `slack` |
| SLVT share | at most 32% of cells | 0.56% (361 of 64,703 cells) | `make check-slvt-final` |
| Static IR drop | at most 3% per rail | 1.34% VDD (9.4 mV), 1.92% VSS (13.5 mV) | sign-off `ir` |
| DRC | no marker beyond a stock block's | none in the 116 sampled windows, nor in two more draws (seeds 1 and 2) on this layout | sign-off `drc`, run 42 |
| Scan chains | at most 400 flops, one domain each | 40 chains of 331 to 333, 31 core and 9 transmit, all flushed | `make check-floorplan`, `make scan-flush` |
| Controller pulses | exact count, no pulse under half a period | pass at every 1 ps phase of both clocks | `make occ-sim` |
| Outline | 2:1 at 54% utilization | 1.996:1, 53.14% at placement (open) | `make check-floorplan` |
| Die area | at most 55,800 um2 | 55,795 um2, 333.7 x 167.2 um | sign-off `goals` |
| Signal and supply layers | M1 to M7 signals, M8 and M9 supply | M2 to M7 signals, straps on M8 and M9 | `make check-floorplan` |
| Layout inside the die | (project) | all 44 GDS layers inside the 333.7 x 167.2 um die | `make check-die-bounds` |
| Unit placement | west to east: ingress, banks, reader and maps, crossing, remap, client table and egress | 99.9% of the crossing FIFOs' and the remap's area and all of the reply queue and client table east of the maps; 438 nets across the maps | `make unit-spread`, run 40 (not run on run 42's layout) |
| Coverage | at least 90% of lines and branches | 99.4% lines, 97.8% branches | sign-off `coverage` |
| Mutants | each caught | 30 of 30 in the general draw, 20 of 20 control | sign-off `mutants` |
| Power | (recorded) | 96.4 mW, functional, TT, workload | sign-off `power` |
| Shift power | (recorded) | 10.6 mW, scan shift at 100 MHz, TT | `make shift-power` |
| Transition faults | (recorded) | 76.12% of 446,846 modelled pin faults detected (launch on capture); test coverage 85.63%, or 99.73% with the blocked faults left out; 7,991 patterns, all simulated | `make atpg-transition` |
| Stuck-at faults | (recorded) | 87.04% of 446,846 modelled pin faults detected; test coverage 92.93%, or 99.87% with the SRAM-blocked faults left out; 2,399 patterns, all simulated | `make atpg` |
| Four blocks at a top from the views | (project) | 1,520 of 1,520 block pins reached, no router violation, every M9 supply strap of the four blocks covered by the top's grid, worst slack +27.3 ps (hold, func, FF) in every mode and corner | `make integration-trial`, `make integration-timing` |
| Global-route overflow | none (project) | none before detailed routing; the flow stops if any edge stays over | flow, run 42 |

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
places and order (the integration notes list the checksums). Release
1.6 and every earlier one carry the two faults that runs record 42
describes (a path cuts its frame when the reference is lost, and FGU slots
go unanswered after a short transmit reset); no release carries their mends
yet, and a release run of run 42's layout is still to be made.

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
