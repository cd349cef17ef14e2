# Wismar-CE

Wismar-CE is the 2x2 MIMO channel estimator of a 320 MHz Wi-Fi 7 client
receiver. It takes one tone a cycle from each of the four 80 MHz segments,
forms least-squares estimates from the EHT-LTF, smooths them over 1, 3, 5 or
7 tones, and corrects every data symbol for the common phase and timing
slope that a pilot tracker measures. It runs on one clock, `clk_bb` at
1.12 GHz (892.8 ps), in ASAP7, as four segment partitions (`ce_segment`, four
256x128 SRAMs each), one tracker partition (`ce_tracker`) and a thin top
(`wismar_ce`). It comes in four steppings. A0, and B0, which adds edge
smoothing in the
segments and a pilot-loss flag in the tracker as ECOs on A0's routed layouts,
make release 1.0. A1 and B1 are A0 and B0 with the mends of four faults at
the ports, which A0 and B0 keep (interface specification, Revisions).

**Release 1.0 (tag `v1.0`, commit f7384a1): A0 and B0 are signed off.** The
clean build R20 (one `make signoff` from a fresh clone of commit f7384a1, with
an empty build folder, exit status 0 in 3 h 18 min) gives `SIGNOFF PASS` on
every level of both revisions, in the sign-off runs and in the release runs
(`signoff run --release`), and every project script passes on both
(run record Release 1.0 (R20)). The main branch still builds them unchanged.

**A1 gives `SIGNOFF PASS` at every level, in the sign-off and the release
runs, from one clean build, R24** (fresh clone of commit 4a0eaea), and its
hand-off is built. A1 is not signed off, because the tracker's utilization
misses its target. **B1's segment and top are not laid out**: B0's segment
ECO on A1's segment takes 436 cells against the limit of 400 and misses setup
by 71.3 ps in the flow's report, and laid on A0's segment with A1's ECO it fits but that ECO fails
the equivalence check. B1's tracker ECO passes its whole sign-off, outside a
clean build (run record A1 and the first B1 ECOs). No release holds A1 or B1,
and `signoff/pending` lists what stays open.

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

A1's figures come from run R24, `make signoff-a1 RELEASE=1`, the top's release
run and `make handoff-a1` from a fresh clone of commit 4a0eaea with an empty
build folder. Its recorded figures equal those of the earlier run R21, and
R25 (`make signoff-a1 RELEASE=1` at commit 64c49a9, in an empty build folder
on a new machine) gave the same setup and hold at every level. The commits
after 4a0eaea add `scripts/handoff_table.py`, options of
`scripts/eco_patch.py` and of the ECO stage that only B1's ECOs use, and
change documents and records; none changes A1's layouts. B1 has figures only
for its tracker (B1-6, at commit 3fd041d on R25's tracker: setup +4.4 ps,
hold +8.1 ps, 131 cells added).

| Target | Specification | A0, measured (R20) | B0, measured (R20) | A1, measured (R24) |
|---|---|---|---|---|
| Setup at SS, functional mode | 892.8 ps, 27 ps uncertainty, 5% OCV | segment +21.7 ps, tracker +12.7 ps, top +55.4 ps | segment +1.2 ps, tracker +13.0 ps, top +55.3 ps | segment +18.2 ps, tracker +11.4 ps, top +66.0 ps |
| Hold at FF | 8 ps uncertainty | segment +8.2 ps, tracker +8.6 ps, top +3.7 ps | segment +8.5 ps, tracker +6.3 ps, top +3.7 ps | segment +7.9 ps, tracker +8.3 ps, top +2.9 ps |
| Flat timing across the levels | both modes, SS and FF | setup +12.68 ps (tracker), hold +3.65 ps (FF), +17.39 ps (SS); pass (`make flat-timing`) | setup +1.17 ps (segment), hold +3.65 ps (FF), +17.39 ps (SS); pass (`make flat-timing-b0`) | setup +13.48 ps (tracker), hold +4.16 ps (FF), +11.91 ps (SS); pass |
| Die area, goal of the limits | segment 34,100, tracker 5,790, top 173,000 um2 | 34,069, 5,783, 172,907 um2 | frozen outlines | A0's outlines: 34,069, 5,783, 172,907 um2 |
| Clock insertion at SS, port registers | within 44.6 ps of the mean | segment 285 ps, tracker 266 ps, top 536 ps; largest port register offset 16.1 ps (top, at FF) | tree frozen | segment 292 ps, tracker 270 ps, top 528 ps (means); port register offsets not read |
| Top's hold cells | under a quarter of R12's 5,177 (1,294) | 1,205: 1,175 repair, 22 patch, 8 ECO; R15 had 1,431 | 1,205, the ECO stage added none | not counted |
| SRAM input hold buffers | under 100 a segment | 13 | unchanged | not counted |
| Tone bus input delay | 330 ps | in the constraints, met | as A0 | in the constraints, met |
| Matrix bus output delay | 400 ps | in the constraints, met | as A0 | in the constraints, met |
| SLVT share | at most 32% | 23.5% (segment), 22.8% (tracker), 3.2% (top) | 23.8%, 22.8%, 3.2%; no SLVT flop | 21.5% (segment), 21.5% (tracker), 5.0% (top) |
| Utilization at the floorplan | segment 46%, tracker 58% | 46.13% of the segment's fixed core, 58.0% (`make check-LEVEL`) | frozen | 46.21% (segment); tracker 60.91% of A0's core, **missed** (`signoff/pending`) |
| Channels between partitions | at most 12 um | 6.70 to 7.18 um | frozen | 6.70 to 7.18 um |
| Routing layers | segment M1-M6, tracker M1-M5, top M1-M7 | as specified, checked by sign-off | as A0, checked by sign-off | as specified, checked by sign-off |
| Static IR drop, fed where the levels connect | 3% per rail, 1.5% per level | top 1.26 / 1.33%, segment 0.46 / 0.43%, tracker 0.10 / 0.10% (VDD / VSS); top and segment 1.72 / 1.76% (`make ir-share`) | top 1.27 / 1.33%, segment 0.46 / 0.43%, tracker 0.11 / 0.10%; top and segment 1.72 / 1.76% (`make ir-share-b0`) | top 1.26 / 1.33%, segment 0.46 / 0.43%, tracker 0.11 / 0.10%; top and segment 1.72 / 1.76% |
| Scan shift through every chain | 12 chains | all pass (5,415, 1,552 and 884 flops a chain) | all 12 pass (5,419 / 5,415, 1,554 / 1,563 and 884 flops a chain) | all 12 pass (5,417, 1,812 and 884 flops a chain) |
| Pilot loop | at most 74 cycles | 56 cycles | 56 cycles (B0's RTL, case `b0_workload`, `make pilot-loop-b0`) | 56 cycles |
| Last LTF tone to first row | at most 24 cycles | 20 cycles, 21 over the whole band | 20 and 21 (B0 benches) | 20 cycles, 21 over the whole band |
| Symbol output time | 4,096 cycles accepted at one lane | 4,095 cycles (LANES = 1) | 4,095 (B0 benches) | 4,095 cycles |
| Power-up outputs | no unknown control output after reset | none (`make reset-check`) | none (`make reset-check-b0`) | none |
| Coverage, lines / branches | at least 90% | segment 98.2 / 97.6%, tracker 99.3 / 99.2%, top 98.9 / 98.4% | segment 98.4 / 98.1%, tracker 99.3 / 99.2%, top 98.8 / 98.5% | segment 98.3 / 97.7%, tracker 99.3 / 99.2%, top 98.9 / 98.3% |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | segment 28 / 17, tracker 27 / 16, top 30 / 20 | segment 28 / 17, tracker 27 / 16, top 30 / 20 | segment 28 / 17, tracker 27 / 16, top 30 / 20 |
| Equivalence of the final netlist | proved | every level (sign-off) | every level (sign-off; the partitions against B0's synthesis with A0's choices of operators); the equivalence checker proves each partition equal to B0's RTL in two steps (`make equiv-b0-PARTITION`) | every level (sign-off) |
| ECO size | at most 400 cells added or moved a partition, 150 at the top | none | segment 393 added (113 of A0's gates swapped to SLVT in place), tracker 118 added, top 0; none moved | A1 is laid out anew; B1: segment 436 added against 400, not laid out (B1-4), tracker 131 added, none moved (B1-6) |

### Cells: estimates against measured

| Level | Requirements' estimate | Synthesized (R20) | Placed (R20) |
|---|---|---|---|
| ce_segment, each of four | 25,000 | 66,458 | 76,973 |
| ce_tracker | 19,000 | 21,681 | 25,081 |
| wismar_ce, own cells | 10,000 | 4,054 | 7,173 (with 1,205 hold cells) |
| Whole design | 129,000 | 291,567 | 340,146 |

A1 synthesizes to 66,883 cells a segment, 22,229 for the tracker and 4,058
for the top (R21), and places 76,240, 26,258 and 7,104.

The design is about 290,000 synthesized cells where the requirements
estimated 129,000. The segment's estimate left out the about 40 multipliers
that its numerics need (about 35,000 cells a segment), and LANES = 1, the
value nearest the estimate, was built (run record First synthesis and the
choice of LANES; the plan's section Sizes and margins). Nothing was padded or
cut to reach a size.

## Status

The figures of A0 and B0 are from R20, one `make signoff` from a fresh clone
of commit f7384a1, and those of A1 from R24, from a fresh clone of commit
4a0eaea.

Closed:

* Four faults at the ports of A0 and B0 are mended in A1 and B1: early
  pilots of the next symbol formed their residual with the previous
  prediction, each config reply held lane 0 for three cycles, and a cut while
  a lane was stopped left a mixed row and lost the old packet's status beat.
  Each has a case that fails on A0 or B0 and passes on A1 or B1
  (`early_pilots`, `early_pilots_dense`, `early_pilots_flush`,
  `reply_polling`, `cut_stopped_row`, `cut_stopped_status`, and their `b0_`
  counterparts), and the interface specification lists the four as A0's and
  B0's differences (section Revisions).
* A1's three levels give `SIGNOFF PASS` in the sign-off and the release runs
  of the clean build R24, and its project scripts pass but for the tracker's
  utilization (below): flat timing (+13.48 ps setup, +4.16 ps hold), IR share
  (1.72 / 1.76%), scan shift of every chain, the pilot loop (56 cycles) and
  the reset check. A1's hand-off (`make handoff-a1`) is built, and the
  integration notes take their clock, port delay, pin, scan and IR figures
  from it.
* The interface specification gives the figures at the pins that a verifier
  needs: the first row after the last pilot tone (67 cycles), the status
  beat, the held pass, the edges of every register target, the reply register
  and buffer, and the outcome where requests meet; the plan's numerics give
  the CORDIC bound that holds (3.8 LSB) and the loop's acquisition range.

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

Open for A1 and B1 (`signoff/pending`):

* B1's segment is not laid out. B0's segment patch on A1's segment takes 376
  cells with the options that B1 uses (508 without them), and the stage's
  repair takes it to 436 against the limit of 400, with setup at -71.3 ps in
  the flow's report (B1-4): on the worst path, from `length_code[0]` into a
  pre-adder, a copied mask gate, a repair buffer and the gated copy of an
  operand bit take 142 ps. A repair that may buffer reaches -21.3 ps at 617
  cells (B1-7). With A1's segment as an ECO on A0's (`A1_SEGMENT_ECO=1`, runs at
  commit 4a0eaea, outside the build and CI), A1 met timing (+21.6 ps) and
  B1's ECO took 396 cells at +0.29 ps (T7), but sign-off's equivalence check
  finds 152 registers of A1's output pass that differ from A1's synthesis in
  states that the patch's random patterns never take (R23). That needs a
  patch whose changed endpoints and reused nets are proved. B1's tracker ECO
  passes its whole sign-off (B1-6, setup +4.4 ps, hold +8.1 ps), outside a
  clean build; B1's top, its scripts and hand-off have not run.
* A1's tracker keeps A0's outline and fills 60.91% of its core against the
  58% target, since the waiting line adds 157 um2 of cells; at 58% its die
  would be 6,050 um2 against the die-area limit of 5,790 um2 (trial T10).
* A1 and B1 have no release and no tag, since B1 is open.
* No register tells A1 from A0 or B1 from B0 (`IDENTIFICATION` reads
  0x5743_0001 in all four).
* A pilot at tone 0, which the placement rule excludes, takes the old slope in
  A1 when its symbol starts 16 cycles after the last pilot tone before
  (plan, Waiting line).

Open for release 1.0 (none of them is a sign-off item):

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
names with their versions and steps. Results go to `build/`. It checks A0
and B0 first, then A1 and B1 (`make ci-a1`): their function checks, A1's
synthesis and the early checks on its netlists. CI passed commit 64c49a9 in
21 min 47 s, over the 20 minutes that CI aims at.

| Command | Does |
|---|---|
| `make synth` | synthesis of every level |
| `make gds-LEVEL` | placement, clock tree, routing, the level's ECO if it has one (`flow/eco/`) and GDS of one level |
| `make views-PARTITION` | the abstract and the slow, typical and fast Liberty views of a routed partition |
| `make signoff-a1b1` | A1 and B1 in their tree `build/a1` (`make a1-sources`): every level of A1 to GDS, B1's ECOs on A1's layouts, the sign-off command on the six configurations `signoff/LEVEL-a1.toml` and `signoff/LEVEL-b1.toml` into `build/signoff/a1`, the project's checks and the release runs (`signoff-a1`, `signoff-b1`, `release-LEVEL-a1`); `make frozen-lists-b1` writes B1's frozen tables; `make handoff-a1`, `make handoff-b1` copy the tree's hand-offs to `build/handoff/A1` and `B1` |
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
