# Wismar-CE

Wismar-CE is the 2x2 MIMO channel estimator of a 320 MHz Wi-Fi 7 client
receiver. It takes one tone a cycle from each of the four 80 MHz segments,
forms least-squares estimates from the EHT-LTF, smooths them over 1, 3, 5 or
7 tones, and corrects every data symbol for the common phase and timing
slope that a pilot tracker measures. It runs on one clock, `clk_bb` at
1.12 GHz (892.8 ps), in ASAP7, as four segment partitions (`ce_segment`, four
256x128 SRAMs each), one tracker partition (`ce_tracker`) and a thin top
(`wismar_ce`). The block has two revisions: A1, and B1, which adds edge
smoothing in the segments and a pilot-loss flag in the tracker. Release 1.0's
A0 and B0 (tag `v1.0`) keep four faults at the ports that A1 and B1 mend, and
are not revisions of the block; A0's and B0's routed segments are the bases
on which A1's and B1's segments are laid out as ECOs.

**A1 and B1 are not signed off from one clean build yet.** The last finished
layout of both is release 1.1's (tag `v1.1`, commit 3484183, run R26), in
which A1 passes sign-off at every level and B1's segment misses its ECO size
(588 cells against 400) and setup (-67.8 ps). The build R27 of commit bd4b05b,
from an empty build folder of a fresh clone, lays A1's and B1's segments out
as proved ECOs on A0's and B0's routed segments:

* A1's segment and tracker give `SIGNOFF PASS` in their sign-off and release
  runs. A1's top fails one check, a port that meets a gate beside its buffer
  (electrical, `port_buffers`); commit 832549a mends the top's ECO stage, and
  sign-off's electrical, slack, structure, routing and equiv checks pass on
  the mended top, in the working build, not in a clean one.
* B1's part of R27 stopped at its segment's rule (commit bba4456 mends it).
  Built and signed off in R27's folder after that commit, B1's segment gives
  `SIGNOFF PASS` (setup +0.7 ps, 372 cells on B0's routed segment), and so do
  B0's segment, the first of B1's two segment ECOs (393 cells on A0's), and
  B1's tracker. B1's top was built on A1's top with the mend of commit
  832549a (0 ECO cells). Its sign-off run had passed 24 checks, electrical
  among them, which A1's top failed in R27, and not ended
  when this README was written; it had started before the segment's report
  existed, so its power and ir checks ended in an error, and both passed when
  run again alone with the level check.

![Routed top of A1, drawn from run R26 (scripts/layout_picture.py)](runs/wismar_ce_a1_routed.png)

## Targets and results

A1's figures come from R27, one `make signoff` in an empty build folder of a
fresh clone of commit bd4b05b; A1's top failed one check there (section
Status). B1's come from sign-off runs in R27's folder after commit bba4456,
which B1's part of R27 needed, and from trial T14 where the table says so.
Setup and hold are the sign-off command's, with extracted parasitics at the
slow (SS), typical and fast (FF) corners in both modes. Release 1.0's figures
(A0 and B0, R20) are in the run record Release 1.0 (R20), and release 1.1's
(R26) in the run record Release 1.1 (R26).

| Target | Specification | A1, measured (R27) | B1, measured |
|---|---|---|---|
| Sign-off verdict | `SIGNOFF PASS` at every level | segment PASS, tracker PASS (sign-off and release runs); top **FAIL**, electrical `port_buffers` (mended by 832549a, not yet in a clean build) | segment PASS, and B0's segment, the first of its two segment ECOs, PASS; tracker PASS; top: see section Status; release runs not run |
| Setup at SS, functional mode | 892.8 ps, 27 ps uncertainty, 5% OCV | segment +21.3 ps, tracker +11.4 ps, top +58.9 ps | segment +0.7 ps, tracker +4.4 ps, top: the slack check passed, the figure not read (run unfinished) |
| Hold at FF | 8 ps uncertainty | segment +6.5 ps, tracker +8.3 ps, top +1.1 ps | segment +5.5 ps, tracker +8.1 ps, top: as setup |
| Flat timing across the levels | both modes, SS and FF | setup +13.48 ps (tracker), hold +0.29 ps (SS), +2.03 ps (FF); pass | not run |
| Die area, goal of the limits | segment 34,100, tracker 5,790, top 173,000 um2 | A0's outlines: 34,069, 5,783, 172,907 um2 | frozen outlines |
| Clock insertion at SS | port registers within 44.6 ps of the mean | segment 285.3 ps, tracker 270.1 ps, top 536.5 ps (means); port register offsets not read | tree frozen |
| Tone bus input delay | 330 ps | in the constraints, met | as A1 |
| Matrix bus output delay | 400 ps | in the constraints, met | as A1 |
| SLVT share | at most 32% | 23.7% (segment), 21.5% (tracker), 7.3% (top) | not read |
| Utilization at the floorplan | segment 46%, tracker 58% | segment 46.19% of A0's core (working build, commit bba4456); tracker 60.91% of A0's core, **missed** (`signoff/pending`) | frozen; the tracker read 61.42% in R26, **missed** (`signoff/pending`) |
| Channels between partitions | at most 12 um | 6.70 to 7.18 um | frozen |
| Routing layers | segment M1-M6, tracker M1-M5, top M1-M7 | as specified, checked by sign-off | as A1, checked by sign-off |
| Static IR drop, fed where the levels connect | 3% per rail, 1.5% per level | top 1.28 / 1.34%, segment 0.46 / 0.43%, tracker 0.11 / 0.10% (VDD / VSS); top and segment 1.73 / 1.77% | passed by sign-off on the segment and tracker; not combined by `make ir-share` |
| Scan shift through every chain | 12 chains | all 12 pass (5,418 / 5,419, 1,811 / 1,812 and 884 flops a chain) | not run |
| Pilot loop | at most 74 cycles | 56 cycles | 56 cycles (R26, B1's RTL) |
| Last LTF tone to first row | at most 24 cycles | 20 cycles, 21 over the whole band | 20 and 21 cycles (B1's benches) |
| Symbol output time | 4,096 cycles accepted at one lane | 4,095 cycles | 4,095 cycles (B1's benches) |
| Power-up outputs | no unknown control output after reset | none | none (R26, B1's RTL) |
| Coverage, lines / branches | at least 90% | segment 98.3 / 97.7%, tracker 99.3 / 99.2%, top 98.9 / 98.3% | segment 98.4 / 98.2%, tracker 99.4 / 99.2% |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | segment 28 / 17, tracker 27 / 16, top 30 / 19 | segment 28 / 17, tracker 27 / 16 |
| Equivalence of the final netlist | proved | every level (sign-off; the segment against A1's synthesis with A0's operators) | segment against B1's synthesis with A0's operators, tracker against B1's with A1's (sign-off's equiv and rtl) |
| ECO size | at most 400 cells added or moved a partition, 150 at the top | segment 256 added on A0's (none moved); tracker and top laid out anew | segment 372 added on B0's routed segment, which is B0's ECO of 393 cells on A0's (both PASS); tracker 131 added on A1's; top 0; none moved |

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

The figures of A1 and B1 are from R27 (commit bd4b05b, and for B1's part commit
bba4456 in the same folder), those of release 1.1 from R26 (commit 3484183) and
those of release 1.0 from R20 (commit f7384a1).

Closed:

* The four faults at the ports of A0 and B0 are mended in A1 and B1: early
  pilots of the next symbol formed their residual with the previous
  prediction, each config reply held lane 0 for three cycles, and a cut while
  a lane was stopped left a mixed row and lost the old packet's status beat.
  The cases `early_pilots`, `early_pilots_dense`, `early_pilots_flush`,
  `reply_polling`, `cut_stopped_row`, `cut_stopped_status` and their `b0_`
  versions fail on A0's and B0's RTL and pass on A1's and B1's, and
  `stopped_last_row` and `cut_while_moving` guard the mend of the cut.
* The interface specification, the plan and `make signoff` give A1 and B1 as
  the block's revisions. Release 1.0 stays at tag `v1.0` and is rebuilt by
  `make signoff-release-1.0`.
* The segment mend is a layout ECO whose patch is proved: every value that
  `scripts/eco_patch.py --prove` reads from the layout, and every endpoint that
  it leaves alone, is proved equal with Z3 over the registers and ports in
  every state. A1's segment ECO adds 256 cells; sign-off's equiv, rtl and
  frozen checks pass on it, where R23's patch of simulated matches failed
  equiv on 152 registers.
* The interface specification gives pass 0's line between an ended and a cut
  pass at a packet start (5 and 6 cycles, against 7 and 8 for a data pass).

Open (`signoff/pending` and below):

* No clean build has yet signed off A1 and B1 at every level. R27's A1 top
  failed `port_buffers`, mended by commit 832549a; B1's part of R27 stopped at
  a missing folder, mended by commit bba4456, after which B1's segment and
  tracker and B0's segment passed in R27's folder; R27's segment layout check
  could not run (no A1 synthesis of its own in an ECO build), mended by the
  same commit. B1's top sign-off run was started before the segment's run had
  written its report, so its power and ir checks could not run, and B1's
  release runs, flat timing, IR share and scan shift were not run. The next clean build of `make signoff` and the hand-offs
  (`make handoff-a1`, `make handoff-b1`) are to come, and a release with a
  tag follows only from it.
* The integration notes still give A1's clock, port, scan and IR figures from
  R26's hand-off, whose segment was laid out anew; R27 built no hand-off.
* A1's tracker keeps A0's outline and fills 60.91% of its core against the
  58% target, since the waiting line adds 157 um2 of cells; at 58% its die
  would be 6,050 um2 against the die-area limit of 5,790 um2 (trial T10). B1's
  tracker keeps the miss (61.42% in R26).
* A1's top meets hold by 1.1 ps at sign-off and by 0.29 ps in flat timing at
  SS (R27), where release 1.1's top had 2.3 and 2.25 ps.
* B1's segment meets setup by 0.7 ps (R27's folder), as B0's meets it by
  1.2 ps.
* The reference model ends every pass, pass 0 too, with four rows left in a
  stopped lane, where the segment ends pass 0 with three.
* The bench runs `ltf_two` followed by another case without its tightened
  LTF-to-data spacing, because the testbench applies it only to a case named
  `ltf_two` alone.
* A surviving mutant, the reset value of `multiply_current` in the top's
  bench, cannot be seen at the pins (run record Release 1.1 (R26)).
* A pilot at tone 0, which the placement rule excludes, takes the old slope
  when its symbol starts 16 cycles after the last pilot tone before (plan,
  Waiting line).
* CI is over its 20-minute aim: a fresh clone of commit bd4b05b passed
  `.ci/run` in 36 min 29 s beside R27's build.

The scripts and patches that release 1.1's layout of A1's segment used
(B0's patch on a new A1 segment, `B1_SEGMENT_PATCH_OPTIONS`,
`B1_SEGMENT_ECO_SETTINGS`) stay in the tree, outside the build and CI, and run
at commit 3484183.

The team's tools are named, with their versions and the steps they run, in
`tools/README.rst`.

## Build and test

The test command, which CI runs, is:

    make ci

It needs the sign-off command `signoff`, Verilator, Yosys, OpenROAD and
KLayout, OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME`, and the
team's synthesis, layout, simulation and equivalence tools, which `tools/`
names with their versions and steps. The layout ECOs of A1 and B1 also need
the Z3 solver (`z3`, for `scripts/eco_patch.py --prove`). Results go to
`build/`. CI checks release 1.0's A0 and B0 first, whose segments are the
bases of A1's and B1's, then A1 and B1 (`make ci-a1`): their function checks,
A1's synthesis and the early checks on its netlists. A run of `.ci/run` in a
fresh clone of commit bd4b05b passed in 36 min 29 s, on a machine shared with
R27's build, over the 20 minutes that CI aims at.

| Command | Does |
|---|---|
| `make synth` | synthesis of every level |
| `make gds-LEVEL` | placement, clock tree, routing, the level's ECO if it has one (`flow/eco/`) and GDS of one level |
| `make views-PARTITION` | the abstract and the slow, typical and fast Liberty views of a routed partition |
| `make signoff` (`make signoff-a1b1`) | the block's revisions A1 and B1 in their tree `build/a1` (`make a1-sources`): A0's and B0's routed segments, A1's segment as an ECO on A0's and B1's as an ECO on B0's, A1's tracker and top laid out anew and B1's as B0's ECOs on them, the sign-off command on the six configurations `signoff/LEVEL-a1.toml` and `signoff/LEVEL-b1.toml` and on B0's segment (the first of B1's two segment ECOs), the project's checks and the release runs (`signoff-a1`, `signoff-b1`, `release-LEVEL-a1`); `make frozen-lists-a1` and `make frozen-lists-b1` write the generated frozen tables; needs `/usr/bin/time` |
| `make handoff-a1`, `make handoff-b1` | the hand-off views of A1 and B1, from the tree's, into `build/handoff/A1` and `B1` |
| `make signoff-release-1.0` | release 1.0 as R20 built it: every level of A0 to GDS, the sign-off command on each and the project's checks, then B0's ECOs, sign-off and checks (`signoff-a0`, `signoff-b0`), with each level's release run (`make release-NAME`) |
| `make feed-points` | the IR feed points of every level from the routed layouts, into `signoff/LEVEL.feeds.toml` |
| `make handoff [REVISION=A0 or B0]` | release 1.0's hand-off views into `build/handoff/REVISION` |
| `make b0-sources`, `make synth-b0-aligned-PARTITION`, `make eco-b0-PARTITION`, `make equiv-b0-PARTITION`, `make compare-b0-PARTITION`, `make scan-shift-b0-PARTITION` | B0's patched sources, B0's synthesis with A0's choices of operators (sign-off's reference), a partition's B0 layout ECO, its equivalence with B0's RTL in two steps, its register-by-register simulation against B0's first synthesis, and its scan shift |
| `make frozen-lists`, `make signoff-PARTITION-b0`, `make eco-b0-wismar_ce`, `make signoff-wismar_ce-b0`, `make signoff-b0` | the generated `[frozen]` tables of B0, a level's B0 sign-off, the top's B0 variant, and B0's whole sign-off with its scripts |
| `make scan-shift-LEVEL`, `make flat-timing`, `make clock-report-LEVEL`, `make ir-share`, `make layout-checks-LEVEL` | the project's checks on the layout |
| `make pilot-loop`, `make reset-check`, `make pilot-loop-b0`, `make reset-check-b0` | the pilot loop latency and the four-state reset check, on A0's and on B0's sources |
| `make equiv-LEVEL`, `make equiv-placed-LEVEL` | the equivalence checker on a netlist |
| `python3 model/make_cases.py`, `python3 model/make_cases_b0.py` | A0's and B0's test cases from the reference model |

Only `SIGNOFF PASS` from `signoff run signoff/LEVEL.toml` signs a level off.
