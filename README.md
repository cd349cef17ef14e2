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

**A0 is signed off, B0 is not signed off, and release 1.0 has not been
made.** The clean build R17 (one `make signoff` from a fresh clone of commit
0da5eaa) gives `SIGNOFF PASS` on every level of A0, in the sign-off runs and
in the release runs (`signoff run --release`), and every project script
passes on A0. B0's partitions pass every check but equiv, which leaves
registers undecided and stands in `signoff/pending` as a fault of the
sign-off command, so their runs end `OPEN` and their release runs `FAIL`,
and B0's top, which passes every other check, ends the same way on them.
B0's top run was ended by the kernel for want of memory during R17 and was
run again in R17's build folder. `make signoff` failed (exit status 2), and its
schedule has been changed since (commit edf65d4) without a whole run.

![Routed top, run R17](runs/wismar_ce_routed.png)

## Targets and results

Every figure below comes from run R17: one `make signoff` from a fresh clone
of commit 0da5eaa (RTL of commit 86cee2b, B0's patches in `eco/b0`), which
rebuilt every level of both revisions, ran the sign-off command on each and
every project script (run record Clean build of both revisions). Its
layouts equal those of the earlier runs R15 (partitions), R16 (top), B0-3 and
B0-4, but for the B0 tracker's ECO, which now applies the partition's list of
barred cells. Setup and hold are the sign-off command's, with extracted
parasitics at the slow (SS), typical and fast (FF) corners in both modes. The
runs are described in `runs/`.

| Target | Specification | A0, measured (R17) | B0, measured (R17) |
|---|---|---|---|
| Setup at SS, functional mode | 892.8 ps, 27 ps uncertainty, 5% OCV | segment +21.7 ps, tracker +12.7 ps, top +55.4 ps | segment +1.2 ps, tracker +13.0 ps, top +55.3 ps |
| Hold at FF | 8 ps uncertainty | segment +8.2 ps, tracker +8.6 ps, top +3.7 ps | segment +8.5 ps, tracker +6.3 ps, top +3.7 ps |
| Flat timing across the levels | both modes, SS and FF | setup +12.68 ps (tracker), hold +3.65 ps (FF), +17.39 ps (SS); pass (`make flat-timing`) | setup +1.17 ps (segment), hold +3.65 ps (FF), +17.39 ps (SS); pass (`make flat-timing-b0`) |
| Die area, goal of the limits | segment 34,100, tracker 5,790, top 173,000 um2 | 34,069, 5,783, 172,907 um2 | frozen outlines |
| Clock insertion at SS, port registers | within 44.6 ps of the mean | segment 285 ps, tracker 266 ps, top 535 ps; largest port register offset 16.1 ps (top, at FF) | tree frozen |
| Top's hold cells | under a quarter of R12's 5,177 (1,294) | 1,205: 1,175 repair, 22 patch, 8 ECO; R15 had 1,431 | 1,205, the ECO stage added none |
| SRAM input hold buffers | under 100 a segment | 13 | unchanged |
| Tone bus input delay | 330 ps | in the constraints, met | as A0 |
| Matrix bus output delay | 400 ps | in the constraints, met | as A0 |
| SLVT share | at most 32% | 23.5% (segment), 22.8% (tracker), 3.2% (top) | 23.8%, 22.8%, 3.2%; no SLVT flop |
| Utilization at the floorplan | segment 46%, tracker 58% | 46.13% of the segment's fixed core, 58.0% (`make check-LEVEL`) | frozen |
| Channels between partitions | at most 12 um | 6.70 to 7.18 um | frozen |
| Routing layers | segment M1-M6, tracker M1-M5, top M1-M7 | as specified, checked by sign-off | as A0, checked by sign-off |
| Static IR drop, fed where the levels connect | 3% per rail, 1.5% per level | top 1.26 / 1.33%, segment 0.46 / 0.43%, tracker 0.10 / 0.10% (VDD / VSS); top and segment 1.72 / 1.76% (`make ir-share`) | top 1.27 / 1.33%, segment 0.46 / 0.43%, tracker 0.11 / 0.10%; top and segment 1.72 / 1.76% (`make ir-share-b0`, run after R17 on the second run of B0's top) |
| Scan shift through every chain | 12 chains | all pass (5,415, 1,552 and 884 flops a chain) | all 12 pass (5,419 / 5,415, 1,554 / 1,563 and 884 flops a chain) |
| Pilot loop | at most 74 cycles | 56 cycles | 56 cycles (B0's RTL, case `b0_workload`, `make pilot-loop-b0`) |
| Last LTF tone to first row | at most 24 cycles | 20 cycles, 21 over the whole band | 20 and 21 (B0 benches) |
| Symbol output time | 4,096 cycles accepted at one lane | 4,095 cycles (LANES = 1) | 4,095 (B0 benches) |
| Power-up outputs | no unknown control output after reset | none (`make reset-check`) | none (`make reset-check-b0`) |
| Coverage, lines / branches | at least 90% | segment 98.2 / 97.6%, tracker 99.3 / 99.2%, top 98.9 / 98.4% | segment 98.4 / 98.1%, tracker 99.3 / 99.2%, top 98.8 / 98.5% |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | segment 28 / 17, tracker 27 / 16, top 30 / 20 | segment 28 / 17, tracker 27 / 16, top 30 / 20 |
| Equivalence of the final netlist | proved | every level (sign-off) | top proved by sign-off; partitions: sign-off's equiv leaves 191 (segment) and 2 (tracker) registers undecided (tool rows), a register-by-register simulation finds no difference, the equivalence checker proves the tracker and gives no answer on the segment |
| ECO size | at most 400 cells added or moved a partition, 150 at the top | none | segment 393 added (113 of A0's gates swapped to SLVT in place), tracker 118 added, top 0; none moved |

### Cells: estimates against measured

| Level | Requirements' estimate | Synthesized (R17) | Placed (R17) |
|---|---|---|---|
| ce_segment, each of four | 25,000 | 66,458 | 76,973 |
| ce_tracker | 19,000 | 21,681 | 25,081 |
| wismar_ce, own cells | 10,000 | 4,054 | 7,173 (with 1,205 hold cells) |
| Whole design | 129,000 | 291,567 | 340,146 |

The design is about 290,000 synthesized cells where the requirements
estimated 129,000. The segment's estimate left out the about 40 multipliers
that its numerics need (about 35,000 cells a segment), and LANES = 1, the
value nearest the estimate, was built (run record First synthesis and the
choice of LANES; the plan's section Sizes and margins). Nothing was padded or
cut to reach a size.

## Status

The figures above are from R17, one `make signoff` from a fresh clone of
commit 0da5eaa; B0's top run was run again in R17's build folder after the
kernel had ended it. The commits after 0da5eaa change only the schedule of
`make signoff`, its memory measure (`scripts/peak_memory.py`) and its
summary, and the documents and records; no source, flow script or sign-off
limit changed.

Closed:

* A0 is signed off from one clean build: R17 rebuilt every level to GDS,
  gave `SIGNOFF PASS` on the segment, the tracker and the top, in their
  sign-off runs and in their release runs, and every project script passed
  (run record Clean build of both revisions). The same held for R15 (commit
  d5b2c83), before the top's flow of R16.
* The top's hold cells are 1,205 (1,175 repair, 22 patch, 8 ECO), under the
  target of 1,294 (a quarter of R12's 5,177). Each input stage's clock gate
  has its own delay chain, and the ECO stage times the routed top on
  sign-off's extraction with a hold guard taken from the clock offsets
  measured on the layout (run record The top's hold cells).
* The segment's banks have 13 input hold buffers (at most 100). IR drop is
  fed where the levels connect: top 1.26 / 1.33%, segment 0.46 / 0.43%,
  tracker 0.10 / 0.10% (VDD / VSS), top and segment together 1.72 / 1.76%
  (at most 1.5% a level and 3% in all).
* The outlines meet the die-area goals; the top's clock tree is designed
  from the floorplan; `make ci` runs its parts side by side.
* B0's specification, model, cases and RTL and testbench patches
  (`eco/b0/`), with benches that pass coverage and mutants at every level.
* B0's segment ECO (`make eco-b0-ce_segment`) meets setup at sign-off by
  1.2 ps in 393 cells, none of A0's cells moved. B0's tracker ECO adds 118
  cells and now applies the partition's list of barred cells, with `BUFx2`
  for hold in both partitions, so neither B0 layout holds a cell that the
  partition's flow bars. Both pass every check of their whole runs but
  equiv. B0's top (`signoff/wismar_ce-b0.toml`) passes 29 checks, its
  ECO stage needed no cell, and it ends open only on its partitions' rows
  (`levels`).
* B0's project scripts: the reset check and the pilot loop on B0's RTL and
  testbench, layout checks, scan shift through all 12 chains, the
  register-by-register comparison of both partitions and flat timing pass
  (setup +1.17 ps, hold +3.65 ps at FF). The IR share on B0 (1.72 / 1.76%)
  passes on the second run of B0's top.
* The hand-off of both revisions (`make handoff`, `make handoff REVISION=B0`),
  and the integration notes' register and scan-chain differences between A0
  and B0.

Open, with their figures in `signoff/pending` where sign-off judges them:

* Release 1.0 is not made. R17 ran every level's sign-off and release run,
  but its `make signoff` failed (exit status 2): the kernel ended B0's top run
  for want of memory, B0's IR share then found no report of the top, and the
  equivalence checker gave no answer on the B0 segment. The schedule now
  keeps B0's top run apart from A0's top release run and measures each run's
  whole process tree (commit edf65d4), and has not yet run whole.
* Sign-off's equiv leaves 191 registers of the B0 segment and 2 of the B0
  tracker undecided, because B0's synthesis maps arithmetic that the ECOs
  keep with other cells than A0's layout has. The rows in `signoff/pending`
  mark them as faults of the sign-off command; the B0 partitions' release
  runs therefore fail on equiv. `make compare-b0-LEVEL`, a simulation and
  not a proof, stands in. B0 is not signed off.
* The equivalence checker gives no answer on the B0 segment within an hour,
  also with the reset named, A0's synthesis as guidance and the registers
  that the reset leaves unset left free, so the segment's ECO is not
  proved equal to B0's RTL (run record Clean build of both revisions).
* The B0 segment's setup margin at sign-off is 1.2 ps, and the layout's own
  report reads -7.8 ps on the router's extraction.
* At the top, about 100 repair cells serve segment to pilot stage paths and
  124 stand on output paths (run record The top's hold cells, Not fixed).
* Seven mutant survivors change a partition's own ports but no value at the
  block's pins.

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
| `make signoff` | both revisions: every level of A0 to GDS, the sign-off command on each (partitions side by side, then the top) and the project's checks, then B0's ECOs, sign-off and checks (`signoff-a0`, `signoff-b0`), with each level's release run (`make release-NAME`, into `build/signoff/release/NAME`) started once its sign-off run has recorded its figures; needs `/usr/bin/time` |
| `make feed-points` | the IR feed points of every level from the routed layouts, into `signoff/LEVEL.feeds.toml` |
| `make handoff [REVISION=A0 or B0]` | a revision's hand-off views into `build/handoff/REVISION` |
| `make b0-sources`, `make eco-b0-PARTITION`, `make equiv-b0-PARTITION`, `make compare-b0-PARTITION`, `make scan-shift-b0-PARTITION` | B0's patched sources, a partition's B0 layout ECO, its equivalence with B0's RTL, its register-by-register simulation against B0's synthesis, and its scan shift |
| `make frozen-lists`, `make signoff-PARTITION-b0`, `make eco-b0-wismar_ce`, `make signoff-wismar_ce-b0`, `make signoff-b0` | the generated `[frozen]` tables of B0, a level's B0 sign-off, the top's B0 variant, and B0's whole sign-off with its scripts |
| `make scan-shift-LEVEL`, `make flat-timing`, `make clock-report-LEVEL`, `make ir-share`, `make layout-checks-LEVEL` | the project's checks on the layout |
| `make pilot-loop`, `make reset-check`, `make pilot-loop-b0`, `make reset-check-b0` | the pilot loop latency and the four-state reset check, on A0's and on B0's sources |
| `make equiv-LEVEL`, `make equiv-placed-LEVEL` | the equivalence checker on a netlist |
| `python3 model/make_cases.py`, `python3 model/make_cases_b0.py` | A0's and B0's test cases from the reference model |

Only `SIGNOFF PASS` from `signoff run signoff/LEVEL.toml` signs a level off.
