# Wismar-CE

Wismar-CE is the 2x2 MIMO channel estimator of a 320 MHz Wi-Fi 7 client
receiver. It takes one tone a cycle from each of the four 80 MHz segments,
forms least-squares estimates from the EHT-LTF, smooths them over 1, 3, 5 or
7 tones, and corrects every data symbol for the common phase and timing
slope that a pilot tracker measures. It runs on one clock, `clk_bb` at
1.12 GHz (892.8 ps), in ASAP7, as four segment partitions (`ce_segment`, four
256x128 SRAMs each), one tracker partition (`ce_tracker`) and a thin top
(`wismar_ce`).

![Routed top, run R12](runs/wismar_ce_routed.png)

## Targets and results

The figures come from runs R9 (partitions) and R12 (top): the RTL of commit
f7836b5, at which the RTL is frozen, laid out by the flow of commit dbb8b0e
and, for the top, 82b4bcd with the ECO stage of 33934a0, and judged by the
sign-off command and the project's own scripts on that layout. A clean clone
of commit 35ece94 rebuilds every one of these layouts identically (the GDS
apart from the dates in its headers). Setup and hold are the sign-off
command's, with extracted parasitics at the slow (SS), typical and
fast (FF) corners in both modes. The runs are described in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at SS, functional mode | 892.8 ps, 27 ps uncertainty, 5% OCV | segment +21.1 ps, tracker +17.8 ps, top +69.4 ps | R9 and R12, sign-off |
| Hold at FF | 8 ps uncertainty | segment +8.2 ps, tracker +8.5 ps, top +13.0 ps | R9 and R12, sign-off |
| Flat timing across the levels | both modes, SS and FF | setup +17.83 ps (inside the tracker); hold +8.17 ps at FF, +18.50 ps at SS; pass | R9 and R12, `make flat-timing` (OpenSTA) |
| Clock insertion delay and skew at SS | port registers within 44.6 ps of the mean arrival | segment 319 / 20.0 ps, tracker 276 / 19.0 ps, top 638 / 23.8 ps | R9 and R12, sign-off and `make clock-report-LEVEL` |
| SRAM clock advance | set from FF hold | 68 to 103 ps at SS, 16 to 59 ps at FF; 325 hold buffers before the 552 SRAM inputs | R9 |
| Tone bus input delay | 330 ps | in the constraints, met | R9, sign-off |
| Matrix bus output delay | 400 ps | in the constraints, met | R9, sign-off |
| SLVT share | at most 32% | 23.0% (segment), 19.3% (tracker), 3.5% (top), final netlists | R9 and R12, `make layout-checks-LEVEL` |
| Utilization at the floorplan | segment 46%, tracker 58% | 46.0%, 58.0% (placed 49.6%, 64.4%) | R9, `make check-LEVEL` |
| Channels between partitions | at most 12 um | 6.75, 7.18, 6.70, 7.18 um | R9, `make check-wismar_ce` |
| Routing layers | segment M1-M6, tracker M1-M5, top M1-M7 | as specified, checked by sign-off | R9 |
| Static IR drop | 3% per rail, 1.5% per level | segment 0.35%, tracker 0.08%, top 0.58% (0.92% with the segment) | R9 and R12, sign-off and `make ir-share` |
| Scan shift through every chain | 12 chains | all pass on the final netlists (5,415, 1,552 and 884 flops a chain) | R9 and R12, `make scan-shift-wismar_ce` |
| Pilot loop | at most 74 cycles | 56 cycles | `make pilot-loop` |
| Last LTF tone to first row | at most 24 cycles | 20 cycles in the test configuration, 21 over the whole band | testbench |
| Symbol output time | 4,096 cycles accepted at one lane | 4,095 cycles (LANES = 1) | testbench |
| Power-up outputs | no unknown control output after reset | none (`make reset-check`) | simulator |
| Coverage, lines / branches | at least 90% | segment 98.2 / 97.5%, tracker 99.3 / 99.2%, top 98.7 / 98.2% | R9 and R12, sign-off |
| Mutants caught, all / control | 26 of 30 / 14 of 20 | segment and tracker 27 / 16, top 29 / 19 | R9 and R12, sign-off |
| Cells, segment | 25,000 estimated | 66,200 synthesized, 77,881 placed | R9 |
| Cells, tracker | 19,000 estimated | 21,681 synthesized, 25,090 placed | R9 |
| Cells, top's own | 10,000 estimated | 4,054 synthesized, 10,976 placed (with 4,402 hold buffers, 600 hold patches and 175 ECO hold buffers) | R12 |

Cells per unit at the first synthesis with LANES = 1 (run S3, RTL before the
freeze; the whole tables are in the run record First synthesis and the choice
of LANES):

| Level | Units |
|---|---|
| ce_segment, 66,569 | product array 19,859, sweep 18,280, output pass 8,844, pilot correlator 4,573, difference energy 3,239, joining logic 2,728, registers 2,683, bank scheduler 2,643, accumulator 2,113, length select 1,424, tone input 139, sequencer 44 |
| ce_tracker, 21,681 | pilot fit 5,308, vectoring CORDIC 5,099, fit solver 5,085, rotation CORDIC 4,751, loop filter 546, joining logic 369, queue 273, registers 248 |
| wismar_ce, 4,049 | output buffers 2,044, joining logic 945, pilot and phasor stages 420, input stages 247, config decoder 236, sequencer 133, registers, reply merge and reset 24 |


## Status

Closed:

* Every level is routed to GDS with no router marker and signed off: a whole
  `signoff run` of each gives `SIGNOFF PASS` (the partitions on R9, the top
  on R12), with a row for each in `runs/signoff.csv` (run record Sign-off of
  every level).
* Flat timing across the levels (`make flat-timing`, OpenSTA on every level's
  final netlist and extraction, both modes, SS and FF) passes. The top's
  input paths, which missed hold flat by up to 13.1 ps on R11, got hold
  buffers in an ECO on the routed layout (run record ECO on the top's routed
  layout).
* The ECO stage on a routed database: `flow/eco/eco.tcl` with a level's edits
  in `flow/eco/LEVEL.tcl`, run by make after the base layout, in a flow
  variant of its own.
* The RTL is frozen at commit f7836b5 (see the plan's section RTL freeze).
* The specification (`doc/plan.rst`, `doc/interface.rst`), the integration
  notes and the design review table (`doc/design_review.rst`, R1 to R25,
  every item fixed or answered), and the bit-exact reference model (`model/`).
* The self-checking testbench: 12 runs a level on the model's cases, every
  beat checked bit for bit, with cases for every spacing rule and the whole
  band. Coverage and mutants pass at every level and run in CI.
* The project's checks on the layout, each seen to fail on a bad input in
  `tests/cases/`: flat timing, scan shift through all 12 chains of the final
  netlists, the clock report, the IR share, the SLVT share, the floorplan and
  channel check, the pilot loop and the four-state reset check. All pass on
  R9 and R12.

Open, with their figures in `signoff/pending` where sign-off judges them:

* `make signoff` has not been run whole as one command. Its parts have: a
  clean clone of commit 35ece94 rebuilt every level's DEF, views and GDS
  identical to the signed-off ones, the three whole sign-off runs were made
  on those layouts (the partitions' on R9, which the clean build reproduces),
  and each of the project's checks ran on them.
* The segment's reference leaves one constant unknown, which the project's
  equivalence check treats as don't-care. Sign-off's own equivalence and RTL
  checks pass.
* The locked size limits give twice the requirements' cell estimates; the
  plan's sizes follow synthesis, and nothing was padded or cut.
* Hold buffers: 325 in front of each segment's 552 SRAM inputs, which a
  buffer placed at the banks should mostly remove, and 4,402 plus 600 patch
  and 175 ECO buffers at the top, whose tree clocks its own registers 19 ps
  (SS) and 10 ps (FF) after the mean of all registers.
* The ECO's hold margins are constants taken from R11's measured offsets; the
  stage does not measure the offset itself.
* The top's IR drop is fed over its M7 supply pins, which stand in for the
  chip's M8 straps at 50 um that the integration notes assume. The drop along
  the M7 straps between those crossings is not included.
* The ECOs of A0 and B0 and the hand-off package are not started.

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
| `make signoff` | every level to GDS, then the sign-off command on each and the project's checks |
| `make scan-shift-LEVEL`, `make flat-timing`, `make clock-report-LEVEL`, `make ir-share`, `make layout-checks-LEVEL` | the project's checks on the layout |
| `make pilot-loop`, `make reset-check` | the pilot loop latency and the four-state reset check |
| `make equiv-LEVEL`, `make equiv-placed-LEVEL` | the equivalence checker on a netlist |

Only `SIGNOFF PASS` from `signoff run signoff/LEVEL.toml` signs a level off.
