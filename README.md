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

**The design is not signed off.** The clean build R13 gives `SIGNOFF PASS` for
the tracker; the segment and the top miss the die-area goal by 0.10% and
0.13% (see Status). Release 1.0 has not been made.

![Routed top, run R13](runs/wismar_ce_routed.png)

## Targets and results

A0's figures come from run R13: one `make signoff` from a fresh clone of
commit c450f48 (RTL of commit 86cee2b), which rebuilt every level to GDS,
ran the sign-off command on each and every project script (run record Clean
sign-off of A0). Setup and hold are the sign-off command's, with extracted
parasitics at the slow (SS), typical and fast (FF) corners in both modes.
B0's figures come from the layout ECO of the tracker on R13's routed
database (run B0-1, commit bf4875e) and from the B0 benches (commit
5a56a76). The runs are described in `runs/`.

| Target | Specification | A0, measured (run) | B0, measured (run) |
|---|---|---|---|
| Setup at SS, functional mode | 892.8 ps, 27 ps uncertainty, 5% OCV | segment +27.8 ps, tracker +11.0 ps, top +68.6 ps (R13) | tracker +9.4 ps (B0-1); segment and top not laid out |
| Hold at FF | 8 ps uncertainty | segment +8.1 ps, tracker +7.5 ps, top +5.6 ps (R13) | tracker +2.2 ps (B0-1) |
| Flat timing across the levels | both modes, SS and FF | setup +19.03 ps (tracker), hold +5.63 ps (FF), +10.00 ps (SS); pass (R13, `make flat-timing`) | not run |
| Die area, goal of the limits | segment 34,100, tracker 5,790, top 173,000 um2 | 34,133 (miss), 5,775, 173,225 (miss) um2 (R13) | frozen outlines (B0-1) |
| Clock insertion at SS, port registers | within 44.6 ps of the mean | segment 284 ps, tracker 248 ps, top 528 ps; largest port register offset 22.4 ps (R13) | tree frozen |
| Top's hold cells | under a quarter of R12's 5,177 | 1,136: 1,033 repair, 92 patch, 11 ECO (R13) | not laid out |
| SRAM input hold buffers | under 100 a segment | 70 (R13; 325 in R9) | unchanged |
| Tone bus input delay | 330 ps | in the constraints, met (R13) | as A0 |
| Matrix bus output delay | 400 ps | in the constraints, met (R13) | as A0 |
| SLVT share | at most 32% | 22.4% (segment), 17.8% (tracker), 4.8% (top) (R13) | not checked |
| Utilization at the floorplan | segment 46%, tracker 58% | 46.0%, 58.0% (R13, `make check-LEVEL`) | frozen |
| Channels between partitions | at most 12 um | 6.75 to 7.06 um (R13) | frozen |
| Routing layers | segment M1-M6, tracker M1-M5, top M1-M7 | as specified, checked by sign-off (R13) | as A0 (B0-1) |
| Static IR drop, fed where the levels connect | 3% per rail, 1.5% per level | top 1.26 / 1.32%, segment 0.45 / 0.43%, tracker 0.09 / 0.08% (VDD / VSS); top and segment 1.71 / 1.75% (R13, `make ir-share`) | not run |
| Scan shift through every chain | 12 chains | all pass (5,415, 1,552 and 884 flops a chain) (R13) | tracker's two chains pass (B0-1) |
| Pilot loop | at most 74 cycles | 56 cycles (R13) | not run |
| Last LTF tone to first row | at most 24 cycles | 20 cycles, 21 over the whole band (R13) | 20 and 21 (B0 benches) |
| Symbol output time | 4,096 cycles accepted at one lane | 4,095 cycles (LANES = 1) (R13) | 4,095 (B0 benches) |
| Power-up outputs | no unknown control output after reset | none (R13, `make reset-check`) | not run |
| Coverage, lines / branches | at least 90% | segment 98.2 / 97.6%, tracker 99.3 / 99.2%, top 98.9 / 98.4% (R13) | segment 98.4 / 98.1%, tracker 99.3 / 99.2%, top 98.7 / 98.5% |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | segment 28 / 17, tracker 27 / 16, top 30 / 20 (R13) | segment 28 / 17, tracker 27 / 16, top 30 / 20 |
| Equivalence of the final netlist | proved | every level (R13, sign-off) | tracker proved against B0's RTL (B0-1) |
| ECO size | at most 400 cells added or moved a partition, 150 at the top | none | tracker 114 added, 0 moved; segment's patch 2,634 cells, over the limit |

### Cells: estimates against measured

| Level | Requirements' estimate | Synthesized (R13) | Placed (R13) |
|---|---|---|---|
| ce_segment, each of four | 25,000 | 66,458 | 76,386 |
| ce_tracker | 19,000 | 21,681 | 25,056 |
| wismar_ce, own cells | 10,000 | 4,054 | 7,193 (with 1,136 hold cells) |
| Whole design | 129,000 | 291,567 | 337,793 |

The design is about 290,000 synthesized cells where the requirements
estimated 129,000. The segment's estimate left out the about 40 multipliers
that its numerics need (about 35,000 cells a segment), and LANES = 1, the
value nearest the estimate, was built (run record First synthesis and the
choice of LANES; the plan's section Sizes and margins). Nothing was padded or
cut to reach a size.

## Status

Figures above are from R13 (commit c450f48) and the B0 runs named. This
commit adds records, the B0 work and the changes listed under Open.

Closed:

* `make signoff` runs as one command from a clean clone (R13, 2 hours 41
  minutes): the partitions' sign-off runs side by side while the top is laid
  out, then the top's, then every project script. The tracker is signed off
  (`SIGNOFF PASS`); every project script passes (reset check, pilot loop,
  SLVT and floorplan checks, scan shift through 12 chains, clock report, flat
  timing, IR share).
* The top's clock tree is designed from the floorplan
  (`flow/wismar_ce/clock_trunk.tcl`): a trunk along the south strip with one
  tap per partition, the top's registers balanced below each tap against the
  partition's insertion, and the tone bus registers clocked ahead. The top's
  hold cells fell from 5,177 (R12) to 1,136 (run record The top's clock
  distribution).
* The segment's banks each have a clock buffer at their pin: 70 hold buffers
  in front of the bank inputs, against 325 (run record SRAM clock buffers at
  the banks).
* IR drop is fed where the chip and the top connect (`signoff/LEVEL.feeds.toml`,
  `make feed-points`), and every level stays within its 1.5% (run record IR
  drop fed where the levels connect).
* The equivalence job runs with the reference's unknowns free: the segment's
  open value came from exclusive `if`/`else if` chains, rewritten after the
  freeze with the equivalence report as the reason (plan, section RTL freeze).
* Surviving mutants got better tests (run record Mutant survivors).
* CI's function checks of the three levels run side by side: `make ci` took
  19 minutes in a clean clone of commit 6478841 with an empty `HOME`,
  against 32 before, and CI also builds B0's patched sources.
* Every row of the runs table gives its figures; the top's congestion map is
  in the run record Congestion of the top's first global routes.
* B0: the specification of both ECOs (plan and interface document, section
  B0 stepping), the reference model's revision setting, 19 B0 cases, the RTL
  and testbench patches in `eco/b0/` (`make b0-sources`), and benches that
  pass coverage and mutants at every level on B0's RTL (run records B0 RTL
  and function checks, B0 testbench runs).
* B0's layout ECO of the tracker on R13's routed database, proved equivalent
  to B0's RTL (`make eco-b0-ce_tracker`, run record B0 layout ECOs on the routed partitions).
* The hand-off target (`make handoff`) builds a revision's GDS, LEF, Liberty,
  netlists, SPEF and numeric constraints into `build/handoff/REVISION`; A0's
  was built from R13 (run record Hand-off of A0). The integration notes
  give what the chip top needs.

Open, with their figures in `signoff/pending` where sign-off judges them:

* The segment's die is 34,133 um2 against the goal of 34,100, and the top's
  173,225 against 173,000. The RTL change after the freeze added 29 um2 of
  cells, and the floorplan sizes the segment's core at 46% utilization; the
  top's outline follows. The floorplan must be held to the outline goal and
  every level laid out and signed off again.
* The top's levels check failed in R13 because its run started beside the
  partitions' runs. `make signoff` now starts it after them (commit c086898);
  the top's power, IR drop and levels checks were rerun on R13 and read the
  partitions' runs.
* The ECO stage's hold guard is a constant; it does not measure the offset
  of the top's registers against the mean of all registers (R13: 9 ps SS and
  11 ps FF ahead, which favours the inputs in flat timing).
* Seven mutant survivors change a partition's own ports but no value at the
  block's pins; a bench of a partition alone would see them.
* B0: the segment's layout ECO (its automatic patch is 2,634 cells against
  the 400-cell limit), the top with B0's partitions, the sign-off
  configurations `signoff/LEVEL-b0.toml` with their `[frozen]` tables, flat
  timing and the project scripts on B0, and B0's hand-off.
* Release 1.0: not made, since neither stepping is signed off at every level.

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
| `make scan-shift-LEVEL`, `make flat-timing`, `make clock-report-LEVEL`, `make ir-share`, `make layout-checks-LEVEL` | the project's checks on the layout |
| `make pilot-loop`, `make reset-check` | the pilot loop latency and the four-state reset check |
| `make equiv-LEVEL`, `make equiv-placed-LEVEL` | the equivalence checker on a netlist |
| `python3 model/make_cases.py`, `python3 model/make_cases_b0.py` | A0's and B0's test cases from the reference model |

Only `SIGNOFF PASS` from `signoff run signoff/LEVEL.toml` signs a level off.
