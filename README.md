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

**Release 1.1 (tag `v1.1`, commit 3484183): A1 and B1, the revisions for the
chip top. Neither is signed off.** Both come from one build, R26, in an empty
build folder of a fresh clone (run record Release 1.1 (R26)). The commits
after 3484183 change the documents and records and add the case
`cut_while_moving`.

* A1 gives `SIGNOFF PASS` at every level, in the sign-off and the release runs,
  and every project script passes but one: the tracker fills 60.91% of A0's
  core against its 58% target, which its die-area limit does not leave room
  to meet.
* B1 is B0's ECOs on A1's layouts. Its segment fails two checks: the ECO
  adds 588 cells against the limit of 400, and setup at SS misses by 67.8 ps,
  from `length_code[0]` into the product array's pre-adders. Its tracker
  gives `SIGNOFF PASS`. Its top fails only where it takes in the segment's
  misses, at the minimum period of the segments' clock pins and in the level
  check, which reads the segment's verdict. Flat timing and the tracker's
  utilization fail too. The three attempts on the segment are listed in
  `signoff/pending`, and the hand-off and the release go on from this layout.
  B1's release runs were not run.

![Routed top of A1, drawn from run R26 (scripts/layout_picture.py)](runs/wismar_ce_a1_routed.png)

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

A1's and B1's figures come from run R26: `make signoff-a1b1 RELEASE=1` in a
fresh clone of commit 833f87e with an empty build folder, which built and
signed off A1 and stopped at B1's segment patch, then `make signoff-b1` in the
same folder after commits da3dd57 and 3484183, which let that patch over its
limit be built and mend the scan chain around a register that the patch
removes, and `make handoff-a1` and `make handoff-b1`. No commit after 833f87e
changes an input of A1's layouts.

| Target | Specification | A0, measured (R20) | B0, measured (R20) | A1, measured (R26) | B1, measured (R26) |
|---|---|---|---|---|---|
| Setup at SS, functional mode | 892.8 ps, 27 ps uncertainty, 5% OCV | segment +21.7 ps, tracker +12.7 ps, top +55.4 ps | segment +1.2 ps, tracker +13.0 ps, top +55.3 ps | segment +15.7 ps, tracker +11.4 ps, top +76.4 ps | segment **-67.8 ps** (`signoff/pending`), tracker +4.4 ps, top +76.1 ps on its own paths, the segments' minimum period -68.0 ps (`signoff/pending`) |
| Hold at FF | 8 ps uncertainty | segment +8.2 ps, tracker +8.6 ps, top +3.7 ps | segment +8.5 ps, tracker +6.3 ps, top +3.7 ps | segment +4.5 ps, tracker +8.3 ps, top +2.3 ps | segment +1.5 ps, tracker +8.1 ps, top +2.3 ps |
| Flat timing across the levels | both modes, SS and FF | setup +12.68 ps (tracker), hold +3.65 ps (FF), +17.39 ps (SS); pass (`make flat-timing`) | setup +1.17 ps (segment), hold +3.65 ps (FF), +17.39 ps (SS); pass (`make flat-timing-b0`) | setup +13.48 ps (tracker), hold +2.25 ps (FF), +15.03 ps (SS); pass | setup **-67.85 ps** (segment), hold +2.25 ps (FF), +18.03 ps (SS); fails (`signoff/pending`) |
| Die area, goal of the limits | segment 34,100, tracker 5,790, top 173,000 um2 | 34,069, 5,783, 172,907 um2 | frozen outlines | A0's outlines: 34,069, 5,783, 172,907 um2 | frozen outlines |
| Clock insertion at SS, port registers | within 44.6 ps of the mean | segment 285 ps, tracker 266 ps, top 536 ps; largest port register offset 16.1 ps (top, at FF) | tree frozen | segment 299 ps, tracker 270 ps, top 544 ps (means); port register offsets not read | tree frozen |
| Top's hold cells | under a quarter of R12's 5,177 (1,294) | 1,205: 1,175 repair, 22 patch, 8 ECO; R15 had 1,431 | 1,205, the ECO stage added none | not counted | the ECO stage added none |
| SRAM input hold buffers | under 100 a segment | 13 | unchanged | not counted | the segment ECO added none |
| Tone bus input delay | 330 ps | in the constraints, met | as A0 | in the constraints, met | as A1 |
| Matrix bus output delay | 400 ps | in the constraints, met | as A0 | in the constraints, met | as A1 |
| SLVT share | at most 32% | 23.5% (segment), 22.8% (tracker), 3.2% (top) | 23.8%, 22.8%, 3.2%; no SLVT flop | 18.2% (segment), 21.5% (tracker), 5.7% (top) | not read |
| Utilization at the floorplan | segment 46%, tracker 58% | 46.13% of the segment's fixed core, 58.0% (`make check-LEVEL`) | frozen | 46.18% (segment); tracker 60.91% of A0's core, **missed** (`signoff/pending`) | frozen; the tracker's check reads 61.42%, **missed** (`signoff/pending`) |
| Channels between partitions | at most 12 um | 6.70 to 7.18 um | frozen | 6.70 to 7.18 um | frozen |
| Routing layers | segment M1-M6, tracker M1-M5, top M1-M7 | as specified, checked by sign-off | as A0, checked by sign-off | as specified, checked by sign-off | as A1, checked by sign-off |
| Static IR drop, fed where the levels connect | 3% per rail, 1.5% per level | top 1.26 / 1.33%, segment 0.46 / 0.43%, tracker 0.10 / 0.10% (VDD / VSS); top and segment 1.72 / 1.76% (`make ir-share`) | top 1.27 / 1.33%, segment 0.46 / 0.43%, tracker 0.11 / 0.10%; top and segment 1.72 / 1.76% (`make ir-share-b0`) | top 1.26 / 1.33%, segment 0.45 / 0.42%, tracker 0.11 / 0.10%; top and segment 1.71 / 1.75% | top 1.26 / 1.33%, segment 0.45 / 0.42%, tracker 0.11 / 0.11%; top and segment 1.71 / 1.75% |
| Scan shift through every chain | 12 chains | all pass (5,415, 1,552 and 884 flops a chain) | all 12 pass (5,419 / 5,415, 1,554 / 1,563 and 884 flops a chain) | all 12 pass (5,418 / 5,419, 1,811 / 1,812 and 884 flops a chain) | all 12 pass (5,418 / 5,423, 1,816 / 1,820 and 884 flops a chain) |
| Pilot loop | at most 74 cycles | 56 cycles | 56 cycles (B0's RTL, case `b0_workload`, `make pilot-loop-b0`) | 56 cycles | 56 cycles |
| Last LTF tone to first row | at most 24 cycles | 20 cycles, 21 over the whole band | 20 and 21 (B0 benches) | 20 cycles, 21 over the whole band | 20 and 21 (B1 benches) |
| Symbol output time | 4,096 cycles accepted at one lane | 4,095 cycles (LANES = 1) | 4,095 (B0 benches) | 4,095 cycles | 4,095 (B1 benches) |
| Power-up outputs | no unknown control output after reset | none (`make reset-check`) | none (`make reset-check-b0`) | none | none |
| Coverage, lines / branches | at least 90% | segment 98.2 / 97.6%, tracker 99.3 / 99.2%, top 98.9 / 98.4% | segment 98.4 / 98.1%, tracker 99.3 / 99.2%, top 98.8 / 98.5% | segment 98.3 / 97.7%, tracker 99.3 / 99.2%, top 98.9 / 98.3% | segment 98.4 / 98.2%, tracker 99.4 / 99.2%, top 99.1 / 98.6% |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | segment 28 / 17, tracker 27 / 16, top 30 / 20 | segment 28 / 17, tracker 27 / 16, top 30 / 20 | segment 28 / 16, tracker 27 / 16, top 30 / 19 | segment 28 / 16, tracker 27 / 16, top 30 / 19 |
| Equivalence of the final netlist | proved | every level (sign-off) | every level (sign-off; the partitions against B0's synthesis with A0's choices of operators); the equivalence checker proves each partition equal to B0's RTL in two steps (`make equiv-b0-PARTITION`) | every level (sign-off) | every level (sign-off; the partitions against B1's synthesis with A1's choices of operators) |
| ECO size | at most 400 cells added or moved a partition, 150 at the top | none | segment 393 added (113 of A0's gates swapped to SLVT in place), tracker 118 added, top 0; none moved | A1 is laid out anew | segment **588** added against 400 (`signoff/pending`), tracker 131 added, top 0; none moved |

### Cells: estimates against measured

| Level | Requirements' estimate | Synthesized (R20) | Placed (R20) |
|---|---|---|---|
| ce_segment, each of four | 25,000 | 66,458 | 76,973 |
| ce_tracker | 19,000 | 21,681 | 25,081 |
| wismar_ce, own cells | 10,000 | 4,054 | 7,173 (with 1,205 hold cells) |
| Whole design | 129,000 | 291,567 | 340,146 |

In R26, A1 synthesizes to 66,575 cells a segment, 22,229 for the tracker and
4,058 for the top, and places 76,836, 26,258 and 7,439 (sign-off's counts).

The design is about 290,000 synthesized cells where the requirements
estimated 129,000. The segment's estimate left out the about 40 multipliers
that its numerics need (about 35,000 cells a segment), and LANES = 1, the
value nearest the estimate, was built (run record First synthesis and the
choice of LANES; the plan's section Sizes and margins). Nothing was padded or
cut to reach a size.

## Status

The figures of A0 and B0 are from R20, one `make signoff` from a fresh clone
of commit f7384a1, and those of A1 and B1 from R26, built from commit 833f87e
(A1) and commit 3484183 (B1) in one build folder.

Closed for A1 and B1:

* Four faults at the ports of A0 and B0 are mended in A1 and B1: early
  pilots of the next symbol formed their residual with the previous
  prediction, each config reply held lane 0 for three cycles, and a cut while
  a lane was stopped left a mixed row and lost the old packet's status beat.
  Each has a case that fails on A0 or B0 and passes on A1 or B1
  (`early_pilots`, `early_pilots_dense`, `early_pilots_flush`,
  `reply_polling`, `cut_stopped_row`, `cut_stopped_status`, and their `b0_`
  counterparts), and the interface specification lists the four as A0's and
  B0's differences (section Revisions).
* The first mend of the cut dropped the last row of a finished pass when a
  packet start came while the lane was stopped (design review R34). Each row
  stage now marks whether its part belongs to the running pass, and a cut
  removes only those. The case `stopped_last_row` (and `b0_stopped_last_row`)
  fails on the earlier A1 and B1 RTL and passes now.
* A1's three levels give `SIGNOFF PASS` in the sign-off and the release runs
  of R26, and its project scripts pass but for the tracker's utilization
  (below): flat timing (+13.48 ps setup, +2.25 ps hold), IR share
  (1.71 / 1.75%), scan shift of every chain, the pilot loop (56 cycles) and
  the reset check. B1's tracker gives `SIGNOFF PASS`.
* The hand-offs of A1 and B1 (`make handoff-a1`, `make handoff-b1`) come from
  R26, and the integration notes take their clock, port delay, pin, scan and
  IR figures from it.
* The interface specification gives the figures at the pins that a verifier
  needs: the first row after the last pilot tone (67 cycles), the status
  beat, the held pass, the edges of every register target, the reply register
  and buffer, and the outcome where requests meet; the plan's numerics give
  the CORDIC bound that holds (3.8 LSB) and the loop's acquisition range.

Open for A1 and B1 (`signoff/pending`):

* B1's segment misses its ECO size and setup. B0's patch takes 413 cells on
  A1's segment and the stage's repair 175 more, 588 in all against 400, and
  setup at SS reads -67.8 ps over 86 endpoints. The worst path runs from
  `length_code[0]` through the copied mask gates into a pre-adder of the
  product array. Three attempts missed: B0's patch on A1's own segment (436
  cells at -71.3 ps on R25's, B1-4, and 617 cells at -21.3 ps with a repair
  that may buffer, B1-7), and A1 as an ECO on A0's segment, on which B1's
  patch fitted (396 cells, +0.29 ps) but whose A1 ECO fails sign-off's
  equivalence check (R23). That ECO runs at commit 4a0eaea
  (`A1_SEGMENT_ECO=1`), outside the build and CI. B1's top and B1's flat
  timing fail on the same paths, and B1's tracker keeps A1's utilization
  miss (61.42%).
* A1's tracker keeps A0's outline and fills 60.91% of its core against the
  58% target, since the waiting line adds 157 um2 of cells; at 58% its die
  would be 6,050 um2 against the die-area limit of 5,790 um2 (trial T10).
* B1's release runs (`signoff run --release`) were not run in R26.
* Two mutants of the row stages' marks survived in R26's sign-off runs
  (`load_current_next` inverted in `ce_segment-a1`, and the reset value of
  `multiply_current` in `wismar_ce-a1`). The case `cut_while_moving`, added
  after R26, fails on the first. The second cannot be seen at the pins,
  because a pass start clears the marks before a cut can read them (run
  record Release 1.1 (R26)). Sign-off's mutant check has not run since.
* The bench runs `ltf_two` followed by another case without its tightened
  LTF-to-data spacing, because the testbench applies it only to a case named
  `ltf_two` alone; the runs `stall_pass0`, `packet_spacing` and
  `no_packet_end` still use it.
* No register tells A1 from A0 or B1 from B0 (`IDENTIFICATION` reads
  0x5743_0001 in all four).
* A pilot at tone 0, which the placement rule excludes, takes the old slope in
  A1 when its symbol starts 16 cycles after the last pilot tone before
  (plan, Waiting line).

Closed for release 1.0:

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
synthesis and the early checks on its netlists. CI passed commit a683be4 in
24 min 48 s, over the 20 minutes that CI aims at, and a run of `.ci/run` in
a fresh clone of commit 6e8c0c1 passed in 31 min 16 s on a machine shared
with B1's sign-off runs.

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
