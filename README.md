# Wismar-CE

Wismar-CE is the 2x2 MIMO channel estimator of a 320 MHz Wi-Fi 7 client
receiver. It takes one tone a cycle from each of the four 80 MHz segments,
forms least-squares estimates from the EHT-LTF, smooths them over 1, 3, 5 or
7 tones, and corrects every data symbol for the common phase and timing
slope that a pilot tracker measures. It runs on one clock, `clk_bb` at
1.12 GHz (892.8 ps), in ASAP7, as four segment partitions (`ce_segment`, four
256x128 SRAMs each), one tracker partition (`ce_tracker`) and a thin top
(`wismar_ce`). It comes in two steppings: A0, and B0, which adds edge
smoothing in the segments and a pilot-loss flag in the tracker as ECOs on
A0's routed layouts.

**A0 is signed off; B0 is not, and release 1.0 has not been made.** The clean
build R15 (commit d5b2c83) gives `SIGNOFF PASS` on every level of A0, and
every project script passes. B0's tracker passes all but one tool-listed
check, and B0's segment misses setup (see Status). The top's flow has changed
since R15: R16 laid out the top alone again on R15's partitions, and it
passes its whole sign-off, but no clean build of every level has run with
this flow.

![Routed top, run R15](runs/wismar_ce_routed.png)

## Targets and results

A0's figures come from run R15: one `make signoff` from a fresh clone of
commit d5b2c83 (RTL of commit 86cee2b), which rebuilt every level to GDS,
ran the sign-off command on each and every project script in 1 hour 58
minutes (run record Clean sign-off of A0). Setup and hold are the sign-off
command's, with extracted parasitics at the slow (SS), typical and fast (FF)
corners in both modes. B0's figures come from the tracker's layout ECO and
whole sign-off run on R14's routed tracker, which equals R15's (run B0-2,
commit c5c5295), from the segment's ECO on R15's routed segment (run
record B0 layout ECOs on the routed partitions) and from the B0 benches
(commit 5a56a76). Figures marked R16 are the top's, laid out again on R15's
partitions and signed off whole (run record The top's hold cells). The runs
are described in `runs/`.

| Target | Specification | A0, measured (R15) | B0, measured (run) |
|---|---|---|---|
| Setup at SS, functional mode | 892.8 ps, 27 ps uncertainty, 5% OCV | segment +21.7 ps, tracker +12.7 ps, top +55.4 ps (R16) | tracker +12.7 ps (B0-2); segment -74.8 ps by the flow's report (miss); top not run |
| Hold at FF | 8 ps uncertainty | segment +8.2 ps, tracker +8.6 ps, top +3.7 ps (R16) | tracker +6.3 ps (B0-2); segment +6.8 ps by the flow's report |
| Flat timing across the levels | both modes, SS and FF | setup +12.68 ps (tracker), hold +3.65 ps (FF), +17.39 ps (SS); pass (`make flat-timing`, R16) | not run |
| Die area, goal of the limits | segment 34,100, tracker 5,790, top 173,000 um2 | 34,069, 5,783, 172,907 um2 | frozen outlines |
| Clock insertion at SS, port registers | within 44.6 ps of the mean | segment 285 ps, tracker 266 ps, top 535 ps (R16); largest port register offset 16.1 ps (top, R16) | tree frozen |
| Top's hold cells | under a quarter of R12's 5,177 (1,294) | 1,205 (R16): 1,175 repair, 22 patch, 8 ECO; R15 had 1,431 | not laid out |
| SRAM input hold buffers | under 100 a segment | 13 | unchanged |
| Tone bus input delay | 330 ps | in the constraints, met | as A0 |
| Matrix bus output delay | 400 ps | in the constraints, met | as A0 |
| SLVT share | at most 32% | 23.5% (segment), 22.8% (tracker), 3.2% (top, R16) | not checked |
| Utilization at the floorplan | segment 46%, tracker 58% | 46.13% of the segment's fixed core, 58.0% (`make check-LEVEL`) | frozen |
| Channels between partitions | at most 12 um | 6.70 to 7.18 um | frozen |
| Routing layers | segment M1-M6, tracker M1-M5, top M1-M7 | as specified, checked by sign-off | as A0 (B0-2) |
| Static IR drop, fed where the levels connect | 3% per rail, 1.5% per level | top 1.26 / 1.33%, segment 0.46 / 0.43%, tracker 0.10 / 0.10% (VDD / VSS); top and segment 1.72 / 1.76% (`make ir-share`) | tracker passes (B0-2); top not run |
| Scan shift through every chain | 12 chains | all pass (5,415, 1,552 and 884 flops a chain) | tracker's and segment's chains pass; top not run |
| Pilot loop | at most 74 cycles | 56 cycles | not run |
| Last LTF tone to first row | at most 24 cycles | 20 cycles, 21 over the whole band | 20 and 21 (B0 benches) |
| Symbol output time | 4,096 cycles accepted at one lane | 4,095 cycles (LANES = 1) | 4,095 (B0 benches) |
| Power-up outputs | no unknown control output after reset | none (`make reset-check`) | not run |
| Coverage, lines / branches | at least 90% | segment 98.2 / 97.6%, tracker 99.3 / 99.2%, top 98.9 / 98.4% | segment 98.4 / 98.1%, tracker 99.3 / 99.2%, top 98.7 / 98.5% |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | segment 28 / 17, tracker 27 / 16, top 30 / 20 | segment 28 / 17, tracker 27 / 16, top 30 / 20 |
| Equivalence of the final netlist | proved | every level (sign-off) | tracker proved by the equivalence checker, sign-off's equiv undecided on 2 registers (tool row); segment not proved |
| ECO size | at most 400 cells added or moved a partition, 150 at the top | none | tracker 116 added, 0 moved (B0-2); segment 344 added, no A0 cell moved |

### Cells: estimates against measured

| Level | Requirements' estimate | Synthesized (R15) | Placed (R15) |
|---|---|---|---|
| ce_segment, each of four | 25,000 | 66,458 | 76,973 |
| ce_tracker | 19,000 | 21,681 | 25,081 |
| wismar_ce, own cells | 10,000 | 4,054 | 7,173 (with 1,205 hold cells, R16) |
| Whole design | 129,000 | 291,567 | 340,146 (R16's top) |

The design is about 290,000 synthesized cells where the requirements
estimated 129,000. The segment's estimate left out the about 40 multipliers
that its numerics need (about 35,000 cells a segment), and LANES = 1, the
value nearest the estimate, was built (run record First synthesis and the
choice of LANES; the plan's section Sizes and margins). Nothing was padded or
cut to reach a size.

## Status

A0's figures above are from R15 (commit d5b2c83), and the top's from R16
where marked. This commit adds the run records, the B0 sign-off
configurations and the segment's B0 ECO script, and the top's flow of R16.

Closed:

* A0 is signed off from one clean build: `make signoff` in a fresh clone of
  commit d5b2c83 (R15) rebuilt every level to GDS, gave `SIGNOFF PASS` on the
  segment, the tracker and the top, and every project script passed (reset
  check, pilot loop, SLVT and floorplan checks, scan shift through 12 chains,
  clock report, flat timing, IR share). The partitions' runs go side by side
  while the top is laid out, then the top's run (segment 37 min, tracker 26
  min, top 62 min, 1 hour 58 minutes in all, 12.4 GB at the most).
* The outlines meet the specification's die-area goals: the segment's outline
  is fixed at 131.06 x 259.95 um, and the floorplan check holds the
  synthesized netlist to 46% of its core (46.13%).
* The top's hold cells are 1,205 in R16 (1,175 repair, 22 patch, 8 ECO),
  under the target of 1,294. R15's rise to 1,431 came mostly from input
  stages 2 and 3 sharing one delay chain after the outline change. Each
  input stage's clock gate now has its own chain, and the ECO stage times the
  routed top on sign-off's extraction with a guard taken from the clock
  offsets measured on the layout (run record The top's hold cells).
* The top's ECO stage has a slew guard. R14 failed the slew limit at eleven
  scan enable pins (325 ps against 320 ps), which the layout's timer did not
  see while case analysis held scan_en (run record Clean sign-off of A0).
* The top's clock tree is designed from the floorplan
  (`flow/wismar_ce/clock_trunk.tcl`): a trunk along the south strip with one
  tap per partition and the top's registers balanced below each tap against
  the partition's insertion (run record The top's clock distribution).
* The segment's banks each have a clock buffer at their pin: 13 hold buffers
  in front of the bank inputs, against 325 in R9 (run record SRAM clock
  buffers at the banks).
* IR drop is fed where the chip and the top connect (`signoff/LEVEL.feeds.toml`,
  `make feed-points`), and every level stays within its 1.5% (run record IR
  drop fed where the levels connect).
* The equivalence job runs with the reference's unknowns free, after the RTL
  change named in the plan's section RTL freeze; surviving mutants got better
  tests (run record Mutant survivors); `make ci` runs its parts side by side
  (630 s in a clean clone of commit 9674dc5 with an empty `HOME`, on an
  otherwise idle machine); every row of the runs table gives its figures.
* B0: the specification of both ECOs (plan and interface document, section
  B0 stepping), the reference model's revision setting, 19 B0 cases, the RTL
  and testbench patches in `eco/b0/` (`make b0-sources`), and benches that
  pass coverage and mutants at every level on B0's RTL.
* B0's tracker: its layout ECO (116 cells added, none moved) passes 27 checks
  of its whole sign-off run (`make signoff-ce_tracker-b0`), with the frozen
  table generated from the patch (`make frozen-lists`).
* The hand-off target (`make handoff`) builds a revision's GDS, LEF, Liberty,
  netlists, SPEF and numeric constraints into `build/handoff/REVISION`. The
  integration notes give what the chip top needs.

Open, with their figures in `signoff/pending` where sign-off judges them:

* A clean build of every level with the top's flow of R16 has not run, so
  A0's sign-off from one clean build stands on R15's flow.
* At the top, about 100 repair cells serve segment to pilot stage paths,
  where the north strip trails the mean at FF, and 124 stand on output paths
  that have hold slack by the common clock path. R13 had 54 and 71 such
  cells (run record The top's hold cells, section Not fixed).
* Seven mutant survivors change a partition's own ports but no value at the
  block's pins; a bench of a partition alone would see them.
* B0's tracker: sign-off's equiv leaves two multiplier product registers
  undecided, because B0's synthesis maps that multiplier differently from
  the A0 cells that the ECO keeps. The equivalence checker proves the netlist
  equal to B0's RTL (`make equiv-b0-ce_tracker`). The row in
  `signoff/pending` is marked as a fault of the sign-off command.
* B0's segment: the ECO (`make eco-b0-ce_segment`) now fits in 344 cells
  with A0's cells locked, but misses setup at SS by 74.8 ps in the flow's
  report (38.7 ps at a scratch sign-off of an earlier variant), and its
  equivalence is not proved (run record B0 layout ECOs on the routed
  partitions).
* B0's top (`signoff/wismar_ce-b0.toml`), `make signoff-b0`, the B0 project
  scripts and B0's hand-off have not run whole, since they need the segment.
* Release 1.0: not made, since B0 is not signed off at every level.

The team's tools are named, with their versions and the steps they run, in
`tools/README.rst`.

## Build and test

The test command, which CI runs, is:

    make ci

It needs the sign-off command `signoff`, Verilator, Yosys, OpenROAD and
KLayout, OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, and the
team's synthesis, layout, simulation and equivalence tools, which `tools/`
names with their versions and steps. Results go to `build/`.

| Command | Does |
|---|---|
| `make synth` | synthesis of every level |
| `make gds-LEVEL` | placement, clock tree, routing, the level's ECO if it has one (`flow/eco/`) and GDS of one level |
| `make views-PARTITION` | the abstract and the slow, typical and fast Liberty views of a routed partition |
| `make signoff` | every level to GDS, then the sign-off command on each (partitions side by side, then the top) and the project's checks; needs `/usr/bin/time` |
| `make feed-points` | the IR feed points of every level from the routed layouts, into `signoff/LEVEL.feeds.toml` |
| `make handoff [REVISION=A0]` | a revision's hand-off views into `build/handoff/REVISION` |
| `make b0-sources`, `make eco-b0-PARTITION`, `make equiv-b0-PARTITION`, `make scan-shift-b0-PARTITION` | B0's patched sources, a partition's B0 layout ECO, its equivalence with B0's RTL and its scan shift |
| `make frozen-lists`, `make signoff-PARTITION-b0`, `make eco-b0-wismar_ce`, `make signoff-wismar_ce-b0`, `make signoff-b0` | the generated `[frozen]` tables of B0, a level's B0 sign-off, the top's B0 variant, and B0's whole sign-off with its scripts |
| `make scan-shift-LEVEL`, `make flat-timing`, `make clock-report-LEVEL`, `make ir-share`, `make layout-checks-LEVEL` | the project's checks on the layout |
| `make pilot-loop`, `make reset-check` | the pilot loop latency and the four-state reset check |
| `make equiv-LEVEL`, `make equiv-placed-LEVEL` | the equivalence checker on a netlist |
| `python3 model/make_cases.py`, `python3 model/make_cases_b0.py` | A0's and B0's test cases from the reference model |

Only `SIGNOFF PASS` from `signoff run signoff/LEVEL.toml` signs a level off.
