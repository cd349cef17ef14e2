The top's hold cells (R16)
==========================

R16 lays out the top again on R15's partitions (commit d5b2c83, RTL of commit
86cee2b), with three changes to the top's flow: one delay chain for each of
the input stages' clock gates, an ECO stage that times the base layout on
sign-off's extraction and takes its hold guard from clock offsets measured on
that layout, and no margin in the hold patch after global routing.
The top was built with ``make build/pnr/wismar_ce/final.gds`` on four threads
and signed off with ``make signoff-wismar_ce SIGNOFF_JOBS_wismar_ce=5``.
The placement is R15's, so every difference below comes from the clock tree
stage on.

Cause
-----

We grouped every hold cell of R13's and R15's final tops by the worst hold
path through it at either corner, by the kind of its start and its end.
R13 was rebuilt from commit c450f48 in a scratch folder, and came out with its
record's 1,033, 92 and 11 cells.

.. list-table::
   :header-rows: 1

   * - Start, end
     - R13
     - R15
     - R16
   * - input pin, top register
     - 426
     - 552
     - 435
   * - segment, top register
     - 54
     - 121
     - 113
   * - tracker, top register
     - 162
     - 158
     - 149
   * - top register, top register
     - 423
     - 463
     - 384
   * - top register, output pin
     - 71
     - 135
     - 124
   * - input pin, partition
     - 0
     - 2
     - 0
   * - all
     - 1,136
     - 1,431
     - 1,205

The input ends took 126 of R15's 295 extra cells.
The trunk script hangs each input stage's clock gate on a delay chain from
the branch ahead of the nearest partition's tap, one chain per tap.
With the new outline, input stage 3's gate (x = 442 um) lay 64 um from segment
2's clock pin and 74 um from segment 3's, so stages 2 and 3 shared segment 2's
chain.
The chain stood at stage 3's gate, and the tree builder reached stage 2's gate,
82 um away, with two more buffers.
Stage 2's clock after the tree, at SS (late)::

      522.77 ^ clock_early_u_segment2_9/Y (BUFx4_ASAP7_75t_L)
      560.83 ^ clkbuf_0_clock_early_u_segment2_9_net/Y (BUFx12_ASAP7_75t_L)
      587.03 ^ clkbuf_leaf_0_clock_early_u_segment2_9_net/Y (BUFx12f_ASAP7_75t_L)
      618.90 ^ u_input_stage2.u_data_gate.u_cell/GCLK (ICGx1_ASAP7_75t_L)
      652.91 ^ u_input_stage2.tone_rx1_q[11]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      -96.86   slack (VIOLATED)

The tone registers of lanes 2 and 3 missed hold by up to 87 ps at SS after the
tree (R13: 44 and 50 ps) and took 273 repair cells (R13: 207).
The ECO stage then added 64 cells on input ends, 34 of them at lane 1.

The patch after global routing and the ECO stage add cells by margin rather
than by miss.
The repair after the tree leaves each end 5 ps over by the placement's
estimate, the patch then gave one cell to every end under 8 ps at global
routing, and the ECO stage to every end under 8 ps on the router's
extraction.
That extraction is not sign-off's: on R15's top the worst hold end at FF
(``u_phasor_stage.out_start_q[51]``) reads 10.58 ps on it and 4.36 ps on
sign-off's, with the same timer.

Fix
---

* ``flow/wismar_ce/clock_trunk.tcl`` gives each early gate its own chain of
  nine ``BUFx4``, placed at the gate, so the chain's last buffer drives that
  gate alone.
  After the tree, the worst input ends at SS are -61.7, -33.3, -33.2 and
  -40.5 ps for lanes 0 to 3 (R15: -61.0, -32.6, -87.1, -86.0), and the repair
  puts 104, 101, 104 and 105 cells on them.
  The repair's cells fell from 1,247 to 1,175 with the placement unchanged.
* The ECO stage first measures the base layout.
  OpenROAD extracts it as sign-off does (``flow/eco/extract.tcl``), and on R15
  that SPEF equals sign-off's but for its date line.
  A flat session (``flow/eco/clock_offsets.tcl``) then reads the top with the
  partitions' routed netlists and extractions and gives the mean clock
  arrival at the top's 1,770 registers and at all 48,194, at each corner.
  The edit (``flow/eco/wismar_ce.tcl``) judges every end on both
  extractions, the router's, which the flow's final report reads, and
  sign-off's.
  Input ends take the amount by which the top's registers trail the flat
  mean as their guard, where it is positive, since flat timing counts their
  budgets from that mean.
  Every other end has a guard of 0.
* The patch after global routing (``HOLD_PATCH_MARGIN``) now mends only the
  ends that miss there, and leaves the ends that detailed routing takes under
  zero to the ECO stage.
  With the per-gate chains and the old 8 ps, the patch put in 197 cells,
  about 175 of them on ends that met at global routing.

The clock offsets measured by the ECO stage (own registers less all
registers, in ps):

.. list-table::
   :header-rows: 1

   * - Layout
     - SS
     - FF
   * - R15, base layout
     - +2.08
     - -1.64
   * - R16, base layout
     - -2.49
     - -4.63

R16's registers lead the flat mean at both corners, so the input guard is 0.
The ECO stage found 7 ends under 0, on either extraction, and added 8 cells.

Results
-------

Sign-off's figures are from its whole run on R16
(``SIGNOFF PASS wismar_ce: 28 passed``, 1 hour 50 minutes on 5 jobs, 11.8 GB
at the most), R15's from the clean build (run record Clean sign-off of A0).
Flat timing, the clock report, the IR share, the scan shift and the layout
checks were run on R16's sign-off run and R15's partition runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - R15
     - R16
   * - Hold cells at the top: repair, patch, ECO (target under 1,294)
     - 1,244, 109, 78 (1,431)
     - 1,175, 22, 8 (1,205)
   * - Placed cells at the top
     - 7,392
     - 7,173
   * - Flow's final report after the ECO: setup at SS, hold at FF / SS (ps)
     - +52.7, +8.0 / +20.7
     - +45.4, +5.2 / +20.0
   * - Setup at SS, sign-off (ps)
     - +62.9
     - +55.4
   * - Hold at FF / SS, sign-off (ps)
     - +4.3 / +19.8
     - +3.7 / +17.4
   * - Flat timing: setup at SS, hold at FF / SS (ps)
     - +12.68, +4.34 / +19.84
     - +12.68, +3.65 / +17.39
   * - Port registers' largest distance from the mean, sign-off (ps, limit 44.6)
     - 34.5
     - 16.1
   * - Clock skew, sign-off (ps)
     - 62.7
     - 44.7
   * - Top's registers, mean and skew at SS / FF (clock report, ps)
     - 538.1, 62.6 / 341.5, 44.1
     - 534.9, 43.8 / 339.4, 40.4
   * - IR drop with the segment, VDD / VSS (%, limit 3)
     - 1.72 / 1.76
     - 1.72 / 1.76
   * - SLVT share at the top
     - 5.1%
     - 3.2%

The worst hold path, at FF in both the top's sign-off and flat timing, is now
a scan path inside an output buffer
(``u_output_buffer2.g_ring[0].beat[33]`` to ``g_ring[2].beat[30]``).
The scan shift passes through all 12 chains (longest 5,415 flops), and the
layout checks pass (43 of 43).
With a comment added to the top's configuration afterwards, the top was built
again and its DEF, netlist and extraction came out identical.

Not fixed
---------

* The north strip hangs on the tracker's tap and trails the top's mean at FF
  by 17 to 25 ps after the tree (R13: 2 to 11 ps).
  The tracker's pin arrives later than in R13 (310.6 against 283.7 ps at SS,
  by the estimate after the tree), and the tracker's timing view has 9 to
  12 ps more insertion, but how the tree builder came to that was not traced.
  Segment to pilot stage ends of lanes 1 and 2 fall under the repair's margin
  there (81 ends, none in R13), which costs about 100 cells.
* 124 repair cells stand in front of output port buffers, on outputs that
  the report after the tree gives 43 ps of hold at FF, 38 ps of it from the
  common clock path.
  Without that credit the slack is 4.5 ps, under the repair's 5 ps margin,
  which suggests that the repair counts output ends without it.
  This was not traced further.

Not checked
-----------

* Only the top was built again. The partitions, their views and their
  sign-off runs are R15's, and a clean ``make signoff`` of every level with
  this flow has not been run.
* Sign-off's lock check was not applicable in this build's folder, where R15
  passed it.
* The GDS of the second build differs from the signed-off one in its write
  time, and was not compared shape by shape.
* The top's B0 variant runs the same measurements before its ECO, but it was
  not built.
* R16's trials were judged after the tree and through to the ECO stage on
  R15's placement, each in one or two minutes.
  The repair's own margin (5 ps) was not changed.
