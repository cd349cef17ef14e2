Runs
====

Each row is a run that decided something. Timing after placement uses ideal
clocks with setup at SS and hold at FF, 27 ps and 8 ps of uncertainty and 5%
OCV. R3's figures are the sign-off command's, and from R4 on they are the
flow's own after routing, with extracted parasitics.

From R4 on, overflow and area are read from each run's build log:

* Overflow is the count of gcell edges over their adjusted capacity in the
  last figure that global routing printed over its iterations, before the
  repairs reroute nets incrementally. Free tracks means that none of those
  edges was short of tracks. In R4, R5, R7 and R9's top, the congestion
  report that closes the pass shows no edge over capacity.
* Area is the die outline from the floorplan check, followed by the area of
  every cell but fill in the final report's cell count. Taps and SRAMs are
  included, and at the top the partitions are too.

R3's overflow also counts the repair's incremental routing, and its cell area
is the sign-off command's, without taps.
R12 rerouted only the 325 nets of its ECO, incrementally, and the router
stored no congestion marker for them. Its outline is R11's.
R7's and R8's area cells also give the hold buffers in front of the SRAM
inputs.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - S1
     - before 8bf6490, LANES = 2
     - ce_segment
     - synthesis
     - not placed
     - not placed
     - not placed
     - none
     - none
     - 86,368 cells
     - First synthesis and the choice of LANES
   * - S2
     - 009d0b5, LANES = 2
     - all
     - synthesis
     - not placed
     - not placed
     - not placed
     - none
     - none
     - 69,169 / 21,681 / 4,049 cells
     - First synthesis and the choice of LANES
   * - P1
     - 009d0b5, LANES = 2
     - ce_segment
     - placement
     - -77.8
     - -1,695
     - -12.6
     - none
     - none
     - 34,900 um2 die
     - First placement of every level
   * - P1
     - 009d0b5
     - ce_tracker
     - placement
     - -3.7
     - -5.9
     - -10.6
     - none
     - none
     - 5,783 um2 die
     - First placement of every level
   * - P1
     - 009d0b5
     - wismar_ce
     - placement
     - -540.9
     - -2,920
     - -7.9
     - none
     - none
     - 176,740 um2 die
     - First placement of every level
   * - T1
     - 009d0b5 with LANES = 1
     - ce_segment
     - placement
     - -144.6
     - -3,579
     - -12.7
     - none
     - none
     - 66,211 cells
     - Segment timing after placement
   * - S3
     - 7950fce, LANES = 1
     - all
     - synthesis
     - not placed
     - not placed
     - not placed
     - none
     - none
     - 66,569 / 21,681 / 4,049 cells
     - First synthesis and the choice of LANES
   * - P2
     - 7950fce
     - ce_segment
     - placement
     - -18.8
     - -102
     - -10.6
     - none
     - none
     - 132.63 x 263.11 um, 49.7% placed
     - Segment timing after placement
   * - P2
     - 7950fce
     - ce_tracker
     - placement
     - +3.7
     - 0
     - -9.9
     - none
     - none
     - 21.98 x 263.11 um, 65.2% placed
     - Segment timing after placement
   * - P2
     - 7950fce
     - wismar_ce
     - placement
     - +58.5
     - 0
     - -8.4
     - none
     - none
     - 594.54 x 297.27 um
     - Segment timing after placement

   * - R3
     - 7950fce
     - ce_tracker
     - routing, GDS, whole sign-off
     - +14.7
     - 0
     - +7.4
     - 2 gcell edges, free tracks
     - 0 router markers
     - 3,548 um2 cells
     - First route of the tracker
   * - R4
     - 4dbd2ea
     - ce_segment
     - routing, GDS
     - -3.2
     - -3.2
     - +3.5
     - 1 gcell edge
     - 2 router markers
     - 131.23 x 260.30 um, 17,346 um2 cells
     - Clock trees and routing of every level
   * - R5
     - 4dbd2ea
     - ce_segment
     - routing, GDS
     - -8.4
     - -31.0
     - +8.0
     - 2 gcell edges, free tracks
     - 0
     - 131.23 x 260.30 um, 17,326 um2 cells
     - Clock trees and routing of every level
   * - R6
     - 4dbd2ea
     - wismar_ce
     - routing, GDS without the partitions
     - +77.7
     - 0
     - +5.5
     - 3 gcell edges, free tracks
     - 0
     - 589.14 x 294.57 um, 143,797 um2 cells with the partitions
     - Clock trees and routing of every level
   * - R7
     - a7c9c54
     - ce_segment
     - routing, GDS
     - +19.6
     - 0
     - +8.8
     - 2 gcell edges, free tracks
     - 0
     - 131.23 x 260.30 um, 17,327 um2 cells, 147 SRAM hold buffers
     - Clock trees and routing of every level
   * - R8
     - f7836b5
     - ce_segment
     - routing, GDS
     - -1.0
     - -2.3
     - +3.1
     - 13 gcell edges, free tracks
     - 0
     - 131.06 x 259.95 um, 17,988 um2 cells, 93 SRAM hold buffers
     - Clock trees and routing of every level
   * - R9
     - f7836b5
     - ce_segment
     - routing, GDS, whole sign-off
     - +18.3
     - 0
     - +8.5
     - 1 gcell edge, free tracks
     - 0
     - 131.06 x 259.95 um, 17,324 um2 cells
     - Clock trees and routing of every level
   * - R9
     - f7836b5
     - ce_tracker
     - routing, GDS, whole sign-off
     - +11.8
     - 0
     - +5.4
     - 4 gcell edges, free tracks
     - 0
     - 22.25 x 259.95 um, 3,622 um2 cells
     - Clock trees and routing of every level
   * - R9
     - f7836b5
     - wismar_ce
     - routing, GDS, sign-off stopped
     - +52.8
     - 0
     - -0.1
     - 3 gcell edges, free tracks
     - 0
     - 588.06 x 294.03 um, 143,535 um2 cells with the partitions
     - Clock trees and routing of every level
   * - R10
     - f7836b5
     - wismar_ce
     - routing, GDS
     - +70.5
     - 0
     - -11.1
     - 1 gcell edge, free tracks
     - 0
     - 588.06 x 294.03 um, 143,519 um2 cells with the partitions
     - Clock trees and routing of every level
   * - R11
     - f7836b5
     - wismar_ce
     - routing, GDS, whole sign-off
     - +70.3
     - 0
     - +1.8
     - 1 gcell edge, free tracks
     - 0
     - 588.06 x 294.03 um, 143,562 um2 cells with the partitions
     - Clock trees and routing of every level
   * - R12
     - f7836b5
     - wismar_ce
     - ECO on R11's routed layout, GDS, whole sign-off (pass)
     - +59.6
     - 0
     - +12.8
     - none in the ECO's reroute
     - 0
     - 588.06 x 294.03 um, 143,575 um2 cells with the partitions
     - ECO on the top's routed layout
   * - T2
     - f7836b5
     - wismar_ce
     - clock tree trials on R12's placement and R9's views, one run to GDS
     - not routed
     - not routed
     - see record
     - not routed
     - not routed
     - hold cells 1,121 to 1,373 a trial
     - The top's clock distribution
   * - T3
     - f7836b5
     - ce_segment
     - routing, GDS, sign-off slack and electrical
     - +17.0
     - 0
     - +9.3
     - 1 gcell edge, free tracks
     - 0
     - 75,869 cells, 17,152 um2; 0 SRAM hold buffers
     - SRAM clock buffers at the banks
   * - T4
     - f7836b5
     - all
     - sign-off power and IR drop on R9 and R12 with feed points
     - not rerun
     - not rerun
     - not rerun
     - not rerun
     - not rerun
     - as R9 and R12
     - IR drop fed where the levels connect
   * - R13
     - 86cee2b
     - ce_segment
     - clean build, GDS, whole sign-off (FAIL: die-area goal)
     - +24.2
     - 0
     - +7.9
     - 9 gcell edges, free tracks
     - 0
     - 131.18 x 260.20 um, 17,186 um2 cells; 70 SRAM hold buffers
     - Clean sign-off of A0
   * - R13
     - 86cee2b
     - ce_tracker
     - clean build, GDS, whole sign-off (PASS)
     - +9.0
     - 0
     - +5.0
     - 1 gcell edge, free tracks
     - 0
     - 5,775 um2 die, 3,606 um2 cells
     - Clean sign-off of A0
   * - R13
     - 86cee2b
     - wismar_ce
     - clean build with the ECO stage, GDS, whole sign-off (FAIL: die-area goal, levels)
     - +54.3
     - 0
     - +8.0
     - 3 gcell edges, free tracks; map in the record
     - 0
     - 588.60 x 294.30 um, 143,513 um2 cells with the partitions; 1,136 hold cells
     - Clean sign-off of A0; The top's clock distribution; Congestion of the top's first global routes
   * - B0-1
     - fc99f3d with the B0 patches
     - ce_tracker
     - B0 ECO on R13's routed layout, GDS, sign-off of six checks (pass)
     - +3.9
     - 0
     - +1.9
     - none in the ECO's reroute
     - 0
     - 22.25 x 259.95 um, 3,617 um2 cells
     - B0 layout ECOs on the routed partitions
   * - R14
     - 86cee2b
     - all
     - clean build, GDS, whole sign-off with the fixed segment outline (partitions PASS, top FAIL: slew on one scan enable net; stopped in the top's DRC)
     - as R15
     - as R15
     - as R15
     - as R15
     - as R15
     - as R15, but for one ``HB1xp67`` at the top
     - Clean sign-off of A0
   * - R15
     - 86cee2b
     - ce_segment
     - clean build, GDS, whole sign-off (PASS)
     - +14.4
     - 0
     - +7.9
     - 2 gcell edges, free tracks
     - 0
     - 131.06 x 259.95 um, 17,225 um2 cells; 13 SRAM hold buffers
     - Clean sign-off of A0
   * - R15
     - 86cee2b
     - ce_tracker
     - clean build, GDS, whole sign-off (PASS)
     - +4.2
     - 0
     - +9.2
     - 1 gcell edge, free tracks
     - 0
     - 22.25 x 259.95 um, 3,615 um2 cells
     - Clean sign-off of A0
   * - R15
     - 86cee2b
     - wismar_ce
     - clean build with the ECO stage and its slew guard, GDS, whole sign-off (PASS)
     - +52.7
     - 0
     - +8.0
     - 1 gcell edge, free tracks
     - 0
     - 588.06 x 294.03 um, 143,287 um2 cells with the partitions; 1,431 hold cells
     - Clean sign-off of A0
   * - B0-2
     - 86cee2b with the B0 patches
     - ce_tracker
     - B0 ECO on R14's routed layout (the same as R15's), GDS, whole sign-off (FAIL: equiv, two product bits undecided, listed as a tool row)
     - +4.8
     - 0
     - +6.0
     - none in the ECO's reroute
     - 0
     - 22.25 x 259.95 um, 3,627 um2 cells
     - B0 layout ECOs on the routed partitions
   * - R16
     - 86cee2b
     - wismar_ce
     - the top alone on R15's partitions, with the input stages' own chains and the measured ECO guard, GDS, whole sign-off (PASS)
     - +45.4
     - 0
     - +5.2
     - 3 gcell edges, free tracks
     - 0
     - 588.06 x 294.03 um, 143,267 um2 cells with the partitions; 1,205 hold cells
     - The top's hold cells
   * - B0-3
     - 86cee2b with the B0 patches
     - ce_segment
     - B0 ECO on R15's routed segment with the side flags registered, GDS, whole sign-off (OPEN: equiv, 191 registers undecided, listed as a tool row; setup +1.2 ps at sign-off)
     - -7.8
     - -8.7
     - +8.9
     - none in the ECO's reroute
     - 0
     - 131.06 x 259.95 um, 17,254 um2 cells
     - B0 layout ECOs on the routed partitions
   * - B0-4
     - 86cee2b with the B0 patches
     - ce_tracker, wismar_ce
     - the tracker's B0 ECO rebuilt on R15's tracker, and the top's B0 variant on R16's top with B0-3's and B0-4's partitions, GDS, whole sign-off of both (OPEN: equiv of the tracker, listed; the top open on its partitions)
     - +4.7 (tracker), +45.5 (top)
     - 0
     - +6.0 (tracker), +5.2 (top)
     - none in the ECO's reroute; the top's ECO stage made no edit
     - 0
     - 22.25 x 259.95 um, 3,627 um2 cells; 588.06 x 294.03 um, 143,267 um2 cells with the partitions
     - B0 at the top
   * - R17
     - 86cee2b
     - ce_segment
     - clean build of both revisions from commit 0da5eaa, GDS, whole sign-off and release run (PASS)
     - +14.4
     - 0
     - +7.9
     - 2 gcell edges, free tracks
     - 0
     - 131.06 x 259.95 um, 17,225 um2 cells; 13 SRAM hold buffers
     - Clean build of both revisions
   * - R17
     - 86cee2b
     - ce_tracker
     - as above (PASS)
     - +4.2
     - 0
     - +9.2
     - 1 gcell edge, free tracks
     - 0
     - 22.25 x 259.95 um, 3,615 um2 cells
     - Clean build of both revisions
   * - R17
     - 86cee2b
     - wismar_ce
     - as above, with the ECO stage (PASS)
     - +45.4
     - 0
     - +5.2
     - 3 gcell edges, free tracks
     - 0
     - 588.06 x 294.03 um, 143,267 um2 cells with the partitions; 1,205 hold cells
     - Clean build of both revisions
   * - R17
     - 86cee2b with the B0 patches
     - ce_segment, ce_tracker (B0)
     - B0 ECOs on R17's A0 layouts, GDS, whole sign-off (OPEN: equiv, listed) and release run (FAIL: equiv, listed)
     - -7.8 (segment), +4.6 (tracker)
     - -8.7, 0
     - +8.9, +6.0
     - none in the ECO's reroute
     - 0
     - 17,254 um2 and 3,628 um2 cells; 393 and 118 ECO cells
     - Clean build of both revisions
   * - R17
     - 86cee2b
     - wismar_ce (B0)
     - the top's B0 variant on R17's A0 top, GDS, whole sign-off (killed for want of memory, run again: OPEN, levels) and release run (FAIL, levels)
     - +45.5
     - 0
     - +5.2
     - none; the ECO stage made no edit
     - 0
     - 143,267 um2 cells with the partitions
     - Clean build of both revisions
   * - B0-5
     - 86cee2b with the B0 patches
     - ce_segment, ce_tracker (B0)
     - B0 ECOs on R17's A0 layouts with the patch's cones from B0's aligned synthesis, GDS, sign-off's equiv, frozen and slack only (segment FAIL: setup; equiv PASS on both); timing columns are sign-off's
     - -12.3 (segment), +12.5 (tracker)
     - not read
     - +8.5, +6.4
     - not read
     - not run
     - 393 and 138 ECO cells
     - B0's aligned synthesis
   * - B0-6
     - 86cee2b with the B0 patches
     - ce_segment, ce_tracker (B0)
     - R17's B0 ECOs built again, GDS, sign-off's equiv (against the aligned synthesis), frozen and slack only (PASS); timing columns are sign-off's
     - +1.2 (segment), +13.0 (tracker)
     - not read
     - +8.5, +6.3
     - not read
     - not run
     - patches as R17's (393 and 118 ECO cells there)
     - B0's aligned synthesis
   * - R20
     - 86cee2b
     - ce_segment, ce_tracker, wismar_ce
     - release 1.0: clean build of both revisions from commit f7384a1, GDS, whole sign-off and release run (PASS); timing columns are sign-off's
     - +21.7, +12.7, +55.4
     - 0
     - +8.2, +8.6, +3.7
     - not read
     - 0
     - 34,069, 5,783 and 172,907 um2 die; 1,205 hold cells at the top
     - Release 1.0 (R20)
   * - R20
     - 86cee2b with the B0 patches
     - ce_segment, ce_tracker, wismar_ce (B0)
     - as above, B0's ECOs on R20's A0 layouts and the top's B0 variant (PASS); timing columns are sign-off's
     - +1.2, +13.0, +55.3
     - 0
     - +8.5, +6.3, +3.7
     - not read
     - 0
     - 393, 118 and 0 ECO cells
     - Release 1.0 (R20)
   * - R21
     - 86cee2b with A1's patches (98ee49c)
     - ce_segment, ce_tracker, wismar_ce (A1)
     - A1 laid out anew on A0's outlines, GDS, whole sign-off with --record (PASS on every level) and the project's scripts (the tracker's utilization fails); timing columns are sign-off's
     - +18.2, +11.4, +66.0
     - 0
     - +7.9, +8.3, +2.9
     - not read
     - 0
     - 34,069, 5,783 and 172,907 um2 die; tracker 60.91% of its core
     - A1 and the first B1 ECOs
   * - B1-1
     - A1's first patches with the B0 patches
     - ce_segment (B1)
     - B0's ECO on the first A1 segment layout, stopped by the cell limit
     - -57.1 (flow, after the stage's repair)
     - not read
     - not read
     - not read
     - not run
     - 433 ECO cells against 400
     - A1 and the first B1 ECOs
   * - B1-2
     - 98ee49c with the B0 patches
     - ce_segment, ce_tracker (B1)
     - B0's ECOs on R21's layouts: the segment's patch over the cell limit before placement, the tracker's built
     - tracker -3.2 (flow)
     - not read
     - not read
     - not read
     - not run
     - segment 509 cells against 400; tracker 135 cells
     - A1 and the first B1 ECOs
   * - T5
     - A1's patches, not committed rules
     - ce_segment (A1)
     - A1's segment as an ECO on A0's routed segment, stopped in the ECO stage
     - -143.4 (flow, after the stage's repair)
     - -1,570.7
     - not read
     - not read
     - not run
     - 122 cells and 4 flops in the patch
     - A1 and the first B1 ECOs
   * - T6
     - bed9ded's sources, trial settings
     - ce_segment (A1, B1)
     - A1's segment ECO on A0's routed segment in four settings of the patch and the repair (T6-1 to T6-4), routed; B1's ECO on T6-4
     - A1 -29.7, -1.2, -26.6, +12.5; B1 -23.6 (flow)
     - A1 -41.5 (T6-1); B1 -170.3
     - A1 +8.0 (T6-1); B1 +8.8
     - not read
     - 0
     - A1 157, 139, 149, 187 cells; B1 385 cells
     - A1 and the first B1 ECOs
   * - T7
     - bed9ded
     - ce_segment (A1, B1)
     - A1's segment ECO on A0's with the nets nearest the registers and a buffering repair, B1's ECO on it, routed; sign-off's slack check on both
     - A1 +13.2, B1 -7.3 and -6.6 (flow); sign-off A1 +21.6, B1 -0.15 and +0.29
     - B1 -10.8, -10.5
     - A1 +7.9, B1 +8.9 (flow); sign-off A1 +8.2, B1 +8.5
     - not read
     - 0
     - A1 162 cells, B1 396 cells
     - A1 and the first B1 ECOs
   * - T8
     - bed9ded's sources, trial settings
     - ce_segment (A1, B1)
     - A1's segment ECO with the first nets found and a buffering repair, B1's ECO on it, routed
     - A1 +10.9, B1 -45.0 (flow)
     - B1 -803.7
     - A1 +7.9, B1 +8.6
     - not read
     - 0
     - A1 194 cells, B1 385 cells
     - A1 and the first B1 ECOs
   * - T9
     - bed9ded's sources, trial settings
     - ce_segment (B1)
     - B1's ECO on T7's A1 segment with gate cloning, a 120 or 150 ps transition limit, a buffering pass, a 100 ps swap margin
     - -7.3, over the limit, over the limit, -6.6, -6.6 (flow)
     - not read
     - not read
     - not read
     - 0 where routed
     - 396 cells; 135 and 89 buffers over the limit
     - A1 and the first B1 ECOs
   * - R22
     - bed9ded, fresh clone
     - ce_segment, ce_tracker (A1)
     - ``make signoff-a1b1``, stopped after 12 min: the tracker's floorplan placed A1's segment anew and emptied its ECO
     - not read
     - not read
     - not read
     - not read
     - not run
     - not read
     - A1 and the first B1 ECOs
   * - R23
     - 8705702, fresh clone
     - ce_segment, ce_tracker (A1)
     - ``make signoff-a1b1``: A1's segment as an ECO on A0's, sign-off FAIL (equiv, rtl: 152 and 151 registers differ), tracker PASS; stopped
     - segment +13.2 (flow), tracker +11.4 (sign-off)
     - 0
     - segment +7.9 (flow), tracker +8.3 (sign-off)
     - not read
     - 0
     - segment 162 ECO cells
     - A1 and the first B1 ECOs
   * - R24
     - 4a0eaea, fresh clone
     - ce_segment, ce_tracker, wismar_ce (A1)
     - ``make signoff-a1 RELEASE=1``, the top's release run and ``make handoff-a1``: A1 laid out anew, PASS on every sign-off and release run, scripts pass but the tracker's utilization; timing columns are sign-off's
     - +18.2, +11.4, +66.0
     - 0
     - +7.9, +8.3, +2.9
     - not read
     - 0
     - 34,069, 5,783 and 172,907 um2 die; tracker 60.91% of its core
     - A1 and the first B1 ECOs
   * - R25
     - 64c49a9, working checkout, empty build folder on a new machine
     - ce_segment, ce_tracker, wismar_ce (A1)
     - ``make signoff-a1 RELEASE=1``: PASS on every sign-off run with R24's setup and hold, scripts pass but the tracker's utilization; timing columns are sign-off's; the figures it wrote to ``runs/signoff.csv`` were not committed
     - +18.2, +11.4, +66.0
     - 0
     - +7.9, +8.3, +2.9
     - not read
     - 0
     - as R24
     - A1 and the first B1 ECOs
   * - B1-3, B1-4
     - 8f3bc49's patch options on R25's segment
     - ce_segment (B1)
     - B0's segment ECO with the shorter copies of the mask branches and the spliced read multiplexer, without and with the nets nearest the registers; stopped by the cell limit after the stage's repair
     - -81.1, -71.3 (flow)
     - not read
     - not read
     - not read
     - not run
     - patch 376 cells, stage 444 and 436 against 400
     - A1 and the first B1 ECOs
   * - B1-7
     - as B1-4, trial settings
     - ce_segment (B1)
     - B1-4's patch with a buffering repair and swaps under 60 ps, stopped by the cell limit
     - -21.3 (flow)
     - not read
     - not read
     - not read
     - not run
     - 617 cells against 400
     - A1 and the first B1 ECOs
   * - B1-5
     - as B1-4, trial tree
     - ce_segment (A1, B1)
     - A1's segment laid out with a 50 ps setup margin in its repair, B1's patch on it over the cell limit
     - not read
     - not read
     - not read
     - not read
     - not run
     - patch 429 cells
     - A1 and the first B1 ECOs
   * - T10
     - 64c49a9 with A0's tracker flow, trial tree
     - ce_tracker, wismar_ce (A1)
     - A1's tracker at 58% utilization and the top on it, routed
     - not read
     - not read
     - not read
     - not read
     - not run
     - tracker die 6,050 um2 against its limit of 5,790
     - A1 and the first B1 ECOs
   * - B1-6
     - 3fd041d on R25's tracker
     - ce_tracker (B1)
     - B0's tracker ECO with the new flops at their clock leaves, whole sign-off PASS (28 checks)
     - +4.4 (sign-off)
     - 0
     - +8.1 (sign-off)
     - not read
     - 0
     - 131 cells added
     - A1 and the first B1 ECOs
   * - R26
     - 833f87e (A1), 3484183 (B1), fresh clone, one build folder
     - ce_segment, ce_tracker, wismar_ce (A1, B1)
     - ``make signoff-a1b1 RELEASE=1``, then ``make signoff-b1``, ``make handoff-a1`` and ``make handoff-b1``: A1 PASS on every sign-off and release run, scripts pass but the tracker's utilization; B1's tracker PASS, segment FAIL (slack, goals), top FAIL (slack: the segments' minimum period; levels); timing columns are sign-off's
     - A1 +15.7, +11.4, +76.4; B1 -67.8, +4.4, +76.1 (own paths)
     - B1 segment -1,866
     - A1 +4.5, +8.3, +2.3; B1 +1.5, +8.1, +2.3
     - not read
     - 0
     - A1 as R24; B1 segment 588 ECO cells, tracker 131
     - Release 1.1 (R26)
   * - T13
     - working build, 74340b7 and the proof of eco_patch.py
     - ce_segment (A1)
     - A1's mend as a proved ECO on A0's routed segment: 197 cells and 7 flops in the patch; sign-off's slack, equiv, rtl and frozen checks pass
     - +21.3 (sign-off)
     - 0
     - +6.5 (sign-off)
     - not read
     - 0
     - 256 cells added
     - A1 and B1 as proved ECOs on A0 and B0
   * - T14
     - working build, as T13
     - ce_segment (B1)
     - B0's patch on T13's A1 segment (flow -27.1 ps, 385 cells), and the mend on B0's routed segment: sign-off's slack, equiv and rtl checks pass
     - +0.7 (sign-off, the mend on B0's)
     - 0
     - +5.5 (sign-off)
     - not read
     - 0
     - 372 cells added
     - A1 and B1 as proved ECOs on A0 and B0
   * - R27
     - bd4b05b, fresh clone, empty build folder; B1 after bba4456 in the same folder
     - ce_segment, ce_tracker, wismar_ce (A1); ce_segment, ce_tracker (B1); B0's segment
     - ``make signoff``: A1's segment and tracker PASS on sign-off and release runs, A1's top FAIL (electrical, port_buffers); B1's part stopped at its segment's rule; after bba4456, B1's segment, B1's tracker and B0's segment PASS; B1's top run started early (power and ir not run); timing columns are sign-off's
     - A1 +21.3, +11.4, +58.9; B1 +0.7, +4.4
     - 0
     - A1 +6.5, +8.3, +1.1; B1 +5.5, +8.1
     - not read
     - 0
     - A1 segment 256 ECO cells; B1 segment 372 on B0's (B0's 393 on A0's), tracker 131
     - A1 and B1 as proved ECOs on A0 and B0

The pictures of P2 are ``wismar_ce_placed.png``, ``ce_segment_placed.png``
and ``ce_tracker_placed.png`` in this folder, and the routed ones are
``wismar_ce_routed.png`` (R17), ``ce_segment_routed.png`` and
``ce_tracker_routed.png`` (R15), all drawn by ``scripts/layout_picture.py``.
From R4 on the timing columns are the flow's own figures after routing, with
extracted parasitics; the sign-off figures of R9 and R12 are in the run record
Sign-off of every level.
