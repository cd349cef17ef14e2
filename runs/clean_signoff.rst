Clean sign-off of A0 (R13)
==========================

R13 is the first run of ``make signoff`` as one command: a fresh clone of
commit c450f48, with an empty build folder and an empty ``HOME``, rebuilt
every level from its sources to GDS, ran the sign-off command on each level
with ``--record``, and then every project script.
It took 2 hours 41 minutes (9,679 s) and ended with exit status 2.
The tracker is signed off. The segment and the top are not: both miss the
die-area goal that joined the limits with this round, by 0.10% and 0.13%, and
the top's levels check failed because its run started beside the partitions'
runs. Every project script passed.

Schedule
--------

The partitions were built one after the other (segment, then tracker, 9
minutes in all at four threads). Their sign-off runs then started side by
side, the segment on 4 jobs and the tracker on 3, while the top was built
(6 minutes), and the top's run started on 8 jobs once its GDS and the feed
point check were done.

.. list-table::
   :header-rows: 1

   * - Level
     - Jobs
     - Wall time
     - Largest process
     - Verdict
   * - ce_segment
     - 4
     - 1 h 38 min
     - 8.4 GB
     - FAIL (goals)
   * - ce_tracker
     - 3
     - 41 min
     - 3.8 GB
     - PASS
   * - wismar_ce
     - 8
     - 2 h 18 min
     - 13.2 GB
     - FAIL (goals, levels)

The machine's memory in use, sampled every 15 s, peaked at 34.4 GB of 48
with all three runs going. That figure also holds other work that ran on the
machine at the time, so the runs alone used less. The top's DRC, 354 windows,
took most of its run.

Last lines of each level's report::

    SIGNOFF FAIL ce_segment (not signed off): 27 passed; failed: goals;
      not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ce_tracker: 27 passed; not applicable: frozen, macros,
      antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL wismar_ce (not signed off): 27 passed; failed: levels, goals;
      not applicable: frozen, antenna, rebuilt, faults, record

Failures
--------

* Segment, goals: ``die_area_um2`` 34,133 (at most 34,100). The floorplan
  sizes the core from the synthesized cells at 46% utilization. The RTL
  change after the freeze (plan, section RTL freeze) added 29 um2 of cells,
  and the outline grew from 131.06 x 259.95 um (R9) to 131.18 x 260.20 um.
* Top, goals: ``die_area_um2`` 173,225 (at most 173,000). The top's outline
  is set by the partition row and the strips, so it follows the segment's.
* Top, levels: each partition's run must have judged the same GDS with a
  pass. The top's run read the partitions' reports when it started, before
  either run had written one, and so also counted no partition power in its
  power and IR-drop checks (0.30% and 0.47%). Run once more on the same
  layout after the partitions' runs had ended (``--only power,ir,levels``,
  6 minutes), the top counts each segment with 32.35 mW and the tracker with
  0.754 mW, drops 1.26% (VDD) and 1.32% (VSS), and levels passes for the
  tracker and fails for the segment, whose run says FAIL.

``make signoff`` now starts the top's run after both partitions' runs have
ended (commit c086898), and both die-area misses stand in
``signoff/pending`` with their cause.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ce_segment
     - ce_tracker
     - wismar_ce
   * - Setup at SS (ps)
     - +27.8
     - +11.0
     - +68.6
   * - Hold at FF (ps)
     - +8.1
     - +7.5
     - +5.6
   * - IR drop, VDD / VSS (%)
     - 0.45 / 0.43
     - 0.09 / 0.08
     - 1.26 / 1.32 (run again, above)
   * - Power (mW)
     - 32.35
     - 0.754
     - 2.18 own, 132.3 with the partitions
   * - Lines / branches covered (%)
     - 98.2 / 97.6
     - 99.3 / 99.2
     - 98.9 / 98.4
   * - Mutants caught, all / control
     - 28 / 17
     - 27 / 16
     - 30 / 20
   * - Placed cells
     - 76,386
     - 25,056
     - 7,193
   * - Die (um2)
     - 34,133
     - 5,775
     - 173,225
   * - DRC, LVS, routing
     - pass
     - pass
     - pass

The project's scripts, all on the same layouts:

* four-state reset check: pass; pilot loop: 56 cycles (at most 74);
* SLVT share: 22.4% (segment), 17.8% (tracker), 4.8% (top), no SLVT
  sequential cell; floorplan and channel checks: pass;
* scan shift through all 12 chains of the final netlists: pass (5,415,
  1,552 and 884 flops a chain);
* clock report: pass (run record The top's clock distribution);
* flat timing, OpenSTA on every level's final netlist and extraction: setup
  +19.03 ps (SS, inside the tracker), hold +5.63 ps (FF, inside the top) and
  +10.00 ps (SS); pass;
* IR share: pass, 1.71% (VDD) and 1.75% (VSS) for the top and the segment
  with the top's figures of the second run (the run within ``make signoff``
  read the first ones).

``runs/signoff.csv`` holds the figures that each run recorded.

Not run
-------

* The die-area misses were not mended in this run: mending them changes the
  segment's floorplan, and so every level's layout.
* The top's whole run was not repeated after the partitions' runs; only its
  power, IR-drop and levels checks were.
