The top's clock distribution (R13)
==================================

R13 replaces the top's stock clock tree with a trunk designed from the
floorplan (``flow/wismar_ce/clock_trunk.tcl``), and lets hold repair at the top
use the platform's hold buffers.
The RTL is that of commit 86cee2b and the flow that of commit a131541.
The partitions are R13's, with the segment's bank clock buffers of the run
record SRAM clock buffers at the banks.

Cause
-----

R12's tree came from the stock builder, balanced against each partition's
clock pin plus the insertion of its timing view.
It had 19 levels and reached the partition pins at 302 to 352 ps (SS), mostly
over long wires and chains of small buffers, and clocked the top's 1,770
registers at 638 ps (SS), 389 ps (FF).
Those wires track the partitions' buffers badly from SS to FF, so the top's
registers came late at FF against the partitions', and the branches to the
partition pins and to the top's registers split near the root, so on-chip
variation counted on almost the whole of both.
About 1,700 hold ends missed after the tree, and R12 carried 4,402 repair,
600 patch and 175 ECO hold buffers, 5,177 of the top's 10,976 cells.

The ends were read after the tree in a scratch run on R12's placement, hold at
FF under 0 ps by start and end:

.. list-table::
   :header-rows: 1

   * - Start, end
     - Ends
     - Worst (ps)
     - Total (ps)
   * - input pin, top register
     - 239
     - -66.8
     - -12,096
   * - segment, top register
     - 166
     - -24.1
     - -1,890
   * - tracker, top register
     - 21
     - -5.5
     - -45
   * - top register, top register
     - 6
     - -4.9
     - -10

The input pins dominate.
Their budget counts from a reference register at the mean clock arrival, and
the sign-off timer gives a path launched from such a reference no credit for
the clock path it shares with the capture register, so the full 5% of
derate on both clock paths (about 0.1 times the insertion) comes off each
input's hold slack, 39 ps at FF and 64 ps at SS with R12's tree.
A second cause was the repair itself: the platform bars every
fractional-drive cell, the hold buffers ``HB1xp67`` to ``HB4xp67`` among them,
so each input got a chain of ``BUFx2``, about 12 ps a cell at FF.

Design
------

The trunk is built by a script that finds the clock port, the partitions and
their clock pins, and the top's clock sinks by query, before the tree builder
runs:

* The port is on the west edge in the south strip. A chain of ``BUFx16f``
  runs east along the middle of the strip, at most 80 um apart, to the
  tracker's pin in the middle of the die (five stages).
* There it forks: two stages to a node midway between the two western
  segments' pins, two to a node midway between the eastern two, and two that
  stay at the middle for the tracker. Every partition's tap is then the same
  number of stages (eight) from the port, and the two segments of a side the
  same wire from their node.
* One tap a partition. Its net carries the partition's clock pin and the
  top's own sinks nearest to it (clock gates and ungated registers), and the
  tracker's tap also the north strip, whose pilot and phasor stages sit
  between the tracker and the segments. The tree builder then builds one
  tree per tap, and balances the top's registers against the partition's
  insertion from its timing view below the common tap, with the partitions'
  own LVT buffers (``BUFx2`` to ``BUFx24``). The registers behind each clock
  gate get their own tree first, so that the taps' trees count the time
  behind every gate.
* The input stages' clock gates are taken off the taps and hang on a chain
  of nine ``BUFx4`` from the net ahead of their tap, placed at the gates.
  The tree builder leaves that chain as it is, so the tone bus registers are
  clocked ahead of the rest of the top, within the 44.6 ps that sign-off
  allows port registers around the mean. Every ps that they lead by is a ps
  of hold at the tone bus pins. Nine stages were chosen from trials with 8,
  9 and 10 (table below): eight put the first input stage 56 ps ahead of the
  mean at SS, ten left the fourth input stage later than the mean.

Hold repair at the top may use the platform's hold buffers ``HB1xp67`` to
``HB4xp67``: the top's dont-use list names the other fractional-drive cells by
their first letter instead of ``*xp*``.
The repair at global routing, which spent over 1,600 cells on nine ends
whose slack the routes' parasitics had moved under its 10 ps margin, leaves
hold to the patch after it, which puts one ``HB2xp67`` in front of each end
under 8 ps.
The ECO stage after routing now guards every hold end, not only the input
paths, by 8 ps at FF and SS with one ``HB2xp67`` each.

Results
-------

R13's figures are sign-off's, from the whole runs of the clean build of commit
c450f48 (run record Clean sign-off of A0), and the clock report
(``make clock-report-wismar_ce``) on their extraction.
The clean build gave the same layouts as the build in which the flow was
developed.

.. list-table::
   :header-rows: 1

   * - Figure
     - R12
     - R13
   * - Tree levels from the port to a register, top
     - 19 (stock tree)
     - 8 trunk stages to a tap, then 11 or 12 below the taps' nets, the clock
       gate and 2 or 3 behind it
   * - Partition clock pins at SS (ps)
     - 302 to 352
     - 257 (tracker), 273 to 280 (segments)
   * - Top's registers, mean and skew at SS (ps)
     - 638.3, 23.8
     - 527.8, 73.5
   * - Top's registers, mean and skew at FF (ps)
     - 388.6, 25.2
     - 335.5, 36.2
   * - Segments' registers timed flat, mean at SS / FF (ps)
     - 612.0 to 623.3 / 367.7 to 383.0
     - 535.5 to 542.7 / 343.7 to 350.4
   * - Tracker's registers timed flat, mean at SS / FF (ps)
     - 625.3 / 385.3
     - 501.8 / 323.3
   * - Hold cells at the top: repair, patch, ECO
     - 4,402, 600, 175 (5,177)
     - 1,033, 92, 11 (1,136)
   * - Placed cells at the top
     - 10,976
     - 7,193
   * - Setup at SS, hold at FF, top's sign-off (ps)
     - +69.4, +13.0
     - +68.6, +5.6
   * - Port registers' largest distance from the mean (ps, limit 44.6)
     - 13.3
     - 22.4

The top's skew now includes what the tree leaves on purpose: the input
stages lead the rest (by 11 to 26 ps at SS by the estimate after the tree),
and the north strip, whose branch is mostly wire, leads the tracker's
registers at SS and trails them at FF.
At FF the top's registers are 8 to 15 ps ahead of the segments' registers
timed flat, and 12 ps after the tracker's.

Trials
------

The design was judged after the tree, on R9's partitions and R12's placement
(trial runs T2, in a scratch work folder), by the hold repair's cell count and
the ends that failed before it:

.. list-table::
   :header-rows: 1

   * - Trial
     - Hold cells at the tree's repair
     - Note
   * - stock tree, ``BUFx2`` (R12's setting)
     - 4,402 over the whole flow
     - 239 input ends at -66.8 ps (FF) and -100.3 ps (SS) before repair
   * - stock tree, hold buffers free
     - 1,347
     - the same ends, fewer cells each
   * - trunk and taps, hold buffers free
     - 1,373
     - segment-to-top ends all met (166 before); input ends unchanged
   * - trunk, taps and input stages on 8, 9 or 10 stages
     - 1,144, 1,139, 1,296
     - input stages 56, 36 and 19 ps ahead of the mean at SS
   * - the same at global routing, stock repair to a 10 ps margin
     - 1,709 more
     - 106 ends a few ps under the margin after the routes' parasitics
   * - the same, hold left to the patch after global routing
     - 50 patch cells
     - 1,121 hold cells in all

Not checked
-----------

* The ECO stage's guard is a constant (8 ps, the gap seen between the
  flow's timing and sign-off's on R11). The stage does not measure the
  offset between the top's own registers and the mean over all registers.
  On R13 the top's registers are 9 ps (SS) and 11 ps (FF) ahead of that mean
  (clock report, registers timed flat), which favours hold at the inputs in
  flat timing, so no term for it was added; a layout in which they trail the
  mean would need one.
* The north strip's branch is mostly wire and does not track the tracker
  across corners (it leads at SS, trails by up to 16 ps at FF). Its paths
  meet hold with the repair's cells.
* 145 of the 254 buffers that the tree builder made are SLVT in the final
  netlist, although the builder was given LVT cells only, so a later step
  swapped them. The trunk and the input stages' chains are LVT. Where the
  swap happens was not traced.

After the outline change (R15)
------------------------------

With the segment's outline fixed at 131.06 x 259.95 um, every level was laid
out again. The clock report of R15 gives the top's 1,770 registers a mean of
538.1 ps (SS) and 341.5 ps (FF), with 62.6 and 44.1 ps of skew, and each
partition's registers 10 to 21 ps (SS) and 9 to 17 ps (FF) after them.
Sign-off's largest port register offset is 34.5 ps, at the top's input stage
2 (at most 44.6 ps). The top's hold cells rose to 1,431 (1,244 from the
repair after the tree, 109 from the patch, 78 from the ECO stage), over the
target of 1,294. Setup is +62.9 ps and hold +4.3 ps at the top's sign-off,
and flat timing passes (hold +4.34 ps at FF). The extra cells are traced in
the run record The top's hold cells (R16).
