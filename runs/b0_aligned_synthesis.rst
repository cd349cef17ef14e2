B0's aligned synthesis
======================

Runs B0-5 and B0-6, on the build folder of the clean build R17 (commit
0da5eaa, A0's layouts of R17), with the B0 sources of that commit.

Why
---

In R17, sign-off's equiv left 191 registers of the B0 segment and 2 of the B0
tracker undecided, when it compared each final netlist with B0's synthesis.
The ECOs keep A0's cells for all the logic that B0 leaves as it is, while
B0's synthesis, run on the patched sources, builds the same sums and products
with other cells: the undecided registers were the multiplier and energy sums
of the segment, the window's column-0 sums, whose masks the ECO splits in A0's
adder cells, and two product bits of the tracker's residual multiplier.

The synthesis tool can build the operators of a run as an earlier run's file
of choices says, where the text still has them (tools/README.rst, B0's aligned
synthesis). B0's aligned synthesis takes A0's choices, from A0's synthesis run
again and held equal to A0's netlist byte for byte. It built 246 of the
segment's 251 operators and 121 of the tracker's 124 as A0's synthesis did:

.. list-table::
   :header-rows: 1

   * - Partition
     - B0, first synthesis
     - B0, aligned synthesis
   * - ce_segment
     - 66,648 cells, 15,200.8 um2
     - 66,755 cells, 15,219.7 um2
   * - ce_tracker
     - 21,689 cells, 3,007.7 um2
     - 21,609 cells, 2,991.3 um2

A0's synthesis, run again with the file of choices written, gave A0's
netlists of both partitions byte for byte.

B0-5: the patch's cones from the aligned synthesis
--------------------------------------------------

The ECOs of both partitions were built on R17's A0 layouts with the aligned
synthesis in place of the first one, for the patch and for sign-off, and
sign-off ran ``--only equiv,frozen,slack,goals``:

.. list-table::
   :header-rows: 1

   * - Partition
     - Patch
     - Cells added
     - equiv
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - ce_segment
     - 367 cells and 5 flops (R17: 365 and 5)
     - 393
     - PASS, 6 of 6 items
     - -12.3 (FAIL)
     - +8.5
   * - ce_tracker
     - 89 cells and 13 flops (R17: 85 and 13)
     - 138 (``eco_cells``)
     - PASS, 5 of 5 items
     - +12.5
     - +6.4

``goals`` ended in error in both runs because ``--only`` left out the
placement check that measures the die area; it judged nothing here. The
segment's five worst paths run from ``u_length_select.length_code[1]`` (and one
from ``u_registers.symmetric_register``) through the patch's mask split
(``eco_split_38``, an OA211) and two repair buffers into the operand registers
of the product array (``u_product_array.gen_slot[4].a[16]``, -12.3 ps;
``gen_slot[18].a[15]``, -11.4 ps; ``gen_slot[17].a[15]``, -7.8 ps). The
equivalence checker proved this tracker netlist equal to B0's RTL in 83 s.
The cause of the segment's longer path was not traced further: with the first
synthesis's cones, the same layout meets setup (B0-6).

B0-6: R17's ECOs against the aligned synthesis
----------------------------------------------

The ECOs were built again as in R17, with the patch's cones from the first
synthesis, and sign-off compared the final netlists with the aligned synthesis
(``--only equiv,frozen,slack``):

.. list-table::
   :header-rows: 1

   * - Partition
     - Patch
     - equiv
     - frozen
     - Setup at SS (ps)
     - Hold at FF (ps)
   * - ce_segment
     - 365 cells and 5 flops, as R17
     - PASS, 6 of 6 items, 272 s
     - PASS
     - +1.18
     - +8.50
   * - ce_tracker
     - 85 cells and 13 flops, as R17
     - PASS, 5 of 5 items, 175 s
     - PASS
     - +12.98
     - +6.27

The slacks equal R17's. Before the ECOs were rebuilt, R17's own final segment
netlist also passed equiv against the aligned synthesis (6 of 6 items, 58 s).
The equivalence checker, guided by the aligned synthesis's stages, proved the
tracker's final netlist equal to B0's RTL in 44 s.

Proofs by the equivalence checker
---------------------------------

On B0-6's segment, the equivalence checker's one-step job (the final netlist
against B0's RTL), guided by the aligned synthesis's stages, ended after 877 s
without an answer, as the jobs of R17 had. In two steps it proves the segment:

* the aligned synthesis equal to B0's RTL, guided by its own stages (44 s);
* the final netlist equal to the aligned synthesis, with ``scan_en`` held low
  and the scan outputs taken off both (57 s).

``make equiv-b0-ce_tracker`` in two steps passed both on B0-6's tracker as
well, and ``make equiv-b0-ce_segment`` repeated the segment's (102 s for both
steps with the aligned synthesis's own rebuild).

What changed
------------

* Sign-off's B0 configurations compare the final netlists with the aligned
  synthesis (``make synth-b0-aligned-LEVEL``), and the two pending rows of
  equiv are removed.
* The patch keeps its cones from the first synthesis, which B0-5 and B0-6
  show to meet setup where the aligned one's do not.
* ``make equiv-b0-LEVEL`` proves each partition in the two steps above, and
  the pending row of the B0 segment's proof is removed.
* ``make compare-b0-LEVEL``, the register-by-register simulation of the final
  netlist against the first synthesis, stays as a further check.
