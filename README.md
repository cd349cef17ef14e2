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

**Release 1.0 (tag `v1.0`, commit f7384a1): A0 and B0 are signed off.** The
clean build R20 (one `make signoff` from a fresh clone of commit f7384a1, with
an empty build folder, exit status 0 in 3 h 18 min) gives `SIGNOFF PASS` on
every level of both revisions, in the sign-off runs and in the release runs
(`signoff run --release`), and every project script passes on both
(run record Release 1.0 (R20)). `signoff/pending` is empty.

![Routed top, drawn from run R17, whose sign-off figures R20 repeats](runs/wismar_ce_routed.png)

## Targets and results

Every figure below comes from run R20: one `make signoff` from a fresh clone
of commit f7384a1 (RTL of commit 86cee2b, B0's patches in `eco/b0`), which
rebuilt every level of both revisions, ran the sign-off command on each,
its release run, and every project script (run record Release 1.0 (R20)).
Every figure that its sign-off runs recorded equals R17's, but for the
synthesized cells of B0's partitions, now those of B0's aligned synthesis. Setup and
hold are the sign-off command's, with extracted parasitics at the slow (SS),
typical and fast (FF) corners in both modes. The runs are described in
`runs/`.

| Target | Specification | A0, measured (R20) | B0, measured (R20) |
|---|---|---|---|
| Setup at SS, functional mode | 892.8 ps, 27 ps uncertainty, 5% OCV | segment +21.7 ps, tracker +12.7 ps, top +55.4 ps | segment +1.2 ps, tracker +13.0 ps, top +55.3 ps |
| Hold at FF | 8 ps uncertainty | segment +8.2 ps, tracker +8.6 ps, top +3.7 ps | segment +8.5 ps, tracker +6.3 ps, top +3.7 ps |
| Flat timing across the levels | both modes, SS and FF | setup +12.68 ps (tracker), hold +3.65 ps (FF), +17.39 ps (SS); pass (`make flat-timing`) | setup +1.17 ps (segment), hold +3.65 ps (FF), +17.39 ps (SS); pass (`make flat-timing-b0`) |
| Die area, goal of the limits | segment 34,100, tracker 5,790, top 173,000 um2 | 34,069, 5,783, 172,907 um2 | frozen outlines |
| Clock insertion at SS, port registers | within 44.6 ps of the mean | segment 285 ps, tracker 266 ps, top 536 ps; largest port register offset 16.1 ps (top, at FF) | tree frozen |
| Top's hold cells | under a quarter of R12's 5,177 (1,294) | 1,205: 1,175 repair, 22 patch, 8 ECO; R15 had 1,431 | 1,205, the ECO stage added none |
| SRAM input hold buffers | under 100 a segment | 13 | unchanged |
| Tone bus input delay | 330 ps | in the constraints, met | as A0 |
| Matrix bus output delay | 400 ps | in the constraints, met | as A0 |
| SLVT share | at most 32% | 23.5% (segment), 22.8% (tracker), 3.2% (top) | 23.8%, 22.8%, 3.2%; no SLVT flop |
| Utilization at the floorplan | segment 46%, tracker 58% | 46.13% of the segment's fixed core, 58.0% (`make check-LEVEL`) | frozen |
| Channels between partitions | at most 12 um | 6.70 to 7.18 um | frozen |
| Routing layers | segment M1-M6, tracker M1-M5, top M1-M7 | as specified, checked by sign-off | as A0, checked by sign-off |
| Static IR drop, fed where the levels connect | 3% per rail, 1.5% per level | top 1.26 / 1.33%, segment 0.46 / 0.43%, tracker 0.10 / 0.10% (VDD / VSS); top and segment 1.72 / 1.76% (`make ir-share`) | top 1.27 / 1.33%, segment 0.46 / 0.43%, tracker 0.11 / 0.10%; top and segment 1.72 / 1.76% (`make ir-share-b0`) |
| Scan shift through every chain | 12 chains | all pass (5,415, 1,552 and 884 flops a chain) | all 12 pass (5,419 / 5,415, 1,554 / 1,563 and 884 flops a chain) |
| Pilot loop | at most 74 cycles | 56 cycles | 56 cycles (B0's RTL, case `b0_workload`, `make pilot-loop-b0`) |
| Last LTF tone to first row | at most 24 cycles | 20 cycles, 21 over the whole band | 20 and 21 (B0 benches) |
| Symbol output time | 4,096 cycles accepted at one lane | 4,095 cycles (LANES = 1) | 4,095 (B0 benches) |
| Power-up outputs | no unknown control output after reset | none (`make reset-check`) | none (`make reset-check-b0`) |
| Coverage, lines / branches | at least 90% | segment 98.2 / 97.6%, tracker 99.3 / 99.2%, top 98.9 / 98.4% | segment 98.4 / 98.1%, tracker 99.3 / 99.2%, top 98.8 / 98.5% |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | segment 28 / 17, tracker 27 / 16, top 30 / 20 | segment 28 / 17, tracker 27 / 16, top 30 / 20 |
| Equivalence of the final netlist | proved | every level (sign-off) | every level (sign-off; the partitions against B0's synthesis with A0's choices of operators); the equivalence checker proves each partition equal to B0's RTL in two steps (`make equiv-b0-PARTITION`) |
| ECO size | at most 400 cells added or moved a partition, 150 at the top | none | segment 393 added (113 of A0's gates swapped to SLVT in place), tracker 118 added, top 0; none moved |

### Cells: estimates against measured

| Level | Requirements' estimate | Synthesized (R20) | Placed (R20) |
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

The figures above are from R20, one `make signoff` from a fresh clone of
commit f7384a1. The commits after it change only the README and the
records.

Closed:

* Release 1.0: A0 and B0 are signed off from one clean build. R20 rebuilt
  every level of both revisions to GDS, gave `SIGNOFF PASS` on all six
  sign-off runs and all six release runs, and every project script passed on
  both revisions (run record Release 1.0 (R20)). The commit, f7384a1, is tagged `v1.0`.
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
* B0's ECOs: the segment's adds 393 cells (setup +1.2 ps at sign-off), the
  tracker's 118 (setup +13.0 ps), none of A0's cells moved, and the top's
  ECO stage needs no cell. Sign-off compares each B0 partition's final
  netlist with a synthesis of B0 whose operators are built as A0's were
  (`make synth-b0-aligned-PARTITION`, run record B0's aligned synthesis),
  and the equivalence checker proves each partition equal to B0's RTL in two
  steps through that synthesis. Against B0's first synthesis, sign-off's
  equiv had left 191 and 2 registers undecided (R17).
* The hand-off of both revisions (`make handoff`, `make handoff REVISION=B0`),
  and the integration notes' register and scan-chain differences between A0
  and B0.

Open (none of them is a sign-off item; `signoff/pending` is empty):

* The B0 segment's setup margin at sign-off is 1.2 ps, and the layout's own
  report reads -7.8 ps on the router's extraction. The ECO patch takes its
  cones from B0's first synthesis: with the aligned synthesis's cones the
  segment missed setup by 12.3 ps (run B0-5).
* At the top, about 100 repair cells serve segment to pilot stage paths and
  124 stand on output paths (run record The top's hold cells, Not fixed).
* Seven mutant survivors change a partition's own ports but no value at the
  block's pins.
* In R20, A0's three sign-off runs and the partitions' two A0 release runs
  found no lock folder beside the clone and report the lock check as not
  applicable; the lock check alone (`--only lock`) passed on all three A0
  configurations after the run, and the other seven runs passed it (run
  record Release 1.0 (R20), The lock check).
* `make signoff` does not build the hand-off, and `make handoff` was not run
  on R20's build (run record Hand-off of A0 and B0 gives the runs that built
  it).
* Memory: the whole process tree of a sign-off run is sampled, and a sum of
  resident memory counts pages that processes share more than once, so the
  figures in the run record are upper bounds.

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
| `make b0-sources`, `make synth-b0-aligned-PARTITION`, `make eco-b0-PARTITION`, `make equiv-b0-PARTITION`, `make compare-b0-PARTITION`, `make scan-shift-b0-PARTITION` | B0's patched sources, B0's synthesis with A0's choices of operators (sign-off's reference), a partition's B0 layout ECO, its equivalence with B0's RTL in two steps, its register-by-register simulation against B0's first synthesis, and its scan shift |
| `make frozen-lists`, `make signoff-PARTITION-b0`, `make eco-b0-wismar_ce`, `make signoff-wismar_ce-b0`, `make signoff-b0` | the generated `[frozen]` tables of B0, a level's B0 sign-off, the top's B0 variant, and B0's whole sign-off with its scripts |
| `make scan-shift-LEVEL`, `make flat-timing`, `make clock-report-LEVEL`, `make ir-share`, `make layout-checks-LEVEL` | the project's checks on the layout |
| `make pilot-loop`, `make reset-check`, `make pilot-loop-b0`, `make reset-check-b0` | the pilot loop latency and the four-state reset check, on A0's and on B0's sources |
| `make equiv-LEVEL`, `make equiv-placed-LEVEL` | the equivalence checker on a netlist |
| `python3 model/make_cases.py`, `python3 model/make_cases_b0.py` | A0's and B0's test cases from the reference model |

Only `SIGNOFF PASS` from `signoff run signoff/LEVEL.toml` signs a level off.
