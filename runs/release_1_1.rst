Release 1.1 (R26)
=================

R26 is the build of A1 and B1 in one empty build folder, in a fresh clone.
A1 comes with the mend of a row that a packet start dropped (design review
R34), so every A1 level is laid out anew from its sources, and B1 is B0's
ECOs on those layouts.

* ``make signoff-a1b1 RELEASE=1`` at commit 833f87e, started at 21:22 UTC on
  23 December 2026. It built A1's three levels to GDS, ran their sign-off and
  release runs and A1's scripts, and then stopped in B1's part: B1's segment
  patch took 413 cells, and ``scripts/eco_patch.py`` refused it at the limit
  of 400.
* After commits 0a6c738 and da3dd57 (the patch is written with a warning,
  ``--limit-warns``), ``make signoff-b1 RELEASE=1`` in the same folder built
  B1's ECOs. B1's segment failed three checks, the first of them a broken
  scan chain (below), and the run was stopped.
* After commit 3484183 (the ECO stage closes a chain over hold buffers),
  ``make signoff-b1`` in the same folder built B1's segment and tracker ECOs
  again, B1's top, their sign-off runs and B1's scripts, then ``make
  handoff-a1`` and ``make handoff-b1``. B1's release runs were not run.

None of the commits after 833f87e changes an input of A1's layouts, and A1's
layouts were not built again.

A1
--

.. list-table::
   :header-rows: 1

   * - Run (R26)
     - ce_segment-a1
     - ce_tracker-a1
     - wismar_ce-a1
   * - Sign-off run
     - PASS, 28 checks
     - PASS, 27 checks
     - PASS, 29 checks
   * - Release run (``--release``)
     - PASS, 29 checks
     - PASS, 28 checks
     - PASS, 30 checks
   * - Setup at SS / hold at FF
     - +15.7 / +4.5 ps
     - +11.4 / +8.3 ps
     - +76.4 / +2.3 ps
   * - Registers, synthesized cells
     - 10,837, 66,575
     - 3,623, 22,229
     - 1,770, 4,058
   * - Wall time, process tree peak (sign-off run)
     - 24 min 17 s, 26.4 GB
     - 18 min 59 s, 8.1 GB
     - 51 min 33 s, 18.4 GB

The lock check passed in every run. The segment has three registers more than
in R24, the marks of the row stages. The tracker's figures equal R24's, since
its sources did not change. The project's scripts gave:

* flat timing, pass: setup +13.48 ps at SS, hold +2.25 ps at FF and
  +15.03 ps at SS;
* IR share, pass: 1.71 / 1.75% (VDD / VSS) for the top with a segment;
* scan shift through all 12 chains, pass (5,418 / 5,419, 1,811 / 1,812 and
  884 flops);
* pilot loop 56 cycles, reset check pass;
* the clock report: the top's own registers at a mean of 543.7 ps (SS) and
  344.3 ps (FF), the segments' registers 16 to 22 ps later at SS from their
  views' insertion;
* layout checks: the segment (46.18% at the floorplan) and the top pass, the
  tracker fails at 60.91% utilization as in R24, so ``make signoff-a1``
  ended with status 2.

B1
--

B0's segment patch on A1's segment of R26 takes 408 cells and 5 flops, where
it took 376 on R25's. The mask split covers the same six words with 398 cells,
and the rest are the configuration read and the new registers. The stage's
repair then adds 175 cells (slew and timing buffers, 5 hold cells), 588 in all
against the limit of 400, and 285 cells of the base on paths through the patch
take SLVT.

The first B1 run failed the segment's ``structure`` check::

    fail undriven: 1 undriven nets and pins not listed under [[allow]] what = "undriven": hold9978.A

The patch removes ``u_sweep.tap_null[0]``. On A1's new segment its scan
output reaches the next flop through the hold buffer ``hold9978``, and the
stage had reconnected only scan inputs on that net, so the buffer was left
undriven and the next flop's scan input was timed in no mode
(``constrained`` failed on ``u_product_array.gen_slot[5].b[0]/SI``). Commit
3484183 makes the stage move every buffer or inverter whose loads all lead to
scan inputs onto the removed flop's scan input. On the base database, 3,383
such buffers sit between a flop's output and a scan input. The segment ECO
then passed ``structure`` and ``constrained``.

.. list-table::
   :header-rows: 1

   * - Run (R26)
     - ce_segment-b1
     - ce_tracker-b1
     - wismar_ce-b1
   * - Sign-off run
     - FAIL: slack, goals; 27 checks pass
     - PASS, 28 checks
     - FAIL: slack, levels; 28 checks pass
   * - Setup at SS / hold at FF
     - -67.8 / +1.5 ps
     - +4.4 / +8.1 ps
     - +76.1 / +2.3 ps
   * - ECO cells added (limit)
     - 588 (400)
     - 131 (400)
     - 0 (150)

The segment's worst path::

    fail setup/func/SS: -0.067848 ns (at least 0), u_length_select.length_code[0]$_SDFFE_PP0P_/QN
         to u_product_array.gen_slot[2].a[15]$_DFF_P_/D; 86 of 22347 endpoints miss, by 1.866 ns in all

B1's tracker repeats B1-6 (setup +4.4 ps, hold +8.1 ps, 131 cells, none
moved), since A1's tracker did not change. The frozen tables that the build
wrote equal the committed one for the tracker and differ for the segment,
whose base is new, so ``make signoff-b1`` rewrote
``signoff/ce_segment-b1.frozen.toml`` from the build and failed, as it is
meant to. That table is committed from R26.

The top's own paths meet setup (+76.1 ps) and hold (+2.3 ps), and its ECO
stage added no cell. It fails ``slack`` on the minimum period at each
segment's clock pin (-68.0 ps), which the segment's timing view carries, and
``levels``, which reads the segment's verdict. The segment's equivalence check
passed with a note that 2,436 of its 33,491 compare points rest on 20,000
random cycles rather than a proof. The equivalence checker proved each B1
partition equal to B1's RTL in two steps (all four jobs exit 0).

B1's scripts gave:

* flat timing, fail: setup -67.85 ps at SS (TNS -7,465 ps over the four
  segments, the segment's own paths), hold +2.25 ps at FF and +18.03 ps at
  SS;
* IR share, pass: 1.71 / 1.75% for the top with a segment;
* scan shift through all 12 chains, pass (5,418 / 5,423, 1,816 / 1,820 and
  884 flops);
* pilot loop 56 cycles, reset check pass;
* layout checks: the tracker fails at 61.42% utilization on A1's outline, the
  segment and the top pass.

``make signoff-b1`` ended with status 2, and ``make handoff-a1`` and ``make
handoff-b1`` built both hand-offs.

Not met and not run
-------------------

* A1's tracker fills 60.9% of A0's core against the 58% target (R21, R24 to
  R26). At 58% it would exceed its die-area limit (T10).
* B1's segment misses setup by 67.8 ps and adds 588 cells against 400. The
  three attempts (B0's patch on A1's own segment in R26, B1-4 and B1-7, and A1
  as an ECO on A0's segment in R23) are listed in ``signoff/pending``.
* B1's release runs were not run.
* Surviving mutants of the row stages' marks: ``load_current_next``
  inverted survived in ``ce_segment-a1`` (control set), and the reset value of
  ``multiply_current`` stuck at 1 in ``wismar_ce-a1``. The second cannot be
  seen, because every pass start clears the marks, and a cut needs a running
  pass, so a cut never reads a mark that reset left. The first changes which
  parts a cut removes when the lane moves again in the edge of the cut after
  a stop of an odd number of cycles, and then sends a row made of two rows.
  The case ``cut_while_moving`` (and ``b0_cut_while_moving``), added after
  R26, stops lanes 1 to 3 in a pass and lets them move one edge after, at and
  one edge before the next packet's cut. It passes on A1 and B1 and fails on
  the first mutant (``lane 3 line 6144 expected kind 2 tone 0 row 0
  000000000031, got kind 0 tone 270 row 0 005fc801f05f``). It runs in the
  segment's benches of A1 and B1 and in B1's top bench. A1's top bench has no
  run that it can follow without changing that run's own test, so it does not
  run there. Sign-off's mutant check was not run again after the case was
  added.
* The bench line ``+test=ltf_two +then=early_pilots`` and its B0 version run
  without the bench's tightened LTF-to-data spacing, because the bench applies
  it only to a case named ``ltf_two`` alone.
