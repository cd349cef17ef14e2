Clean sign-off of A0 (R13 to R15)
=================================

Each of these runs is one ``make signoff`` in a fresh clone of one commit,
with an empty build folder: every level rebuilt from its sources to GDS, the
sign-off command on each level with ``--record``, then every project script.
R15, from commit d5b2c83, gave ``SIGNOFF PASS`` on
every level, and every project script passed, so A0 is signed off from one
clean build.
It took 1 hour 58 minutes (exit status 0), in 12.4 GB at the most
(the top's run).

Schedule
--------

The partitions are built one after the other (segment, then tracker). Their
sign-off runs then go side by side, the segment on 9 jobs and the tracker on
4, while the top is built and its feed points are read again and compared
with the committed ones. The top's run starts on 14 jobs once both partition
runs have ended, because its power, IR-drop and levels checks read them.

.. list-table::
   :header-rows: 1

   * - Level (R15)
     - Jobs
     - Wall time
     - Largest process
     - Verdict
   * - ce_segment
     - 9
     - 36 min 50 s
     - 8.4 GB
     - PASS
   * - ce_tracker
     - 4
     - 25 min 50 s
     - 3.8 GB
     - PASS
   * - wismar_ce
     - 14
     - 1 h 1 min 46 s
     - 12.4 GB
     - PASS

Last lines of each level's report::

    SIGNOFF PASS ce_segment: 28 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults, record
    SIGNOFF PASS ce_tracker: 27 passed; not applicable: frozen, macros,
      antenna, rebuilt, levels, faults, record
    SIGNOFF PASS wismar_ce: 29 passed; not applicable: frozen, antenna,
      rebuilt, faults, record

Runs before R15
---------------

* R13 (commit c450f48) missed the die-area goal at the segment (34,133 um2,
  at most 34,100) and at the top (173,225 um2, at most 173,000). The
  floorplan sized the segment's core from the synthesized cells at 46%
  utilization, and the RTL change after the freeze (plan, section RTL
  freeze) had added 29 um2 of cells. The top's levels check failed too,
  because its run started beside the partitions' runs and found neither of
  their reports. The tracker passed.
* The segment's outline is now fixed at R9's, 131.06 x 259.95 um (34,069 um2),
  and the floorplan check holds the synthesized netlist to 46% of that core
  within half a point (46.13%). The tracker takes the segment's height, and
  the top's outline follows: 588.06 x 294.03 um (172,907 um2). The feed
  points were read again from these layouts (commit 15166b3).
* A first clean run from commit 15166b3 was stopped after the segment's run:
  with the die within its goal, sign-off failed the pending rows for the die
  area, under which nothing failed any more. They were removed.
* R14 (commit 7d5c67a) passed both partitions. The top failed one check::

      FAIL  electrical   11 of 13 items passed, 41 s
              fail slew/func/SS: 11 pins over; worst
                u_input_stage1.tone_rx1_q[10]$_DFF_P_/SE 0.3251 ns (at most 0.32)

  The eleven pins hang on one scan enable net behind ``rebuffer50``, an
  ``HB1xp67`` that setup repair had put in, driving 17.9 fF. The flow's
  timer reports no slew on a net that case analysis holds constant, and
  scan_en is held at 0 in the functional constraints, so neither the repair
  nor the ECO stage saw it (0.00 ps at the buffer's output, against 288 to
  324 ps in sign-off's timer, with 8.9 and 8.4 fF of wire). The top's ECO stage now
  reads the slews with scan_en free and swaps each buffer or inverter that
  drives a pin over 90% of the 320 ps limit for the strong cell of its kind
  (commit d5b2c83). On R14's layout it swapped only ``rebuffer50``, for a
  ``BUFx4``, and slack, electrical and routing then passed (``--only``).
  The run was stopped during the top's DRC, after 26 of its checks had
  passed (LVS among them).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure (R15)
     - ce_segment
     - ce_tracker
     - wismar_ce
   * - Setup at SS (ps)
     - +21.7
     - +12.7
     - +62.9
   * - Hold at FF (ps)
     - +8.2
     - +8.6
     - +4.3
   * - IR drop, VDD / VSS (%)
     - 0.46 / 0.43
     - 0.10 / 0.10
     - 1.26 / 1.33
   * - Power (mW)
     - 32.65
     - 0.703
     - 133.6 with the partitions
   * - Lines / branches covered (%)
     - 98.2 / 97.6
     - 99.3 / 99.2
     - 98.9 / 98.4
   * - Mutants caught, all / control
     - 28 / 17
     - 27 / 16
     - 30 / 20
   * - Placed cells, without taps and fill
     - 76,973
     - 25,081
     - 7,392
   * - Die (um2)
     - 34,069
     - 5,783
     - 172,907
   * - DRC, LVS, routing
     - pass
     - pass
     - pass

The top's hold cells are 1,244 from the repair after the tree, 109 from the
patch after global routing and 78 from the ECO stage, 1,431 in all. R13 had
1,136, and the target of a quarter of R12's 5,177 (1,294) is missed by 137.
The segment's banks have 13 hold buffers in front of their 552 inputs.

The project's scripts, all on the same layouts:

* four-state reset check: pass, no unknown control output; pilot loop: 56
  cycles (at most 74);
* SLVT share: 23.5% (segment), 22.8% (tracker), 5.1% (top), no SLVT
  sequential cell; floorplan and channel checks: pass (channels 6.70 to
  7.18 um, the segment at 46.13% of its fixed core);
* scan shift through all 12 chains of the final netlists: pass (5,415,
  1,552 and 884 flops a chain);
* clock report: the top's 1,770 registers at 538.1 ps (SS) and 341.5 ps (FF)
  on average, and each partition's registers 10 to 21 ps (SS) and 9 to 17 ps
  (FF) after them; sign-off's largest port register offset is 34.5 ps, at the
  top (at most 44.6);
* flat timing, OpenSTA on every level's final netlist and extraction: setup
  +12.68 ps (SS, inside the tracker), hold +4.34 ps (FF, inside the top) and
  +19.84 ps (SS); pass;
* IR share: pass, 1.72% (VDD) and 1.76% (VSS) for the top and the segment
  together (at most 3%).

``runs/signoff.csv`` holds the figures that each run recorded.

Not checked
-----------

* Why the top's hold cells grew from R13's 1,136 to 1,431 with the new
  outlines was not traced. The partitions' clock pins and views changed with
  their layouts, and the top's tree was not measured again against them.
* The ECO stage's hold guard is still a constant (8 ps a corner), not taken
  from the layout's measured clock offsets.
