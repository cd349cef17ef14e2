A1 and the first B1 ECOs (R21, B1-1, B1-2, T5)
===============================================

A1 is A0 with the mends of four faults at the ports (plan, section A1 and B1),
and B1 is B0's ECOs on A1's layouts. Both are built in a tree of their own,
``build/a1``, which holds the project's sources with A1's RTL in ``rtl/``,
A0's rules and B0's rules, so that A0, B0 and release 1.0 build as before.
A1's partitions and top are laid out anew from A1's synthesis, on A0's
outlines. The tracker keeps A0's width of 22.248 um
(``eco/a1/flow/tracker_outline.patch``), because the waiting line of its mend
adds 548 cells and 157 um2 to the synthesis. It fills 60.9% of the core
against the 58% starting utilization of the specification, which stands as a
miss (below). The top's floorplan, channels and feed points are then A0's, and
the feed point check of the tree found them equal to the committed ones.

R21: A1's sign-off
------------------

R21 is ``make signoff-a1`` in the working checkout at commit 98ee49c (A1's
patches of commit fda0c1d, with the comment change of bace1f4 to the tracker's
patch not yet in), with ``--record``. It is not a clean build: the tree was
laid out in the same build folder earlier in the same day, and only the
stages whose inputs changed ran again.

.. list-table::
   :header-rows: 1

   * - Figure (R21, sign-off)
     - ce_segment-a1
     - ce_tracker-a1
     - wismar_ce-a1
   * - Verdict
     - PASS, 28 checks
     - PASS, 27 checks
     - PASS, 29 checks
   * - Setup at SS / hold at FF
     - +18.2 / +7.9 ps
     - +11.4 / +8.3 ps
     - +66.0 / +2.9 ps
   * - Synthesized cells (A0, R20)
     - 66,883 (66,458)
     - 22,229 (21,681)
     - 4,058 (4,054)
   * - Die
     - 34,069 um2
     - 5,783 um2
     - 172,907 um2
   * - Static IR drop, worst rail
     - 0.46%
     - 0.11%
     - 1.33%
   * - Lines / branches covered
     - 98.3 / 97.7%
     - 99.3 / 99.2%
     - 98.9 / 98.3%
   * - Mutants caught, all / control
     - 93.3 / 85.0%
     - 90.0 / 80.0%
     - 100 / 100%
   * - Wall time, largest process
     - 26 min 31 s, 8.3 GB
     - 16 min 12 s, 4.0 GB
     - 36 min 42 s, 12.6 GB

The whole ``make signoff-a1`` took 73 min 37 s. Its scripts gave:

* flat timing, pass: setup +13.48 ps at SS (through the tracker's vectoring
  CORDIC), hold +4.16 ps at FF and +11.91 ps at SS;
* IR share, pass: top and segment 1.72 / 1.76% (VDD / VSS) against 3%;
* scan shift through all 12 chains, pass (5,417, 1,812 and 884 flops a chain);
* pilot loop 56 cycles against 74, and the reset check, pass;
* the clock report: mean arrival of the top's own registers 528.2 ps at SS
  and 333.9 ps at FF, partition registers 29 to 34 ps later at SS;
* layout checks: pass on the segment (46.21% of its core at the floorplan)
  and the top, and one failure on the tracker::

    FAIL utilization at the floorplan: synthesized cells and macros 3152 um2,
      60.91% of the core (5174 um2; target 58.0 +/- 0.5)

  so ``make signoff-a1`` ended with status 2. The miss stands in
  ``signoff/pending``.

In a first run of the tracker's configuration, before the cases
``early_pilots_dense`` and ``early_pilots_flush`` were in its bench, mutants
failed at 25 of 30: four survivors lay in the waiting line (a tone bit
inverted, the top bit of the tone stuck at 0, the wait condition stuck at 0
and the reset of the line's valid bits removed). The two cases and
``early_pilots`` catch the first three. The fourth still survives, because
pilots that a reset leaves in the line reach only sums that the next data
symbol restarts, and no symbol can close from the line.

B1's ECOs
---------

The tree's B0 rules apply B0's patch procedure to A1's routed partitions, with
B1's synthesis against A1's.

* Tracker (B1-2): 91 cells and 13 flops in the patch, 135 cells added and 41
  removed with the repair and 15 hold cells. The flow's own report reads
  -3.2 ps of setup on the router's extraction, where B0's on A0 read a few ps
  below sign-off too (run record B0 layout ECOs). Sign-off was not run.
* Segment, B1-1, on the first A1 segment layout (the first version of the
  output pass mend): the patch held 390 cells and 5 flops, the same mask
  split of six words as B0's, and the stage stopped at 433 cells against the
  limit of 400. Its repair had left setup at -57.1 ps, from
  ``u_length_select.length_code[0]`` to ``u_product_array.gen_slot[15].a[15]``.
* Segment, B1-2, on R21's segment: the mask split took 454 cells and the patch
  509, over the limit before any placement.

B0's segment ECO met setup by 1.2 ps at 393 cells on A0's layout, with no room
on either figure. Its mask split reuses the gates of the routed segment that
already compute the masks, so its size follows the segment's own synthesis
and repair: the same patch came to 339, 339 and 454 cells of split on A0's
layout and on A1's two layouts. A new run of A1's segment therefore does not
keep the layout on which B0's ECO was closed.

On R21's segment the split found no mask gate of the expected shape for
``tap_word[1]`` and ``tap_word[5]`` and copied the new netlist's gates for
them, which is where the 115 extra cells come from. The same patch worked out
against the synthesized netlists alone, in place of the routed ones, takes
246 cells on A0, 270 on A1 and 269 on A1 synthesized with the operators of
A0's synthesis. On the routed netlists it takes 365 on A0 and 504 on R21, so
the difference comes from what the layout's repair does to the mask gates,
not from the synthesis, and building A1's segment from the aligned synthesis
would not by itself bring the patch under the limit.

T5: A1's segment as an ECO on A0's
----------------------------------

In a trial, A1's segment was laid out as A0's routed segment with a patch from
A0's synthesis to A1's, so that B1's segment could be B0's routed segment with
the same patch. The patch procedure's mask split took the output pass's
change for mask words and asked for every combination of 34 registers, which
did not fit in memory, so the trial ran with the split turned off. The patch
then held 122 cells and 4 flops. After placement setup stood at -528 ps and
after the stage's repair at -143 ps, at the enable of the phasor generator's
clock gate from ``u_output_pass.load_status``, and the stage stopped on a pin
of a cell that the patch had removed.

T6 to T9: A1's segment on A0's, timing
--------------------------------------

The trials ran the A1 ECO of T5 again in copies of the tree, each stage on
A0's routed segment of the main build and in about 80 seconds. Two causes
stood behind T5's miss.

* The hold step of the stage asked for a pin of a rewired cell
  (``u_output_pass._2012_``) that the sweep had removed. The step now skips
  such cells.
* The worst path reached the new cones through three gates of
  ``load_status``'s buffer and inverter tree and 170 ps after the register::

    u_output_pass.load_status$_SDFFE_PP0P_/QN   429.7
    rebuffer439/Y (BUFx12f)                     470.1
    u_output_pass._1589_/Y (INVx1)              524.5
    rebuffer441/Y (BUFx4)                       580.3
    rebuffer442/Y (INVx3)                       637.9
    u_output_pass.eco_2080/Y (AO221x2)          719.2
    ...
    u_phasor_gate.u_cell/ENA                   1130.1   slack -94.7

  The patch took, for each value that a new gate reads, the first net of the
  layout that carries it. With ``--earliest`` it takes the net fewest gates
  from its registers and ports.

The segment's ECO settings let the repair only size cells, because buffers
had taken B0's patch over its limit. A1's patch is far below it, and its
enable cones go through nine new gates, so its repair may buffer.

.. list-table::
   :header-rows: 1

   * - Trial
     - A1: nets read
     - A1: repair
     - A1: cells added, setup (flow)
     - B1: cells added, setup (flow)
     - B1: setup (sign-off slack check)
   * - T6-1
     - first found
     - sizes
     - 157, -29.7 ps
     - not run
     - not run
   * - T6-2
     - fewest gates
     - sizes
     - 139, -1.2 ps
     - not run
     - not run
   * - T6-3
     - fewest gates, a register's own output last
     - sizes
     - 149, -26.6 ps
     - not run
     - not run
   * - T6-4
     - as T6-3
     - buffers
     - 187, +12.5 ps
     - 385, -23.6 ps
     - not run
   * - T8
     - first found
     - buffers
     - 194, +10.9 ps
     - 385, -45.0 ps
     - not run
   * - T7-1
     - fewest gates
     - buffers
     - 162, +13.2 ps
     - 396, -7.3 ps
     - -0.15 ps, one endpoint
   * - T7-2
     - as T7-1
     - buffers
     - 162, +13.2 ps
     - 396, -6.6 ps, swaps under 60 ps
     - +0.29 ps

In T6-2 the worst path was A0's own, from ``u_length_select.length_code[1]``
into the smoothing window, slowed by the new loads on that register's output.
A0's segment reads +14.4 ps in the same report. B0's ECO on A0's segment read
-7.8 ps there and +1.2 ps at sign-off, so B1 on T7 stands where B0 stood.

T7-1 is the build of commit bed9ded, with one change for B1: the
base's gates on paths through B0's patch under 60 ps of slack take SLVT,
where B0 takes those under 40 ps. That swapped 127 gates, against 109, and
the endpoint that missed in T7-1 met. On T7's layouts sign-off's slack check
read:

* A1's segment: setup +21.6 ps, hold +8.2 ps (A0, R20: +21.7 / +8.2 ps);
* B1's segment: setup +0.29 ps, hold +8.5 ps, 396 cells added.

Other changes to B1's repair were tried on T7-1's layout and dropped: gate
cloning (no clone was made, no change), a transition limit of 120 or 150 ps
in its repair (135 and 89 buffers, over the cell limit), a buffering pass
after the sizing (no change) and a swap margin of 100 ps (the same 127
gates as 60). B1's worst path runs from ``length_code[1]`` through
``u_product_array.eco_split_128``, an OAI21x1 of B0's mask split with nine
loads and a 155 ps transition, for which the kit has no larger size.

A1's stage and B1's gave the same DEF at 4, 6 and 8 threads.

R22 and R23: the clean builds of the ECO, and its equivalence
-------------------------------------------------------------

R22 was ``make signoff-a1b1`` from a fresh clone of bed9ded. It stopped after
12 minutes: the tracker's floorplan takes its height from the segment's
placed DEF, so the tree placed A1's segment anew for it, which emptied the
segment's results and the ECO with them. Commit 8705702 gives the tree A0's
placed segment instead.

R23, from a fresh clone of 8705702, rebuilt A0's segment and A1's ECO on it
with the same DEFs as T7 (the A0 segment's routed DEF equalled the main
build's). A1's tracker passed sign-off (setup +11.4 ps, hold +8.3 ps), but
A1's segment failed two checks::

    FAIL  equiv   152 of 10834 registers' next states differ from the
                  synthesised netlist: u_output_pass.fetch_tone[0], ...
    FAIL  rtl     151 of 10924 registers' next states differ from the RTL

The registers are the output pass's own: ``fetch_tone``, ``unpack_tone``,
``hold_phasor``, the queue's pointers and counts, ``pass_active``,
``overrun`` and the phasor generator's registers. The run was stopped there.

The project's own register-by-register simulation (``scripts/netlist_compare.py``,
65,536 patterns, half of them sparse) finds 23 of these endpoints. The patch
reuses every net of the layout that agrees with a net of the new netlist on
its random patterns, and it takes as changed only the endpoints whose
patterns differ between A0's and A1's synthesis, so a function that differs
only in a state those patterns miss is taken as equal. With 65,536 patterns,
half of them sparse (``eco_patch.py --sparse``), 91 endpoints changed where
68 had, the patch held 148 cells and 4 flops, the simulation found no
difference, and the stage gave +11.9 ps at the flow's report. Sign-off's
check still found 129 registers that differ. A proof of the cone of
``u_output_pass.overrun``'s D, written out for each netlist and compared by
Yosys's ``sat``, gives a state that the patterns never take: all of the
cone's 35 registers at 1 but ``load_status``, ``reserved[2]``,
``stop_register``, ``lane_first`` and ``lane_kind`` (so ``unpack_tone`` at 1023
and ``queue_count`` at 7, which the queue never reaches). Sign-off's check
compares next states in every state, so the layout is not signed off. The
equivalence checker's two steps agree: A1's aligned synthesis is proved
equal to A1's RTL, and the final netlist against it ends undecided with a
difference at ``overrun``.

On that layout, B1's patch took 388 cells and its stage read -28.0 ps, where
T7 read -6.6 ps: A1's repair had put a buffer on ``length_code[0]``, which
starts B1's worst paths, so B1's margin follows the details of A1's patch.

A1's segment is therefore laid out anew again (commit 4a0eaea), as in R21.
The ECO stays in the Makefile behind ``A1_SEGMENT_ECO=1``, outside the build
and CI, and runs at commit 4a0eaea. An ECO of this size needs a patch whose
reused nets and changed endpoints are proved, not simulated.

R24: A1 from one clean build
----------------------------

R24 is ``make signoff-a1 RELEASE=1``, then ``make release-wismar_ce-a1`` and
``make handoff-a1``, from a fresh clone of commit 4a0eaea with an empty build
folder. It rebuilt A1's three levels to GDS from their sources, and took
1 h 56 min in all (66 min, 47 min for the top's release run, 2.5 min for the
hand-off). Every figure that its sign-off runs recorded in ``runs/signoff.csv``
equals R21's, so the clean build repeats R21's layouts.

.. list-table::
   :header-rows: 1

   * - Run (R24)
     - ce_segment-a1
     - ce_tracker-a1
     - wismar_ce-a1
   * - Sign-off run
     - PASS, 27 checks
     - PASS, 26 checks
     - PASS, 28 checks
   * - Release run (``--release``)
     - PASS, 28 checks
     - PASS, 27 checks
     - PASS, 29 checks
   * - Setup at SS / hold at FF
     - +18.2 / +7.9 ps
     - +11.4 / +8.3 ps
     - +66.0 / +2.9 ps
   * - Wall time, largest process tree (sign-off run)
     - 18 min 34 s, 27.3 GB
     - 13 min 7 s, 7.7 GB
     - 31 min 44 s, 21.7 GB

The lock check is not applicable in all six runs, since no lock folder lies
beside the clone, as in R20. The project's scripts gave:

* flat timing, pass: setup +13.48 ps at SS, hold +4.16 ps at FF and
  +11.91 ps at SS;
* IR share, pass: 1.72 / 1.76% (VDD / VSS) for the top with a segment;
* scan shift through all 12 chains, pass (5,417, 1,811 / 1,812 and 884 flops);
* pilot loop 56 cycles, reset check pass;
* the clock report: the top's own registers at a mean of 528.2 ps (SS) and
  333.9 ps (FF), the segments' registers 29 to 34 ps later at SS from their
  views' insertion, and 10 to 15 ps later timed flat;
* layout checks: the segment and the top pass, the tracker fails at 60.91%
  utilization as in R21, so ``make signoff-a1`` ended with status 2.

The hand-off (``build/handoff/A1``, 46 files) passed its GDS block check, view
check and SDC check. Its figures, read by ``scripts/handoff_table.py``::

    corner  pin_fF  earliest  latest  mean  early  late
    SS  3.35  443  549  522.4  485.0  559.7
    TT  3.53  344  424  398.4  370.3  426.6
    FF  3.81  288  364  328.2  306.0  350.4

B1 did not run in R24: B0's segment ECO on this segment takes 509 cells (B1-2).

B1-3 to B1-5 and B1-7: a smaller patch for B1's segment
-------------------------------------------------------

On R25's segment, whose sign-off figures equal R24's and R21's, B0's segment
patch held 503 cells and 5 flops. Of the mask split's 437 cells, about 240 were copies of the base
mask's buffer and inverter branches, chains of single-load buffers among
them, and 50 more copied the whole configuration read multiplexer of
``config_read_data[1]``, which gains ``symmetric_register``'s bit. The mask
gates of ``tap_word[1]`` and ``tap_word[5]`` are an AND2 of two gates that
the repair rebuilt, each of which reads a null flag that the new mask drops,
so the split copies the new netlist's gates for them.

``scripts/eco_patch.py`` has two new options, which B1's segment patch uses
(``B1_SEGMENT_PATCH_OPTIONS`` in the Makefile) and A0's and B0's do not:

* ``--short-shadows``: a copied branch leaves out a buffer that feeds one load
  alone, and an inverter with one load behind another inverter, whose load
  then reads the net before the pair;
* ``--splice``: a changed endpoint whose new value is its layout value with one
  product term added keeps its layout logic behind one OR2, and the term is
  an AND of register outputs and ports, reduced to those it needs. For
  ``config_read_data[1]`` it is the address register's eight bits,
  ``access_write``, the reset and ``symmetric_register``, in four AND cells.

.. list-table::
   :header-rows: 1

   * - Trial (on R25's segment, whose sign-off figures equal R24's)
     - Patch options
     - Patch: cells + flops
     - Stage: cells added
     - Setup at the flow's report
   * - B1-2
     - as B0's
     - 503 + 5
     - not run
     - not run
   * - B1-3
     - ``--short-shadows --splice``
     - 371 + 5
     - 444, over the limit of 400
     - -81.1 ps
   * - B1-4
     - and ``--earliest``
     - 371 + 5
     - 436, over the limit
     - -71.3 ps
   * - B1-7
     - as B1-4, with a buffering repair and swaps under 60 ps
     - 371 + 5
     - 617, over the limit
     - -21.3 ps
   * - B1-5
     - as B1-4, on A1's segment laid out again with a 50 ps setup margin in its
       repair
     - 424 + 5
     - not run
     - not run

In B1-3 and B1-4 the stage's repair added 23 buffers for transition and
capacitance and 33 to 41 more for setup, and 4 hold cells. B1-4's worst path
runs from ``length_code[0]`` through two buffers of its tree, the copied mask
gate of ``tap_word[2]`` and ``tap_word[4]`` (an OA221x2 with five loads and a
72 ps transition), a buffer that the repair put behind it, the gated copy of
an operand bit (AND2x4) and the pre-adder's carry chain of 15 cells to
``u_product_array.gen_slot[1].a[15]``. The mask gate, the buffer and the gated
copy take 142 ps of it. B1-5's
margin grew the base's buffer trees, and the patch grew with them. B1-7 shows
how far the stage's repair can go on B1-4's patch when it may buffer: 305
buffers in, 68 out, and setup still -21.3 ps on the same path. None of the
four trials gives B1's segment a layout within the limit.

B1's tracker on R25's tracker, whole sign-off (B1-6)
----------------------------------------------------

R25 is ``make signoff-a1 RELEASE=1`` in the working checkout at commit 64c49a9
with an empty build folder on a new machine. Every A1 level passed its
sign-off run with R24's setup and hold figures, and the scripts gave R24's
results (the tracker's utilization again fails).

B1's tracker ECO (B1-2's settings) on R25's tracker ran the whole sign-off
first. It failed ``clocks``: at TT the clock transition at four of 3,636
register clock pins reached 77.1 ps against 60 ps, at
``u_registers.loss_threshold[8]`` and its neighbours, on a leaf to which the
patch had added new flops. Three more checks (``gatesim``, ``size``,
``equiv``) could not run, since B1's aligned synthesis of the tracker had not
been built before it. The other 24 checks passed.

The new flops had taken the leaves of the nearest registers on their gated
clock, 45 to 70 um away for nine of the thirteen. With ``ECO_FLOP_REACH=20``
(B1-6, commit 3fd041d) a new flop farther than 20 um from that register moves
next to it, and the detailed placement finds it a site. The nine moved flops
then reach their leaves at 287 to 293 ps, and the stage added 131 cells (41
removed, 3 hold cells) with -0.9 ps at the flow's report. The whole sign-off
of ``ce_tracker-b1`` passed, all 28 checks: setup +4.4 ps at SS, hold +8.1 ps
at FF, 131 cells added and none moved. The tracker's frozen table that the
generator writes for this ECO equals the committed
``signoff/ce_tracker-b1.frozen.toml``. The figures this run wrote to
``runs/signoff.csv`` were not committed, since it is not a clean build.

T10: A1's tracker at 58% utilization
------------------------------------

In a copy of the tree, A1's tracker took its width from 58% utilization, as
A0's does, in place of A0's outline. Its die came to 23.27 x 259.95 um, 1.03 um
wider than A0's, and the floorplan check passed at 58.0%. The top placed the
row from the partitions' widths with gaps of 6.76 um, and its feed points
moved (the partitions' did not). The tracker's die is then 6,050 um2, against
its die-area limit of 5,790 um2. At the row's height the limit allows a die
22.27 um wide, and A1's 3,152 um2 of cells fill a core of that width to
60.9%, so the tracker cannot meet both its die-area limit and 58% with A1's
cells. A1 keeps A0's outline, which meets the limit, and the utilization
stays a miss. The trial's change was not kept.

Not met and not run
-------------------

* A1's tracker fills 60.9% of A0's core against the 58% target (R21, R24,
  R25); at 58% it would exceed its die-area limit (T10).
* B1's segment has no layout within the 400-cell limit: on A1's own segment
  the patch takes 376 cells and the stage 436, at -71.3 ps (B1-4), and on A0's
  segment with A1's ECO, where B1 took 396 cells, A1's ECO fails the
  equivalence check (R23). B1's segment and top have no layout, and B1 has no
  sign-off of the segment or the top, no scripts and no hand-off.
* B1's tracker passed its whole sign-off on R25's tracker (B1-6), outside a
  clean build.
