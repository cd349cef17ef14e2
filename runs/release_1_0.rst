Release 1.0 (R20)
=================

R20 is one ``make signoff`` in a fresh clone of commit f7384a1 (RTL of commit
86cee2b, B0's patches in ``eco/b0``), with an empty build folder, started at
10:55:50 UTC on 22 December 2026. It rebuilt every level of A0 to GDS, ran the
sign-off command on each with ``--record`` and every project script on A0,
then built B0's aligned synthesis and B0's ECOs on A0's routed layouts, ran
B0's sign-off runs and scripts, and each level's ``signoff run --release``.

* ``make signoff`` ended with exit status 0 after 3 hours 18 minutes 13
  seconds, at 14:14:04 UTC.
* Every level of both revisions gave ``SIGNOFF PASS``, in its sign-off run
  and in its release run.
* Every project script passed on both revisions: the four-state reset
  check, the pilot loop (56 cycles), the layout checks of every level, the
  scan shift through every chain, the clock tree reports, flat timing and the
  IR share; on B0 also the equivalence checker's two-step proof of each
  partition (all four jobs exit 0) and the check that B0's ``[frozen]``
  tables equal the build.
* ``signoff/pending`` is empty.

A0 and B0 are signed off from this one clean build. Commit f7384a1 is tagged
``v1.0``. The commits after it change only the README and the records.

Every figure that R20's sign-off runs recorded into ``runs/signoff.csv`` equals
the one recorded there before (R17's), but for the synthesized cells of B0's
partitions, which are now those of B0's aligned synthesis. The flat timing
and IR share figures equal R17's as its record gives them.

The lock check
--------------

The sign-off command compares the project's copies of the locked limits with
a lock folder beside the project's root, where there is one. The clone lay
where there was none while A0's three sign-off runs and the partitions' two A0
release runs started, and those five runs report the check as not
applicable. The folder was then provided, and the other seven runs (A0's top
release run and all six of B0) passed the check. After R20, ``signoff run
signoff/LEVEL.toml --only lock``, each with its own ``--out``, passed on all
three A0 configurations of the same clone (``2 of 2 items passed``); these
runs end ``SIGNOFF PARTIAL``, since they run one check alone.

Schedule and memory
-------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Jobs
     - Ended (UTC)
     - Wall time
     - Largest process
     - Process tree, peak
     - Verdict
   * - ce_segment
     - 9
     - 11:17:25
     - 18 min 24 s
     - 9.8 GB
     - 23.7 GB
     - PASS
   * - ce_tracker
     - 4
     - 11:11:31
     - 12 min 31 s
     - 3.8 GB
     - 6.8 GB
     - PASS
   * - wismar_ce
     - 14
     - 11:56:27
     - 39 min 0 s
     - 12.1 GB
     - 19.6 GB
     - PASS
   * - ce_segment, release
     - 6
     - 11:50:39
     - 33 min 12 s
     - 8.4 GB
     - 20.3 GB
     - PASS
   * - ce_tracker, release
     - 3
     - 11:37:02
     - 19 min 35 s
     - 3.8 GB
     - 6.1 GB
     - PASS
   * - wismar_ce, release
     - 8
     - 12:56:12
     - 53 min 18 s
     - 12.0 GB
     - 17.0 GB
     - PASS
   * - ce_segment-b0
     - 9
     - 12:30:04
     - 23 min 56 s
     - 10.5 GB
     - 26.3 GB
     - PASS
   * - ce_tracker-b0
     - 4
     - 12:20:44
     - 14 min 46 s
     - 3.8 GB
     - 7.7 GB
     - PASS
   * - wismar_ce-b0
     - 14
     - 13:29:00
     - 32 min 33 s
     - 13.3 GB
     - 19.9 GB
     - PASS
   * - ce_segment-b0, release
     - 6
     - 12:59:55
     - 29 min 50 s
     - 12.1 GB
     - 25.9 GB
     - PASS
   * - ce_tracker-b0, release
     - 3
     - 12:50:11
     - 20 min 7 s
     - 3.8 GB
     - 7.2 GB
     - PASS
   * - wismar_ce-b0, release
     - 8
     - 14:14:04
     - 45 min 1 s
     - 12.6 GB
     - 16.2 GB
     - PASS

The largest process is the figure of ``/usr/bin/time``
(``build/signoff/NAME.time``). The process tree's peak is the sum of the
resident memory of the run's whole process tree, sampled every 2 s
(``build/signoff/NAME.memory``); pages that processes share are counted once
for each of them, so it is an upper bound. The largest single process of the
whole ``make signoff`` was 13.3 GB. No run was ended for want of memory.

Last lines of each level's report
---------------------------------

Sign-off runs::

    SIGNOFF PASS ce_segment: 27 passed; not applicable: lock, frozen,
      antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ce_tracker: 26 passed; not applicable: lock, frozen, macros,
      antenna, rebuilt, levels, faults, record
    SIGNOFF PASS wismar_ce: 28 passed; not applicable: lock, frozen, antenna,
      rebuilt, faults, record
    SIGNOFF PASS ce_segment-b0: 29 passed; not applicable: antenna, rebuilt,
      levels, faults, record
    SIGNOFF PASS ce_tracker-b0: 28 passed; not applicable: macros, antenna,
      rebuilt, levels, faults, record
    SIGNOFF PASS wismar_ce-b0: 30 passed; not applicable: antenna, rebuilt,
      faults, record

Release runs::

    SIGNOFF PASS ce_segment: 28 passed; not applicable: lock, frozen,
      antenna, rebuilt, levels, faults
    SIGNOFF PASS ce_tracker: 27 passed; not applicable: lock, frozen, macros,
      antenna, rebuilt, levels, faults
    SIGNOFF PASS wismar_ce: 30 passed; not applicable: frozen, antenna,
      rebuilt, faults
    SIGNOFF PASS ce_segment-b0: 30 passed; not applicable: antenna, rebuilt,
      levels, faults
    SIGNOFF PASS ce_tracker-b0: 29 passed; not applicable: macros, antenna,
      rebuilt, levels, faults
    SIGNOFF PASS wismar_ce-b0: 31 passed; not applicable: antenna, rebuilt,
      faults

The frozen checks of B0's partitions::

    PASS  frozen       5 of 5 items passed, 204 s      (ce_segment-b0)
            note: clock_tree: frozen.except allows 6 changes
            note: placement: frozen.except allows 66 changes
    PASS  frozen       5 of 5 items passed, 57 s       (ce_tracker-b0)
            note: clock_tree: frozen.except allows 13 changes
            note: placement: frozen.except allows 38 changes

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure (R20, sign-off)
     - ce_segment
     - ce_tracker
     - wismar_ce
     - ce_segment-b0
     - ce_tracker-b0
     - wismar_ce-b0
   * - Setup at SS (ps)
     - +21.682
     - +12.685
     - +55.374
     - +1.176
     - +12.979
     - +55.309
   * - Hold at FF (ps)
     - +8.185
     - +8.565
     - +3.652
     - +8.496
     - +6.267
     - +3.652
   * - Static IR drop, worst rail (%)
     - 0.459
     - 0.104
     - 1.330
     - 0.459
     - 0.105
     - 1.331
   * - Power (mW)
     - 32.65
     - 0.703
     - 133.60 with the partitions
     - 32.67
     - 0.750
     - 133.70 with the partitions
   * - Die area (um2)
     - 34,069
     - 5,783
     - 172,907
     - 34,069
     - 5,783
     - 172,907
   * - Synthesized cells
     - 66,458
     - 21,681
     - 4,054
     - 66,751 (aligned synthesis)
     - 21,609 (aligned synthesis)
     - 4,054
   * - Placed cells
     - 76,973
     - 25,081
     - 7,173
     - 77,300
     - 25,161
     - 7,173
   * - ECO cells (sign-off's figure)
     - none
     - none
     - none
     - 393
     - 118
     - 0

Project scripts:

* Flat timing across the levels (``make flat-timing``, ``make
  flat-timing-b0``): A0 setup at SS +12.68 ps (in the tracker), B0 +1.17 ps
  (in a segment); hold +3.65 ps at FF and +17.39 ps at SS on both; the shift
  mode's setup +404.77 ps at SS; ``FLAT TIMING PASS`` on both.
* IR share (``make ir-share``, ``make ir-share-b0``): the top and the segment
  together 1.724 / 1.763% on A0 and 1.725 / 1.764% on B0 (VDD / VSS),
  against 3%; each level under 1.5%; ``IR SHARE PASS`` on both.
* Scan shift: ``PASS`` on every level of both revisions (2, 2 and 12
  chains).
* Layout checks: 36, 22 and 43 items passed, none failed (segment, tracker,
  top); SLVT 23.5%, 22.8% and 3.2% of the cells.
* Reset check: ``RESET CHECK PASS`` (211 cycles, no unknown control output)
  on both revisions.
* Pilot loop: 56 cycles on nine symbols, against 74, on both revisions.
* B0's two-step proofs: the equivalence checker gave exit 0 on all four
  jobs, each partition's aligned synthesis against B0's RTL and its final
  netlist against the aligned synthesis (run record B0's aligned synthesis).

Not run in R20
--------------

``make signoff`` does not build the hand-off views; ``make handoff`` and
``make handoff REVISION=B0`` were not run on R20's build (run record
Hand-off of A0 and B0). No layout picture was drawn from R20: the pictures in this
folder are R17's and R15's.
