B0 layout ECOs on the routed partitions
=======================================

B0 is built as a flow variant ``b0`` on A0's routed partitions (R14's
databases, which equal R15's), with A0's RTL, netlists and scripts untouched.
The variant reads the base's filled database, extraction and constraints, and
applies a patch through the existing ECO stage (``flow/eco/eco.tcl``), which
places only the new cells with the others locked and reroutes only the nets
whose pins changed.
The pilot-loss flag is in place on the tracker and proved.
Edge smoothing on the segment now fits the specification's 400 cells, but it
is not done: the layout misses setup at SS by 46 ps, and the equivalence
checker gave no answer on it (see below).

Method
------

The patch is worked out by ``scripts/eco_patch.py`` from A0's and B0's
synthesized netlists and the routed layout's own netlist:

* Every register input, clock gate input and output port is simulated on
  8,192 random patterns in both netlists, with registers matched by their RTL
  name. A pin whose values differ has changed. A register that only B0 has is
  new.
* Each changed pin gets B0's cone, copied gate by gate until a net whose
  values and support the routed layout already carries. Those nets are
  reused, so repair buffers, sizes and pin swaps in the layout do not matter.
  The support (a Bloom mask of the registers and ports behind a net) is
  compared too, after the first tracker patch reused a vectoring CORDIC gate
  for a read multiplexer term that agreed with it on all 4,096 patterns then
  used.
* Before copying, a layout gate whose counterpart in B0 has the same
  function and the same values on its other inputs gets only the differing
  input connected anew. This is meant for masks and selects.
* The patch fails above 400 cells (``B0_CELL_LIMIT``).

``flow/eco/apply_patch.tcl`` (sourced as ``flow/eco/LEVEL.tcl``) applies it
with odb calls, finding every cell and net by name:

* New flops come in as their scan twins. Each takes the clock leaf of the
  nearest register that shares its clock in B0, with at most two new sinks a
  leaf, and that register's scan enable net. It is stitched into the chain
  after the nearest flop whose output feeds a scan input.
* Cells that only the old logic read are swept.
* New cells start at the mean place of their neighbours, and read a buffered
  net from the nearest buffer of its tree.
* ``repair_timing -setup`` then sizes the new cells and buffers their nets,
  with every other cell and every net that no new cell touches held with
  dont_touch. Changed pins
  that miss 10 ps of hold at either corner get an ``HB2xp67`` in front.

Pilot-loss flag on the tracker
------------------------------

The figures below are from the B0 variant on R14's routed tracker, built in
the work tree from commit 7d5c67a (the same A0 sources as R14).

.. list-table::
   :header-rows: 1

   * - Item
     - Count
   * - Changed pins
     - 25: ``config_read_data[11:0]``, ``loss_threshold[11:0]``, ``pilot_loss``
   * - Patch
     - 85 cells and 13 flops, 12 register pins rewired
   * - Added by the stage
     - 116 (the patch, the repair's buffers and hold cells)
   * - Removed
     - 38, A0's read multiplexer for bits 11:0
   * - Resized, moved
     - 0 of A0's cells
   * - Nets rerouted
     - 295 by the stage
   * - New clock sinks
     - 13 on existing leaves of ``clk_bb``

On R13 the same stage first moved one of A0's cells by a site, which failed
the ``frozen`` check (placement). The repair and the hold cells legalize what
they insert, and A0's cells were then not yet locked. ``flow/eco/apply_patch.tcl``
now locks them from the start of the patch until the ECO's detailed placement.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 (R14)
     - B0
     - By
   * - Setup at SS
     - +4.2 ps
     - +4.8 ps
     - the flow's final report
   * - Hold at FF
     - +9.2 ps
     - +6.0 ps
     - the flow's final report
   * - Setup at SS
     - +12.7 ps
     - +12.7 ps
     - sign-off, slack check
   * - Hold at FF
     - +8.6 ps
     - +6.3 ps
     - sign-off, slack check
   * - Power
     - 0.703 mW
     - 0.749 mW
     - sign-off
   * - Cell area
     - 3,615 um2
     - 3,627 um2
     - the flow's final report

The whole sign-off run of ``signoff/ce_tracker-b0.toml`` (``make
signoff-ce_tracker-b0``, 4 jobs, 31 minutes) passed 27 checks, with
``eco_cells`` (cells added plus moved) at 116 against the goal of 400 and
``frozen`` passing with its 51 listed exceptions.
It failed one, ``equiv``::

    ERROR equiv        4 of 5 items passed, 466 s
            error registers: 2 of 3117 registers' next states are undecided:
              u_pilot_fit.u_residual_multiplier.low_product[16],
              u_pilot_fit.u_residual_multiplier.low_product[17]

B0's synthesis maps the residual multiplier with other cells than A0's
synthesis (3,922 lines of the netlist name it, against 3,777), while the ECO
keeps A0's cells, so sign-off compares two different multiplier structures
and leaves two product bits undecided. The equivalence checker proves the
whole final netlist equal to B0's RTL (``make equiv-b0-ce_tracker``, exit 0),
and sign-off's ``rtl`` check passes. The item stands in ``signoff/pending``
as a fault of the sign-off command.

Earlier passes failed in three ways, and each failure changed the edit or the
patch:

* All 13 flops went on the leaf of the two registers that share their clock
  inside ``ce_tracker_registers``. That BUFx2 then drove 19 sinks at 199 ps of
  slew and clocked the new flops 50 ps late, which gave -59.3 ps of hold at FF
  on the new scan inputs and -56.9 ps of setup. The leaves are now chosen over
  the whole tree, two new sinks at most each.
* With synthesis' sizes the new decode (an ``OR3x1`` driving 13 loads) missed
  setup. A repair with every net free put 220 buffers on nets outside the
  patch. Without buffering, the new read multiplexer first hung on
  ``u_loop_filter.u_slope.value[0]`` ahead of the buffer that the base's
  repair had given it, which made a multiplier path 60 ps slower (-33.3 ps),
  and then, reading from that buffer, on ``u_loop_filter.u_phase.value[0]``,
  which has no buffer and starts a rotation CORDIC path (-23.5 ps). Reading
  from the nearest buffer, and a repair that may buffer only the patch's
  nets, fixed both.
* The first equivalence check failed at ``config_read_data[9]``
  (``NOT-EQUIVALENT``, the suspect cell a vectoring CORDIC ``AND3``), which
  led to the support mask above.

Proofs and checks on the final B0 tracker:

* ``make equiv-b0-ce_tracker``: the equivalence checker proves the final
  netlist equal to ``build/synth_b0/ce_tracker`` from B0's RTL, with
  ``scan_en`` at 0 (exit 0).
* The scratch sign-off configuration with
  ``--only frozen,equiv,rtl,slack,electrical,routing -j 3`` passed all six.
  Its rtl check notes that 466 of 9,553 compare points (multiplier products)
  rest on random cycles.
* ``make scan-shift-b0-ce_tracker`` passed through both chains.
* The same configuration with the layout, decks and timing checks
  (``size, structure, crossings, placement, grid, drc, lvs, corners,
  parasitics, clocks, sdc, constrained, exceptions``) passed 13. Power and ir
  stopped with an error, because they run the bench, whose B0 files do not
  exist (see Open). Macros and antenna are not applicable.
* The stage's own limit was seen to stop it: with ``ECO_CELL_LIMIT=50`` in a
  scratch variant it ended with "114 cells added, over the limit of 50" and
  wrote no database.

Edge smoothing on the segment
-----------------------------

The patch finds 489 changed pins: the operand registers
``u_product_array.gen_slot[*].a`` of all 24 slots (408), the window's
column-0 sums ``column0_1`` (76), ``taps_1`` (3), the read data bit
``config_read_data[1]`` and the new ``CONTROL[1]`` flop.
That follows from the RTL, since the side masks feed both the pre-adds of
``window_a`` and the column-0 sum.

The first patch copied about 2,630 cells because A0's synthesis did not keep
the shared mask on single tap bits.
In 72 gates of A0's layout the mask of a distance meets a bit of each side at
once, such as ``AND3`` (mask, left bit, right bit) and ``AO21`` (left bit,
right bit, inverted mask) for the carries of the pre-adders and the column-0
sum.
B0 has no gate of that function, since its sides have masks of their own, so
the source finder found no counterpart for them, and it left 315 changed pins
wrong.
Moving mask pins alone, by the side of the gate's other inputs, still leaves
283, all of them behind those 72 gates.

We now split the masks in place (``MaskSplit`` in ``scripts/eco_patch.py``):

* The masks are read off both netlists. For every register word, the mask is
  the control net that most gates on a single bit of the word read. The six
  tap words of distances 1 to 3 share one mask a distance in A0 and have one
  each in B0. The control registers are those behind A0's masks
  (``tap_null`` and ``length_code``).
* Every net behind the changed pins gets a target value: A0's logic with the
  control registers held at a pattern that opens all masks, and each tap word
  zeroed by its B0 mask. The targets equal B0's values at all 484 pins of the
  window.
* The gates are taken in order from the registers. A gate that misses its
  target gets a new mask on its mask pins (its side's, the other side's, their
  AND or OR, or a complement). Where the mask came after the two sides met, its
  raw tap bits take gated copies instead (an ``AND2`` or ``OR2`` a bit). No gate
  was left over.
* The split is worked out on patterns that take every combination of the nine
  control registers (``tap_null``, ``length_code`` and ``CONTROL[1]``), half of
  them with sparse register outputs, which give the pre-adders long carry
  chains. A first split on random patterns alone was wrong for one case, see
  below.
* A0's mask nets reach their gates through buffer trees. Where a whole branch
  needs the same new mask, its buffer is moved instead of its gates, which cut
  the moved pins from about 1,000 to 717. A pin below the first level reads a
  copy of the branch above it, buffer for buffer, so the new masks have A0's
  drive and depth. The copies and the complements of the masks take about 160
  buffers and inverters.
* Each new mask is one ``AO31`` (or ``AO21``) cell: A0's mask, or the half-width
  decode and the room of its own side with ``CONTROL[1]`` low. A0's mask path
  gains that one cell.
* ``taps_1`` and ``config_read_data[1]`` take B0's cones, which reuse the new
  masks.

In the stage, the segment's edit (``flow/eco/ce_segment.tcl``) lets the repair
only size the new cells and buffer nets over their slew or load limits. The
tracker keeps the repair as before.

.. list-table::
   :header-rows: 1

   * - Item
     - Count
   * - Patch
     - 337 cells and 1 flop, 717 pins rewired
   * - Added by the stage
     - 363 (the patch, 24 cells of the repair, 1 hold cell)
   * - Removed
     - 35: A0's read multiplexer of bit 1, its taps count, and mask gates and
       buffers that nothing reads any more
   * - Resized, moved
     - 0 of A0's cells
   * - Nets rerouted
     - 741
   * - New clock sinks
     - 1 (``CONTROL[1]``), on the leaf of ``u_registers.u_control``'s clock gate

.. list-table::
   :header-rows: 1

   * - Figure
     - A0
     - B0
     - By
   * - Setup at SS
     - +14.4 ps
     - -46.3 ps (TNS -742 ps)
     - the flow's final report
   * - Hold at FF / SS
     - +7.9 / +21.6 ps
     - +6.3 / +4.1 ps
     - the flow's final report
   * - Cell area
     - 17,225 um2
     - 17,256 um2
     - the flow's final report

Detailed routing ended with no violation. The stage took about four minutes,
and the patch a minute and a half. Two runs of the stage from the same patch
gave the same netlist and layout.
The worst path runs from ``u_length_select.length_code[1]`` through the new
``AO31`` of a distance-1 mask (60 ps at 86 ps of slew), a copied branch, an
``OR2`` that gates a raw tap bit and a carry chain of 14 full adders to
``u_product_array.gen_slot[13].a[15]``.
A0's operand paths had 47 to 56 ps at SS, and the split adds one mask cell and,
on the gated bits, one gate.

The figures above come from a work tree whose patch stage did not yet lock
A0's cells through the repair. Built from this commit's files, where they
stay locked (the tracker's frozen check needed it), the same patch gives 344
cells added and 35 removed, and the flow's final report then reads setup
-74.8 ps at SS (TNS -3,778 ps) and hold +6.8 ps at FF and +4.8 ps at SS. The
new cells can no longer push A0's cells aside when they are legalized, so
they stand further from their nets. Whether the earlier layout had moved any
of A0's cells was not checked, and sign-off was not run on this one.

Earlier passes failed in five ways:

* With B0's own mask gates and every pin moved, the new masks carried 1,004
  pins. The repair added 351 buffers (522 cells, over the limit) and left
  -64 ps, from the new ``CONTROL[1]`` flop.
* Copying the branches made the stage hang. Its step that hangs a new cell on
  the nearest buffer of its net's tree had put a copied buffer on a buffer
  below itself, which closed a loop. That step now skips buffers below the cell.
* It then moved the copied buffers onto A0's buffers of the same tree, which
  made the mask paths seven cells deep (-149 ps). It now leaves the trees that
  the patch builds alone.
* Masks made of two ``NAND`` gates on A0's inverted mask came out worse than
  the ``AO31`` (-73 against -49 ps before routing), because the repair shrank
  them.
* The split worked out on 8,192 random patterns (a layout of -42.1 ps) was
  wrong. Sign-off's equivalence and RTL checks on a scratch configuration
  (below) found it::

     FAIL  equiv        5 of 6 items passed, 952 s
             fail registers: 3 of 10831 registers' next states differ from the synthesised netlist: u_product_array.gen_slot[1].a[14], u_product_array.gen_slot[1].a[15], u_product_array.gen_slot[1].a[16]
     FAIL  rtl          5 of 6 items passed, 1674 s
             fail registers: 2 of 10916 registers' next states differ from the RTL: u_product_array.gen_slot[1].a[15], u_product_array.gen_slot[1].a[16]

  A simulation over every combination of ``tap_null``, ``length_code`` and
  ``CONTROL[1]`` with sparse tap data showed it for the left side closed, the
  right side open, ``CONTROL[1]`` low and a right tap of 0x6000:
  ``window_a[1]`` is then 0 - 0x6000, and bit 14 came out 1. The gate was an
  ``AO32`` of slot 1's pre-adder (left bit, mask, right bit) that the split had
  given the right side's mask, which random data with its low 13 bits clear
  would have caught. Patterns with a shared, a sparse and a dense quarter alone
  did not change the split. With every combination of the control registers
  and half the patterns sparse it chose otherwise, and the same simulation then
  passed on all 2,176 pins of the window for sparse, dense and random data.

Proofs and checks on the final B0 segment:

* ``make equiv-b0-ce_segment`` was run on an earlier netlist of the same split
  method. It ended without an answer (exit 2) after 13 minutes, with no pairing
  of the registers found. The same check of A0's routed netlist against A0's
  RTL passed in 1.5 minutes. With the reset named (``rst_n`` low for two
  cycles) it used up its budget at 2,343 s, again without an answer. It was not
  run on the final netlist, so equivalence is not proved.
* ``make scan-shift-b0-ce_segment`` passed: 2 chains of 5,416 and 5,415 flops
  (10,831, A0's 10,830 and ``CONTROL[1]``).
* The scratch sign-off configuration with ``--only equiv,rtl,slack,electrical
  -j 3`` passed rtl and electrical. Its equivalence check found no difference
  but left 61 registers undecided, which counts as a failure::

     PASS  electrical   13 of 13 items passed, 499 s
     FAIL  slack        35 of 36 items passed, 500 s
             fail setup/func/SS: -0.038716 ns (at least 0), u_length_select.length_code[1]$_SDFFE_PP0P_/QN to u_product_array.gen_slot[13].a[15]$_DFF_P_/D; 34 of 22327 endpoints miss, by 0.4026 ns in all
     ERROR equiv        5 of 6 items passed, 1097 s
             error registers: 61 of 10831 registers' next states are undecided: u_sweep.u_window.column0_1[0][0][10], u_sweep.u_window.column0_1[0][0][11], u_sweep.u_window.column0_1[0][0][12], u_sweep.u_window.column0_1[0][0][13], u_sweep.u_window.column0_1[0][0][14] and 56 more
     PASS  rtl          7 of 7 items passed, 1234 s
             note: not a full proof: 2428 of 33458 compare points rest on 20000 random cycles (u_difference_energy.delta0_sum_3[10], u_difference_energy.delta0_sum_3[11], u_difference_energy.delta0_sum_3[12] and 2425 more)
     figures: period_ns=0.8928 setup_slack_ns=-0.038716 hold_slack_ns=0.004833
     SIGNOFF FAIL ce_segment (not signed off): 2 passed; failed: equiv, slack

Sign-off configurations
-----------------------

Each partition's ``signoff/LEVEL-b0.toml`` is a copy of its A0 configuration
with B0's design, synthesis and layout, and an ECO size goal
(``cells_added + cells_moved``, at most 400). Its ``[frozen]`` table stands in
``signoff/LEVEL-b0.frozen.toml``, written by ``make frozen-lists`` from the
patch (``scripts/frozen_except.py``). The table starts from A0's routed DEF,
keeps pins, outline, clock tree and placement, and excepts the patch's new
flops (new clock sinks) and the cells that it removed. ``make signoff`` checks
the committed tables against the build (``make frozen-lists-check``).

``signoff/wismar_ce-b0.toml`` takes the top's B0 variant, which starts from
A0's final top and reads B0's partition views, GDS and sign-off reports. The
top's RTL is A0's. On the B0 tracker views (and A0's segment views, standing
in for B0's until the segment's ECO exists) the top's ECO stage needed no
edit.

The segment's scratch configuration for the runs above,
``build/signoff_b0_eco/ce_segment.toml``, is a copy of
``signoff/ce_segment.toml`` with B0's design, netlist, DEF and GDS and no
``[frozen]`` table, since only equiv, rtl, slack and electrical were run.

Open
----

* The segment's proof. The equivalence checker gave no answer on the split
  netlist, where A0's routed netlist passes in minutes, and sign-off's equiv
  left 61 registers of the window undecided. Only its rtl check passed.
* The segment's setup at SS (-46.3 ps by the flow, -38.7 ps by sign-off). The
  operand paths of the pre-adders have no room for the extra mask cell, so the
  masks need a faster form, or the repair needs leave to size A0's cells on
  those paths.
* The tracker's equiv item (two multiplier product bits undecided), listed in
  ``signoff/pending`` as a fault of the sign-off command.
* After the changes to ``scripts/eco_patch.py`` and
  ``flow/eco/apply_patch.tcl`` for the segment, the tracker's ECO was run
  again and gave the same patch and the same DEF, byte for byte.
* Not run: the top's B0 sign-off, ``make signoff-b0``, the top's scan shift
  through all 12 chains with B0's partitions, and flat timing on B0, all of
  which need the segment's B0 layout.
