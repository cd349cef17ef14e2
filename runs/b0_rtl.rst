B0 RTL and function checks
==========================

B0 is A0 with the two changes after netlist freeze, edge smoothing in every
segment and the pilot-loss flag in the tracker.
A0's rtl/ and tb/ are unchanged.
B0's RTL changes are two patches in eco/b0/rtl/, applied in name order after
a copy of rtl/ by ``make b0-sources``, which then applies the two testbench
patches of eco/b0/tb/ to a copy of tb/.
Both RTL patches are written from the B0 stepping sections of the plan and the
interface specification, and neither those sections, the model nor the cases
were changed to fit them.

RTL patches
-----------

.. list-table::
   :header-rows: 1

   * - Patch
     - Files
     - Lines added / removed
     - Flops added
   * - ``edge_smoothing.patch``
     - ``ce_smoothing_window``, ``ce_smoothing_sweep``, ``ce_segment``,
       ``ce_segment_registers``
     - 15 / 6
     - 1 a segment (``CONTROL[1]``)
   * - ``pilot_loss.patch``
     - ``ce_tracker_registers``
     - 36 / 4
     - 13 (``LOSS_THRESHOLD`` and ``pilot_loss``)

Edge smoothing changes only the two mask lines of the window: each side's
mask is its own room and the half width, and the other side's room joins in
only while ``symmetric_window`` is set.
The tap count adder and the normalization table are in A0's RTL for every
count from 1 to 7, but A0 only reaches the odd counts, and whether its netlist
kept the even entries was not checked.
The 115 cells that the window gains below are what the layout ECO has to add
either way.
``symmetric_window`` is bit 1 of the existing ``CONTROL`` register. Its flop
at first sat behind that register's clock gate. The layout ECO later moved it
to a flop of its own on the free-running clock, and registered the side flags
of distances 2 and 3 beside the null flags (four flops), because the masks
missed setup on A0's routed segment (run record B0 layout ECOs on the routed
partitions). The figures of this record are from the first form.

The pilot-loss flag and its threshold are plain registers on ``clk_bb`` with
a hold multiplexer, next to the other tracker registers, because the ECO may
add no clock gate to the frozen tree.
The compare takes ``sum_weight`` on ``symbol_done``, the same edge at which
``WEIGHT_SUM`` loads, and the set has priority over a clearing write.
Neither ``ce_tracker`` nor the top changes.

Synthesis
---------

Every level was synthesized from build/b0/rtl/ with the project's synthesis
script and the functional constraints, the same way as ``make synth``.
A0 was synthesized again from the current rtl/ for the comparison, because
the copy in the build folder predated the last RTL change of the segment.
B0's top synthesizes to the same 4,054 cells and 1,770 flops of its own as A0's.

.. list-table::
   :header-rows: 1

   * - Level, unit
     - A0 cells / flops
     - B0 cells / flops
     - Difference
   * - ce_segment, ``u_sweep.u_window``
     - 9,415
     - 9,530
     - +115 cells
   * - ce_segment, ``u_registers``
     - 2,687 / 1,587
     - 2,691 / 1,588
     - +4 cells, +1 flop
   * - ce_segment, total
     - 66,458 / 10,830
     - 66,613 / 10,831
     - +155 cells, +1 flop
   * - ce_tracker, ``u_registers``
     - 248 / 113
     - 298 / 126
     - +50 cells, +13 flops
   * - ce_tracker, total
     - 21,681 / 3,104
     - 21,689 / 3,117
     - +8 cells, +13 flops

The totals also move by up to about 60 cells in units that the patches do
not touch, because synthesis optimizes across unit borders and a changed
netlist settles differently.
The window and register figures are the ones that the layout ECO must add.
Both netlists have the same clock gates as A0's (113 in the segment, 50 in
the tracker).

Function checks
---------------

The three levels were run with scratch sign-off configurations under
build/signoff_b0/, each a copy of the level's A0 configuration with the B0
design file and the B0 netlist, and
``signoff run CONFIG --only design,bench -j 3``.
Every B0 design file runs the nine B0 cases.

.. list-table::
   :header-rows: 1

   * - Run
     - Design
     - Bench
     - Figures
   * - ce_segment-b0
     - 14 of 14
     - 12 of 12
     - ltf_latency 20, symbol 4,095, full_band_ltf_latency 21 cycles
   * - ce_tracker-b0
     - 14 of 14
     - 12 of 12
     - the same
   * - wismar_ce-b0
     - 14 of 14
     - 12 of 12
     - the same
   * - ce_segment (A0, signoff/ce_segment.toml)
     - 14 of 14
     - 15 of 15
     - the same

The B0 cases were also run on A0's RTL with B0's testbench, and all nine fail
there, at the rows of the edge tones (for example ``b0_full_band``, 144
errors, the first at tone 0 of lane 1).

Coverage and mutants
--------------------

The same configurations were then run with
``--only design,bench,coverage,mutants -j 3``.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines / branches (at least 90%)
     - Mutants caught, all / control (at least 26 / 14)
     - Result
   * - ce_segment-b0
     - 97.1 / 96.4%
     - 26 of 30 / 16 of 20
     - pass
   * - ce_tracker-b0
     - 74.4 / 63.3%
     - 22 of 30 / 16 of 20
     - coverage and mutants (all) fail
   * - wismar_ce-b0
     - 88.6 / 84.1%
     - 25 of 30 / 20 of 20
     - coverage and mutants (all) fail

The tracker and the top miss because the B0 design files run the nine B0
cases alone.
A0's ``tracker_sweep`` and ``limits`` cover the reciprocal seed table, the
rotation table and the slope limits, and they cannot run on B0, whose
segments give other rows at the edge tones.
Of the tracker's 91 uncovered points, 51 are in ``ce_reciprocal_seed`` and 26
in ``ce_rotation_table``, and the top's list has the same counts in those two
files and 9 points in the output buffers.
In ``ce_tracker_registers`` only the gain writes and reads are uncovered,
because no B0 case writes the gains, and every line and branch of the
pilot-loss logic is covered.
The eight surviving mutants of the tracker's draw over all logic lie in the
fit solver, the loop filter, the CORDICs and the pilot queue, and the five of
the top's in the output pass, an output buffer, the top registers, a segment
register's reset value and the fit solver.
None lies in the logic of either change.
Both misses stand as they are.
The remedy is B0 versions of A0's cases, ``tracker_sweep``, ``limits`` and
``backpressure`` first, written by the testbench's author from the model at
B0.

Open
----

* The layout ECOs on the routed segment and tracker, with their equivalence
  proofs against build/b0/rtl/.
* B0's sign-off configurations in signoff/, with the A0 limits, a
  ``[frozen]`` table and their own targets. The scratch configurations here
  ran only the function checks.
* The tracker's and the top's coverage and mutant misses above.
* A0's benches were run again only at the segment level.
* The scan shift, the four-state reset check and the pilot loop latency were
  not run on B0.
