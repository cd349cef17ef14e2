B0 at the top (B0-4)
====================

B0-4 is the whole run of B0 at the top on the final B0 partitions: the
tracker's ECO (116 cells) and the segment's ECO of run B0-3 (393 cells, setup
+1.2 ps at sign-off), both on R15's partitions, and the top's B0 variant on
R16's top (run record The top's hold cells). It was run in one build folder,
one step at a time, with the targets of this commit:

* ``make eco-b0-ce_segment`` and ``make eco-b0-ce_tracker``, the B0 views of
  both partitions on sign-off's extraction, and ``make eco-b0-wismar_ce``;
* ``make signoff-ce_segment-b0`` (10 jobs) beside ``make
  signoff-ce_tracker-b0`` (3 jobs);
* ``make signoff-wismar_ce-b0`` (14 jobs) once both had ended;
* the B0 scripts, and ``make handoff REVISION=B0``.

The top's ECO stage
-------------------

The stage measured the top's registers against every register of B0 timed
flat and judged each hold end on both extractions. It found nothing to
mend::

    ECO: 0 cells added, 0 nets rerouted.

The top's B0 DEF and netlist are therefore R16's, and its final report gives
setup +45.5 ps at SS, hold +5.2 ps at FF and +20.0 ps at SS. The top's B0 GDS
merges B0's partition layouts.

Sign-off runs
-------------

The partitions' runs passed every check but equiv, which the pending list
names, so both end open:

.. list-table::
   :header-rows: 1

   * - Run
     - Jobs
     - Wall time
     - Largest process
     - Verdict
   * - ce_segment-b0 (B0-3)
     - 10
     - 20 min 5 s
     - 11.7 GB
     - OPEN: equiv (28 passed)
   * - ce_tracker-b0
     - 3
     - 19 min 1 s
     - 3.8 GB
     - OPEN: equiv (27 passed)
   * - wismar_ce-b0, first
     - 14
     - about 40 min
     - not kept
     - FAIL: goals (28 passed, levels open)
   * - wismar_ce-b0
     - 14
     - 33 min 42 s
     - 12.0 GB
     - OPEN: levels (29 passed)

The tracker's run was repeated because its ECO had been rebuilt: the stage
now reads each new flop's clock arrival for its report, and the rebuilt DEF
differs from the earlier one (setup +4.7 ps in the flow's report against
+4.8 ps, the same 116 cells). Sign-off gave the earlier figures: setup
+12.7 ps, hold +6.3 ps.

The top's first whole run failed one check of its own configuration::

    ERROR goals        3 of 4 items passed, 0 s
            error eco_cells: this run measured no figure cells_moved; ...

The top's frozen table starts from A0's final netlist, since with no edit the
B0 DEF is A0's DEF and sign-off does not take it as a start, and a netlist
start gives no figure of moved cells. The goal now counts the cells added
(0); the stage locks A0's cells around its detailed placement. The run was
repeated whole with that change. Its lines::

    PASS  slack        36 of 36 items passed, 32 s
    PASS  frozen       3 of 3 items passed, 35 s
    PASS  drc          3 of 3 items passed, 2016 s
    OPEN  levels       0 of 2 items passed, 0 s
            fail ce_segment: build/signoff/ce_segment-b0/report.json says OPEN [open: listed at the block's level]
            fail ce_tracker: build/signoff/ce_tracker-b0/report.json says OPEN [open: listed at the block's level]
    PASS  goals        4 of 4 items passed, 0 s
    SIGNOFF OPEN wismar_ce-b0 (not signed off): 29 passed; open: levels

Figures of the top on B0 (sign-off): setup +55.3 ps at SS, hold +3.7 ps at
FF, clock skew 44.6 ps, largest port register offset 16.1 ps, power
133.70 mW with B0's partitions, IR drop 1.33%, no ECO cell.

``levels`` is open, not failed: it reads each partition's run, and both are
open on rows that ``signoff/pending`` lists at the partition's level.

Project scripts on B0
---------------------

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``flat-timing-b0``
     - pass: setup +1.17 ps at SS (inside ``u_segment0``, from
       ``left_blocked_far[2]``), hold +3.65 ps at FF and +17.39 ps at SS, shift
       mode met (7 min 29 s)
   * - ``ir-share-b0``
     - pass: 1.27 / 1.33% at the top, with the segment 1.72 / 1.76% (VDD / VSS), against 3%
   * - ``scan-shift-b0-wismar_ce``
     - pass: 12 chains, 48,221 flops, longest 5,419
   * - ``layout-checks-b0-LEVEL``
     - pass at every level: SLVT 23.8%, 22.8% and 3.2%, no SLVT flop, 36, 22
       and 43 floorplan and scan checks
   * - ``compare-b0-ce_segment``, ``compare-b0-ce_tracker``
     - pass: 11,766 and 3,419 register inputs and ports, no difference on
       65,536 patterns (a simulation, not a proof)
   * - ``equiv-b0-ce_tracker``
     - pass (exit 0) on the rebuilt netlist, 1.5 min
   * - ``equiv-b0-ce_segment``
     - fail: no answer within its hour


A first run
-----------

A first whole run of the top on B0, on the segment's ECO of commit 9674dc5
and R15's top, was killed by the kernel for want of memory 1 hour 41 minutes
in, during drc, while other runs held most of the machine's 48 GB (its own
peak was 12.6 GB). Its slack check failed only on the segment's view, which
then asked for a period of 967.59 ps. That run led to the fixes below.

Fixes to the B0 targets
-----------------------

* ``scan-shift-b0-wismar_ce`` read A0's final netlist of the top. It now reads
  the top's B0 netlist.
* The floorplan check counted fill and decap cells in the keep-out strip
  beside each SRAM's pins, so on any finished layout, A0's included, the
  strips read 84% to 97% taken. Like the placed utilization, the strip now
  leaves fill and decap out (0.3% to 3.6% on B0's segment, against 10%).
* ``make handoff REVISION=B0`` read A0's layouts and views unless every input
  was given on the command line. It now reads the B0 variant of every level,
  and builds a missing GDS or partition view first.
* ``make signoff`` now runs A0's schedule and then B0's (``signoff-b0``). The
  top's layout beside the partitions' runs takes 2 threads, so 9 and 4 jobs
  and the layout stay within the 15 cores.
* The partitions' B0 views are written on sign-off's extraction (run record
  B0 layout ECOs on the routed partitions).

Not run
-------

* ``make signoff`` and ``make signoff-b0`` as wholes, and ``signoff run
  --release``: the runs above were made one step at a time in one build
  folder, whose A0 layouts are R15's partitions and R16's top.
* The pilot loop and the reset check on B0's RTL.
