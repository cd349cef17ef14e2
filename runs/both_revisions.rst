Clean build of both revisions (R17)
===================================

R17 is one ``make signoff`` in a fresh clone of commit 0da5eaa (RTL of commit
86cee2b, B0's patches in ``eco/b0``), with an empty build folder, started at
23:40:50 UTC. It rebuilt every level of A0 to GDS, ran the sign-off command
on each with ``--record`` and every project script, then built B0's ECOs on
A0's routed layouts, ran B0's sign-off runs and scripts, and each level's
``signoff run --release``.

* A0: ``SIGNOFF PASS`` on the segment, the tracker and the top, in the
  sign-off runs and in the release runs, and every project script passed.
  A0 is signed off from this clean build.
* B0: the partitions end ``OPEN`` (sign-off runs) and ``FAIL`` (release
  runs) on equiv alone, the listed tool rows of ``signoff/pending``. B0's top
  run was ended by the kernel for want of memory (below) and was run again in
  the same build folder. B0 is not signed off.
* ``make signoff`` failed (exit status 2) after 3 hours 45 minutes 44
  seconds, at 03:26:29 UTC: on the killed run, on the B0 segment's
  equivalence job (no answer) and on B0's IR share, which read the killed
  run's missing report.

The layouts are the same as those of the runs before it: every level's
final report, area and slack equal R15's partitions, R16's top and the B0
runs B0-3 and B0-4, but for the tracker's B0 ECO, whose stage now applies the
partition's list of barred cells (run record B0 layout ECOs on the routed
partitions).

Schedule and memory
-------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Jobs
     - Wall time
     - Largest process
     - Verdict
   * - ce_segment
     - 9
     - 20 min 30 s
     - 10.0 GB
     - PASS
   * - ce_tracker
     - 4
     - 13 min 31 s
     - 3.8 GB
     - PASS
   * - wismar_ce
     - 14
     - 45 min 41 s
     - 12.8 GB
     - PASS
   * - ce_segment, release
     - 6
     - 38 min 0 s
     - 8.4 GB
     - PASS
   * - ce_tracker, release
     - 3
     - 21 min 28 s
     - 3.8 GB
     - PASS
   * - wismar_ce, release
     - 8
     - 1 h 15 min 41 s
     - 13.6 GB
     - PASS
   * - ce_segment-b0
     - 9
     - 27 min 25 s
     - 12.6 GB
     - OPEN: equiv (tool row)
   * - ce_tracker-b0
     - 4
     - 18 min 53 s
     - 3.8 GB
     - OPEN: equiv (tool row)
   * - ce_segment-b0, release
     - 6
     - 46 min 50 s
     - 9.5 GB
     - FAIL: equiv (tool row)
   * - ce_tracker-b0, release
     - 3
     - 32 min 57 s
     - 3.8 GB
     - FAIL: equiv (tool row)
   * - wismar_ce-b0
     - 14
     - 8 min 35 s, killed
     - 9.1 GB
     - none
   * - wismar_ce-b0, run again
     - 10
     - 1 h 3 min 30 s
     - 11.9 GB
     - OPEN: levels (its partitions' rows)
   * - wismar_ce-b0, release
     - 8
     - 1 h 11 min 12 s
     - 13.2 GB
     - FAIL: levels (its partitions' rows)

The largest process is the figure of ``/usr/bin/time``, the largest single
process of the run, not what the run holds at once. At 01:38 the kernel ended
B0's top run (its main process then held 7.8 GB) while A0's top release run,
both B0 partitions' release runs and an equivalence-checker job outside the
schedule (about 4 GB, the B0 segment with the reset named) ran beside it. A
count of the resident memory of each run's whole process tree, taken by hand
shortly after, gave 15.3 GB for the B0 segment's release run (6 jobs), 11.2 GB for
A0's top release run (8 jobs) and 4.2 GB for the B0 tracker's (3 jobs). At
02:06 B0's flat timing held four timers of 5 to 6 GB each beside the release
runs, and the equivalence job was stopped to leave them room.

The Makefile's schedule was changed after this run (commit edf65d4): B0's
top run waits for A0's top release run, B0's top release run starts beside
B0's scripts, and each run's whole process tree is sampled for memory into
``build/signoff/NAME.memory`` (``scripts/peak_memory.py``). That schedule has
not yet run whole.

The run of B0's top again (``make signoff-wismar_ce-b0
SIGNOFF_JOBS_wismar_ce=10`` in R17's build folder, beside R17's own release
run of B0's top) held at most 17.05 GB in its whole process tree.

Last lines of each level's report
---------------------------------

Sign-off runs::

    SIGNOFF PASS ce_segment: 28 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults, record
    SIGNOFF PASS ce_tracker: 27 passed; not applicable: frozen, macros,
      antenna, rebuilt, levels, faults, record
    SIGNOFF PASS wismar_ce: 29 passed; not applicable: frozen, antenna,
      rebuilt, faults, record
    SIGNOFF OPEN ce_segment-b0 (not signed off): 28 passed; open: equiv;
      not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN ce_tracker-b0 (not signed off): 27 passed; open: equiv;
      not applicable: macros, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN wismar_ce-b0 (not signed off): 29 passed; open: levels;
      not applicable: antenna, rebuilt, faults, record

Release runs::

    SIGNOFF PASS ce_segment: 29 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults
    SIGNOFF PASS ce_tracker: 28 passed; not applicable: frozen, macros,
      antenna, rebuilt, levels, faults
    SIGNOFF PASS wismar_ce: 30 passed; not applicable: frozen, antenna,
      rebuilt, faults
    SIGNOFF FAIL ce_segment-b0 (not signed off): 29 passed; failed: equiv;
      not applicable: antenna, rebuilt, levels, faults
    SIGNOFF FAIL ce_tracker-b0 (not signed off): 28 passed; failed: equiv;
      not applicable: macros, antenna, rebuilt, levels, faults
    SIGNOFF FAIL wismar_ce-b0 (not signed off): 30 passed; failed: levels;
      not applicable: antenna, rebuilt, faults

The open and failed equiv items are the rows of ``signoff/pending``::

    OPEN  equiv        5 of 6 items passed, 1015 s
            error registers: 191 of 10834 registers' next states are undecided:
              u_difference_energy.difference_sum[22], ... and 186 more
    OPEN  equiv        4 of 5 items passed, 458 s
            error registers: 2 of 3117 registers' next states are undecided:
              u_pilot_fit.u_residual_multiplier.low_product[16],
              u_pilot_fit.u_residual_multiplier.low_product[17]

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure (R17, sign-off)
     - ce_segment
     - ce_tracker
     - wismar_ce
     - ce_segment-b0
     - ce_tracker-b0
     - wismar_ce-b0
   * - Setup at SS (ps)
     - +21.7
     - +12.7
     - +55.4
     - +1.2
     - +13.0
     - +55.3
   * - Hold at FF (ps)
     - +8.2
     - +8.6
     - +3.7
     - +8.5
     - +6.3
     - +3.7
   * - Power (mW)
     - 32.65
     - 0.703
     - 133.6 with the partitions
     - 32.67
     - 0.750
     - 133.7 with the partitions
   * - Synthesized cells
     - 66,458
     - 21,681
     - 4,054
     - 66,644
     - 21,689
     - 4,054
   * - ECO cells (added plus moved)
     - none
     - none
     - none
     - 393
     - 118
     - 0
   * - Die (um2)
     - 34,069
     - 5,783
     - 172,907
     - 34,069
     - 5,783
     - 172,907

The flow's own final reports (router's extraction) give setup / hold at
SS / FF of +14.4 / +7.9 ps (segment), +4.2 / +9.2 ps (tracker), +45.4 /
+5.2 ps (top, after its ECO stage), -7.8 / +8.9 ps (B0 segment), +4.6 /
+6.0 ps (B0 tracker) and +45.5 / +5.2 ps (B0 top).

Project scripts
---------------

A0, all passed:

* reset check: 211 cycles, no unknown control output; pilot loop: 56 cycles
  (at most 74);
* layout checks: 36, 22 and 43 items passed; SLVT 23.5% (segment), 22.8%
  (tracker), 3.2% (top), no SLVT sequential cell;
* scan shift through all 12 chains (5,415, 1,552 and 884 flops a chain);
* clock report: the top's 1,770 registers at 534.9 ps (SS) and 339.4 ps
  (FF) on average; the partitions' registers 12.1 to 23.9 ps (SS) and 11.5
  to 18.9 ps (FF) after them;
* flat timing: setup +12.68 ps (SS, inside the tracker), hold +3.65 ps (FF)
  and +17.39 ps (SS);
* IR share: 1.72% (VDD) and 1.76% (VSS) for the top and the segment
  together (at most 3%); per level top 1.26 / 1.33%, segment 0.46 / 0.43%,
  tracker 0.10 / 0.10%.

The top's final netlist holds 1,175 repair hold cells, 22 of the patch after
global routing and 8 of the ECO stage (1,205), as R16, counted by their
instance names; the segment's banks have 13 hold buffers in front of their 552 inputs.

B0:

* reset check on B0's RTL: 211 cycles, no unknown; pilot loop on B0's RTL
  with the case ``b0_workload``: 56 cycles;
* layout checks: 36, 22 and 43 passed; SLVT 23.8%, 22.8%, 3.2%;
* scan shift through all 12 chains of B0's netlists: pass;
* register-by-register comparison with B0's synthesis: segment 11,766 and
  tracker 3,419 endpoints on 65,536 patterns, none differ (a simulation, not
  a proof);
* the equivalence checker proves the B0 tracker and gives no answer on the
  B0 segment (below);
* flat timing: setup +1.17 ps (SS, inside the segment), hold +3.65 ps (FF)
  and +17.39 ps (SS), pass. It ran on the killed run's folder, whose
  netlists and parasitics had been written. Run again after R17 on the
  second run's folder (``make flat-timing-b0``), it gave the same figures;
* IR share: top 1.27 / 1.33%, segment 0.46 / 0.43%, tracker 0.11 / 0.10% (VDD / VSS),
  top and segment together 1.72 / 1.76%, pass (``make ir-share-b0``, run
  after R17 on the second run of B0's top; in R17 it failed for want of the
  killed run's report).

The B0 segment's equivalence
----------------------------

The equivalence checker's jobs on the B0 segment's final netlist against
B0's RTL, with scan_en held at 0, each on 4 threads within a budget of one
hour (``make equiv-b0-ce_segment`` and trials on its inputs from R17's
build; the jobs are described in ``tools/README.rst``, section
Equivalence):

* R17's own job ended without an answer after about 18 minutes, and the
  checker's log pointed at the reset;
* with the reset named (``rst_n`` low for 4 cycles) and A0's synthesis
  stages given as guidance beside B0's, since the ECO keeps A0's cells, the
  job used its whole budget and ended without an answer. A first start of it
  was stopped after 38 minutes to leave memory to R17's runs;
* a third job, which also lets the registers that the reset leaves unset
  take any value after the reset (a weaker claim), also used its whole
  budget and ended without an answer.

Not done
--------

* ``make signoff`` did not end with status 0, and the new schedule has not
  run whole. Release 1.0 is therefore not recorded.
* The whole-tree memory figure exists only for the second run of B0's top;
  every other run has only its largest process.
* The B0 segment's ECO is not proved equal to B0's RTL, and sign-off's equiv
  leaves 191 registers of the B0 segment and 2 of the B0 tracker undecided
  (the rows of ``signoff/pending``).
