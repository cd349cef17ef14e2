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
of a cell that the patch had removed. The trial's Makefile rules and the
option of the patch script were not committed.

Not met and not run
-------------------

* B1's segment has no layout, so B1 has no sign-off, and no hand-off of A1 or
  B1 was built.
* A1's tracker fills 60.9% of A0's core against the 58% target.
* R21 is not a clean build, and no release run (``--release``) ran on A1.
