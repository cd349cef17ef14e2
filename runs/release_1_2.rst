A1 and B1 as proved ECOs on A0 and B0 (T11 to T14, R27)
=========================================================

Release 1.1 laid A1's segment out anew, and B0's patch on it missed its ECO
size and setup (run record Release 1.1 (R26)). An earlier build of A1's
segment as an ECO on A0's routed segment had fitted B1 but failed sign-off's
equivalence check, because the patch took nets of the layout as equal to the
new netlist's when they agreed on random patterns (run record A1 and the first
B1 ECOs, R23). The trials below give the patch a proof, and R27 builds A1 and
B1 from it.

T11 to T14: the proved patch
----------------------------

The trials ran in the working checkout, on A0's and B0's routed segments
rebuilt from commit 74340b7 (A0's segment: the flow's report +10.5 ps; B0's
ECO on it: 393 cells, -8.5 ps at the same report, as in R20).

* T11. ``scripts/eco_patch.py --prove`` with the Z3 solver on every endpoint
  of the segment, against A1's own synthesis and then against A1's synthesis
  with A0's operators: of 11,764 endpoints in both netlists, 5,560 had the
  same gates on the same inputs in A0's synthesis and 6,204 did not, spread
  over every unit. Proved one by one with a time limit of 5 s, the first
  1,000 endpoints took minutes and many ended at the limit, and both runs were
  stopped.
* T12. Only endpoints whose logic runs through gates of the output pass
  itself (``--prove-units u_output_pass``, the one unit whose RTL the mend
  changes) are proved, and each net that agrees on every pattern with one seen
  before is merged with it once Z3 proves them equal. The proofs then took
  two minutes. 134 endpoints change, 21 of them endpoints that 65,536
  patterns had taken as unchanged (among them ``overrun``, the register of
  R23's proof). Without new sources on the layout's gates, the patch held 253
  cells and 7 flops, and the stage, whose repair may buffer, added 437 cells
  with -11.6 ps at the flow's report, from ``u_tone_input.lane_tone[5]``
  through the base's logic and three patch cells into
  ``u_output_pass.reserved[1]``.
* T13. New sources proved too: with the sources in place, every endpoint
  behind them is proved to keep its function or to take its new one. 16
  sources gave 52 changed endpoints their new logic, the patch held 197
  cells and 7 flops, and the stage added 256 cells with +6.5 ps at the flow's
  report. Sign-off's checks on that layout: setup +21.3 ps, hold +6.5 ps,
  and equiv, rtl and frozen passed.
* T14. Two ways to B1's segment on T13's layouts. B0's patch on T13's A1
  segment (B0's own patch options and swaps under 60 ps) held 361 cells and 5
  flops, and the stage added 385 cells with -27.1 ps at the flow's report,
  from ``u_length_select.length_code[0]`` into
  ``u_product_array.gen_slot[13].a[15]``. The mend on B0's routed segment,
  patched from B0's synthesis with A0's operators to B1's, held 230 cells and
  7 flops (20 proved sources), and the stage added 372 cells with -10.6 ps at
  the flow's report on B0's own worst path (``length_code[1]`` to
  ``gen_slot[15].a[15]``, -8.5 ps in B0's layout at the same report).
  Sign-off's checks read setup +0.7 ps and hold +5.5 ps, and equiv and rtl
  passed. B1's segment is therefore B0's routed segment with the mend, two
  ECOs on A0's layout of 393 and 372 cells, each within the limit of 400.

R27: A1 and B1 from one empty build folder
------------------------------------------

R27 is ``make signoff`` (``signoff-a1b1`` with release runs) in a fresh clone of
commit bd4b05b with an empty build folder, started at 00:09 UTC on 26
December 2026, beside a run of ``.ci/run`` in another fresh clone of the same
commit, which passed in 36 min 29 s. The lock check is not applicable in its
runs, since no lock folder lies beside the clone.

It rebuilt A0's segment and B0's ECO on it, laid A1's segment out as the
proved ECO on A0's (the same 197 cells and 7 flops, 256 cells added, as T13),
and A1's tracker and top anew.

.. list-table::
   :header-rows: 1

   * - Run (R27)
     - ce_segment-a1
     - ce_tracker-a1
     - wismar_ce-a1
   * - Sign-off run
     - PASS, 28 checks
     - PASS, 26 checks
     - FAIL: electrical (``port_buffers``), 27 passed
   * - Release run (``--release``)
     - PASS, 29 checks
     - PASS, 27 checks
     - stopped (below)
   * - Setup at SS / hold at FF
     - +21.3 / +6.5 ps
     - +11.4 / +8.3 ps
     - +58.9 / +1.1 ps
   * - Synthesized cells (sign-off's reference), ECO cells
     - 66,727 (A1 with A0's operators), 256 added
     - 22,229, laid out anew
     - 4,058, laid out anew
   * - Mutants caught, all / control
     - 28 of 30 / 17 of 20
     - 27 of 30 / 16 of 20
     - 30 of 30 / 19 of 20
   * - Wall time, process tree peak (sign-off run)
     - 38 min 21 s, 30.4 GB
     - 28 min 5 s, 7.0 GB
     - 51 min 53 s, 19.4 GB

The top's failure::

    FAIL  electrical   12 of 13 items passed, 49 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: tone_seg0_valid

The port buffering before the clock tree had taken ``rebuffer207``, then alone
on the port, as the port's buffer, and a later setup repair hung the OR2 of
``u_input_stage0.u_data_gate`` on the port's net beside it. Release 1.1's top,
laid out on the views of a segment laid out anew, had no such port. Commit
832549a gives the top's ECO stage a port buffer guard; on the same base
layout, rebuilt in the working build, the stage added one port buffer and one
hold cell, and sign-off's electrical, slack (+58.9 / +1.1 ps), structure,
routing and equiv checks passed. A0's top was not run through the guard.

A1's scripts gave:

* flat timing, pass: setup +13.48 ps at SS (the tracker's vectoring CORDIC),
  hold +0.29 ps at SS and +2.03 ps at FF;
* IR share, pass: top and segment 1.73 / 1.77% (VDD / VSS) against 3%, the
  top 1.28 / 1.34%, the segment 0.46 / 0.43%, the tracker 0.11 / 0.10%;
* scan shift through all 12 chains, pass (5,418 / 5,419, 1,811 / 1,812 and
  884 flops);
* pilot loop 56 cycles against 74, and the reset check (211 cycles, no unknown
  control output), pass;
* the clock report: the top's own registers at a mean of 536.5 ps (SS) and
  340.2 ps (FF), the segment's registers at 285.3 ps and the tracker's at
  270.1 ps of their own insertion (SS);
* SLVT share 23.7% (segment), 21.5% (tracker), 7.3% (top), against 32%;
* layout checks: the top's 43 pass; the tracker fails its utilization
  (60.91%, ``signoff/pending``); the segment's could not run, since it read
  A1's own synthesis, which an ECO build does not make. Commit bba4456 holds an
  ECO level to its synthesis with A0's operators, and the segment's 36 checks
  then pass in the working build (46.19% of the core).

B1's part (``signoff-b1``) built B0's segment ECO and B1's synthesis with A0's
operators, and stopped in B1's segment rule, whose patch went into a folder
that only the working build had. The A1 top's release run was stopped by hand,
since it runs on the layout that failed.

B1 in R27's folder after commit bba4456
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After commits 832549a and bba4456, pulled into R27's clone, B1's segment and
tracker ECOs were built in the same folder (the segment: the same patch of 230
cells and 7 flops as T14, 372 cells added; the tracker: 131 cells added, as in
R26), B1's frozen tables equalled the committed ones, and three sign-off runs
went side by side: B1's segment, B1's tracker and B0's segment, the first of
B1's two segment ECOs, whose configuration is B0's own.

.. list-table::
   :header-rows: 1

   * - Run (R27's folder)
     - ce_segment-b1
     - ce_segment-b0
     - ce_tracker-b1
   * - Sign-off run
     - PASS, 28 checks
     - PASS, 28 checks
     - PASS, 27 checks
   * - Setup at SS / hold at FF
     - +0.7 / +5.5 ps
     - +1.2 / +8.5 ps (R20: +1.2 / +8.5 ps)
     - +4.4 / +8.1 ps
   * - ECO cells added (start of the [frozen] table)
     - 372 (B0's routed segment)
     - 393 (A0's routed segment)
     - 131 (A1's routed tracker)
   * - Mutants caught, all / control
     - 28 of 30 / 17 of 20
     - 28 of 30 / 17 of 20
     - 27 of 30 / 16 of 20
   * - Lines / branches covered
     - 98.4 / 98.2%
     - 98.4 / 98.1%
     - 99.4 / 99.2%
   * - Wall time, process tree peak
     - 40 min 54 s, 25.8 GB
     - 44 min 10 s
     - 24 min 51 s, 8.5 GB

B1's top ECO on A1's top, which the tree's rules built again with commit
832549a's port buffer guard (one port buffer and one hold cell on A1's top),
added no cell. Its sign-off run was started by hand while the segments' runs
were still going, before B1's segment report existed, so its power and ir
checks ended in an error (``macro.report: there is no file
build/signoff/a1/ce_segment-b0/report.json``); those two and the level check
were run again alone once the report existed, into a folder of their own, and
all three passed. At 03:33 UTC, 59 minutes in, the top's run had passed 24
checks, the slack and electrical checks among them (``port_buffers``
passes on the guarded top), and was still in its last checks (DRC
among them); the session ended it, so it has no verdict. B1's release runs,
flat timing, IR share, scan shift and hand-off were not run, and neither was
a sign-off run of A1's top with the guard.
