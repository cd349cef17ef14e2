Clock trees and routing of every level
======================================

Runs R4 to R9 took every level from placement through the clock tree, global
and detailed routing, fill and GDS, on four threads.
Each level builds with ``make gds-LEVEL``, and ``make views-PARTITION``
writes the abstract and the slow, typical and fast Liberty views of a routed
partition, one corner a session.
The top is placed and routed on those views and merges the partitions' GDS.
A whole build of the three levels, views included, takes about 13 minutes.
The delivered layout is R9 for the partitions, on the RTL of commit f7836b5
and the flow of commit dbb8b0e, and R11 for the top, whose flow changed in
commit 82b4bcd.

The back half of every level follows the tracker's first route (run record
First route of the tracker): the stock repair after the tree is skipped, a
hook reads the SDC again once the tree is built and then repairs setup and
hold, clock wires are estimated on M4 and M5, the tree's skew is bounded at
25 ps and every port that meets logic gets a buffer.

Stage figures
-------------

Setup is at SS and hold at FF, by the flow's own timer: the placement
estimate after the tree, global routes after global routing, and extracted
parasitics after detailed routing.
The figures of sign-off are in the run record Sign-off of every level.

.. list-table:: Segment
   :header-rows: 1

   * - Run
     - Change
     - Placed
     - Tree, repaired
     - Global route
     - Routed, setup / hold
     - Router markers
   * - R4
     - first route
     - -18.8
     - -19.7 / +2.6
     - -16.5 / +10.0
     - -3.2 / +3.5
     - 2
   * - R5
     - banks 0.48 um apart
     - -86.4
     - -21.8 / +1.1
     - -24.8 / +2.3
     - -8.4 / +8.0
     - 0
   * - R7
     - tone input (a7c9c54), SRAM clock on the tree's third level
     - -12.1
     - +15.6 / +10.0
     - +10.3 / +10.0
     - +19.6 / +8.8
     - 0
   * - R7, no advance
     - R7's placement with the SRAM clock pins left to the tree builder
     - -12.1
     - +11.4 / +10.0
     - +10.8 / +10.0
     - +12.9 / +6.8
     - not routed in detail
   * - R8
     - status beat (f7836b5)
     - -88.2
     - -11.5 / -7.7
     - +0.2 / -2.0
     - -1.0 / +3.1
     - 0
   * - R9
     - SRAM clock buffer
     - -88.2
     - +5.5 / +10.0
     - +11.3 / +10.0
     - +18.3 / +8.5
     - 0

.. list-table:: Tracker (R9) and top
   :header-rows: 1

   * - Level
     - Placed
     - Tree, repaired
     - Global route
     - Routed, setup / hold
     - Router markers
   * - ce_tracker
     - +3.7
     - +17.2 / +7.6
     - +4.6 / +10.1
     - +11.8 / +5.4
     - 0
   * - wismar_ce, R9
     - +120.4
     - +7.3 / +9.8
     - +38.1 / +8.0
     - +52.8 / -0.1
     - 0
   * - wismar_ce, R10 (slew margin)
     - +120.2
     - +7.8 / +9.7
     - +44.2 / -0.3
     - +70.5 / -11.1
     - 0
   * - wismar_ce, R11 (hold patch)
     - +120.2
     - +7.8 / +9.7
     - +44.2 / +16.0 after the patch
     - +70.3 / +1.8
     - 0

Banks
-----

R4 stacked each pair of banks edge to edge.
Detailed routing ended with two M4 spacing markers, one at each stack, where
the lowest read pin of the upper bank (``rd_out[0]``) can only be entered next
to the lower bank's obstruction. The router warned that two pins could be
entered only through a routing blockage or too near one, the first
``u_bank_scheduler.gen_bank[1].u_bank.u_macro/rd_out[0]``.

R5 puts the banks of a stack 0.48 um (ten M4 tracks) apart, and routes with
no marker.
The small move changed the placement enough to take placed setup from -18.8
to -86.4 ps, which the repair after the tree recovered.

Tone input
----------

In R5 the five worst routed paths, down to -8.4 ps, ran from ``tone_valid``
through six gates into the tone counter and into the enable of the sample
clock gate.
The port budget counts from the mean clock arrival, while the clock gate is
clocked about 50 ps ahead of the registers.
Commit a7c9c54 counts the tone index from the registered lane, so that a pin
meets only the select and the enable of ``lane_tone``, and lets the sample
flops load every cycle.
The outputs are the same cycle for cycle.
R7 then placed at -12.1 ps and routed at +19.6 ps.

SRAM clock
----------

The tree builder balances the banks' clock pins with the registers, so the
banks get no advance.
Before the tree is built the banks now leave the clock net, and after it they
join the output of the nearest tree buffer of the third level.
The repair then counts 147 hold buffers in front of the 552 bank inputs in
R7, against 330 in the same placement built without the advance, and setup
after routing is +19.6 ps against +12.9 ps.

In R8 the placement moved with the status-beat change, and the nearest
third-level buffer of two banks was a ``BUFx2`` 100 um away.
With both banks on its net it drove 66 fF at a slew of 420 ps, and the
segment routed at -1.0 ps.
R9 gives the banks of each tap a ``BUFx12f`` of their own, placed at the tap.
By the project's clock report on the sign-off parasitics, the banks are then
clocked 68 to 103 ps ahead of the mean register arrival at SS and 16 to 59 ps
at FF, the least for the upper banks.
After routing, hold into the banks keeps 38 ps at FF, the read data's path
into the registers keeps 113 ps, and the write and address paths keep 362 ps
of setup at SS.

The repair still put 325 hold buffers in front of the bank inputs in R9.
The placement estimate gives the 100 um wire from the new buffer to the banks
132 ps at FF, where the extraction gives 70 ps, so the repair saw the banks
clocked late and added buffers, one path of which routing then left with
90 ps of hold to spare.
A buffer next to the banks, or one for each bank, should remove most of them.
That has not been tried.

Top
---

The top's tree balances its own registers against each partition's clock pin
plus the insertion delay in the partition's view (about 300 ps at SS), and
took 19 levels in R9.
Its long wires speed up less from SS to FF than the partitions' buffers, so
at FF its registers are clocked late against the partitions' registers.
About 1,700 paths from partition outputs and from input ports into the top's
registers then miss hold by up to 50 ps after the tree.
The first top build on the R7 views stopped at the repair's default cap of
1,488 buffers and routed at -51.4 ps of hold.
The top now lets the hold repair add up to 60% of its cells, and R9 added
2,507 hold buffers after the tree and 2,018 at global routing.
The top's first global routes overflowed by 88,038 tracks on 14,475 gcell
edges, and the router ended with 3 tracks on 3 edges over their adjusted
capacity, none short of tracks.
The run record Congestion of the top's first global routes maps where this
overflow sat in R13 and why.

Sign-off of R9's top found two pins 1% and 2% over the 320 ps slew limit, a
``u_phasor_stage`` scan input and a ``u_pilot_stage2`` gate input, both at the
end of long wires, and the reset pin's crossing into the synchronizer with no
entry in the configuration.
That run was stopped after 27 minutes, before DRC, LVS and mutants, to
rebuild the top.
R10 repairs slews to 20% under the limits, and the configuration lists the
reset crossing.
In R10 the hold repair at global routing left one endpoint at -0.3 ps
(a scan input fed from ``scan_in[11]``, which the repair reported it could
not bring within its margin), which detailed routing took
to -11.1 ps.
R11 adds a hook after global routing that puts a ``BUFx2`` in front of every
endpoint still under 20 ps of hold whose setup slack is at least 40 ps.
For an output port the buffer goes in front of the port buffer, whose
``dont_touch`` is lifted for the insertion.
It patched 600 endpoints in three rounds, most of them matrix outputs, and
hold after routing is +1.8 ps at FF by the flow's timer.

Not done
--------

* The SRAM clock buffer next to the banks (see above).
* A top tree that leaves its registers early at FF, which would save most of
  the 4,525 hold buffers. Setup at the top has 52.8 ps to spare.
* An ECO stage on a routed database. The hold patch runs before detailed
  routing, inside the flow.
