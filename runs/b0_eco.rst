B0 layout ECOs on the routed partitions
=======================================

B0 is built as a flow variant ``b0`` on A0's routed partitions (R14's
databases, which equal R15's), with A0's RTL, netlists and scripts untouched.
The variant reads the base's filled database, extraction and constraints, and
applies a patch through the existing ECO stage (``flow/eco/eco.tcl``), which
places only the new cells with the others locked and reroutes only the nets
whose pins changed.
The pilot-loss flag is in place on the tracker, and edge smoothing on the
segment meets setup at sign-off by 1.2 ps in 393 cells. Sign-off's
equivalence check leaves registers of both partitions undecided, which
``signoff/pending`` lists as faults of the command, with a register-by-register
simulation standing in (see below).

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
  that miss 10 ps of hold at either corner get a hold cell in front: a
  ``BUFx2`` in the partitions (``eco_hold_cell``), whose lists of barred
  cells exclude the fractional-drive ``HB2xp67`` that the top's stage uses.
* In both partitions the stage applies the partition's list of barred cells
  to what it inserts and sizes (``eco_dont_use``).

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

The stage now applies the partition's list of barred cells and takes
``BUFx2`` for hold (above). In the clean build R17 (commit 0da5eaa, run
record Clean build of both revisions) it added 118 cells (the 116 above held
38 fractional-drive cells that the partition's flow bars: 13 ``NAND2xp5``,
12 ``OAI22xp*``, 9 ``HB*xp67`` hold buffers and 4 others; the 118 hold
none), removed the same 38, rerouted 297 nets and moved or resized none of
A0's cells. The flow's final report reads setup +4.6 ps and hold +6.0 ps,
sign-off +13.0 ps and +6.3 ps, and ``eco_cells`` is 118.

The whole sign-off run of ``signoff/ce_tracker-b0.toml`` before that change
(``make signoff-ce_tracker-b0``, 4 jobs, 31 minutes) passed 27 checks, with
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

The patch finds 493 changed pins: the operand registers
``u_product_array.gen_slot[*].a`` of all 24 slots, the window's column-0 sums
``column0_1``, ``taps_1``, the read data bit ``config_read_data[1]`` and the
new registers. ``u_sweep.tap_null[0]`` is no longer read and is removed.
That follows from the RTL, since the side masks feed both the pre-adds of
``window_a`` and the column-0 sum.

A0's synthesis shares one mask a distance between the two sides, and in 72 of
its gates the mask meets a bit of each side at once (``AND3`` of mask, left
bit and right bit, ``AO21`` of left bit, right bit and inverted mask, and so
on). B0 has no gate of that function, so copying B0's cones took about 2,630
cells. The patch therefore splits the masks in place (``MaskSplit`` in
``scripts/eco_patch.py``):

* The masks are read off both netlists. For every register word, the mask is
  the control net that most gates on a single bit of the word read.
* Every net behind the changed pins gets a target value: A0's logic with the
  base's mask registers held at a pattern that opens all masks, and each tap
  word zeroed by its B0 mask. The targets equal B0's values at every pin of
  the window.
* The gates are taken in order from the registers. A gate that misses its
  target gets a new mask on its mask pins (its side's, the other side's,
  their AND or OR, or a complement). Where the mask came after the two sides
  met, its raw tap bits take gated copies instead (an ``AND2`` or ``OR2`` a
  bit).
* The split is worked out on patterns that take every combination of the
  registers behind B0's masks (nine), half of them with sparse register
  outputs, which give the pre-adders long carry chains. A split on random
  patterns alone was once wrong for one pre-adder carry (below).
* Where a whole branch of A0's mask tree needs the same new mask, its buffer
  is moved instead of its gates. A pin below the first level reads a copy of
  the branch above it, buffer for buffer. Copies of fractional-drive cells
  take the smallest whole drive, which the partitions' cell list allows.
* Each new mask is a copy of A0's mask gate in which the input that carries
  the sides' room reads a new term on the registers that its other inputs do
  not read, so that the half-width decode reaches the mask as in A0. Where the
  term is one gate, the two are one cell (``OA221``, ``OA211``, ``AND4``).
  The complement is the inverting form of the same copy.

Three forms of the masks were laid out. Each took the findings of the one
before it:

.. list-table::
   :header-rows: 1

   * - Masks
     - Cells added
     - Setup at SS (flow)
     - Worst path
   * - A0's mask OR an extra term, one ``AO31`` behind A0's mask gate (commit
       9674dc5)
     - 344
     - -74.8 ps
     - ``length_code[1]``, the ``AO31``, an inverter for the complement and an
       ``OR2`` on a raw bit, 157 ps later at the pre-adder than in A0
   * - copies of A0's mask gates, CONTROL[1] as a flop of its own
     - 376
     - -31.3 ps
     - ``tap_null[4]`` through A0's ``BUFx2`` (10 loads), the new room term
       and the copied mask
   * - the sides' room registered beside the null flags (B0's RTL), copied
       mask gates flattened into one cell
     - 398
     - -10.4 ps (sign-off -2.9 ps, 2 endpoints)
     - ``length_code[1]``, an ``OA211x2`` mask at 17 fF, a copied inverter
   * - the same, with threshold swaps on the base's gates, the flops of the
       base kept in LVT and the new flops' cells barred as in the partition's
       flow (final)
     - 393
     - -7.8 ps (sign-off +1.2 ps)
     - ``length_code[0]``, A0's ``INVx3`` decode (12 loads), an ``OA221x2``
       mask copy and two copied inverters

Two findings changed B0's RTL, within its patch:

* In the first form the new ``CONTROL[1]`` flop hung on the ``CONTROL``
  register's clock gate, whose leaf reached it at 351 ps against 265 ps at
  the operand registers. It is now a flop of its own on the free-running
  clock, written with ``CONTROL`` (one more enable gate).
* The new room terms read the null flags through A0's buffers, which already
  drove the old masks, and added one or two gates in front of the mask. Whether
  a null lies within two or three tones on either side is now registered
  beside the flags, from their next value, as null-within-distance flags
  (their ``QN`` is the room, the polarity the masks need). Within one tone
  the neighbour's flag serves. The bench's B0 runs pass on the changed RTL (sign-off's design and bench
checks).

The new masks read the new registers' own outputs, ahead of the inverter
pairs that B0's synthesis hung on them for their other loads (this moved the
form from -13.3 to -8.3 ps in the flow).

Repair buffers had to stay few: a repair free to buffer every net of the patch
reached -11 ps by its estimate but added 513 cells, and one limited to the
nets that new cells drive to more than three pins added 436. The segment's
edit therefore lets the repair size the new cells and exchange buffers only,
and then swaps A0's gates on paths through the patch under 40 ps at SS to
SLVT (``eco_swap_margin``). The flavors share footprint and pins, so no cell
moves and no wire changes. The swaps are listed in ``6_0_patch_swaps.txt`` of
the variant's reports. A first version swapped flops too (143 cells, +10.9 ps
in the flow), which the partitions bar: the layout check found the new
``CONTROL[1]`` flop as an SLVT ``SDFHx4`` that the repair had chosen, because
the stage did not apply the partition's list of barred cells. The segment's
edit now applies it (``eco_dont_use``), and the swaps leave flops, latches and
clock gates alone. New flops take the earliest free-running leaf within 40 um
(``eco_leaf_reach``), which gained nothing here: every such leaf near the
window reaches its registers at 300 to 312 ps.

The flow's final report reads the routed segment on the router's extraction,
which put the worst path 9 ps later than sign-off (-7.8 against +1.2 ps). The
B0 views are therefore written on sign-off's extraction (``flow/eco/extract.tcl``,
Makefile rule of the B0 views), and the segment's slow view then gives the top
a minimum period of 891.8 ps (895.2 ps on the router's extraction), against
the period of 892.8 ps.

.. list-table::
   :header-rows: 1

   * - Item
     - Count
   * - Patch
     - 365 cells and 5 flops, 652 pins rewired
   * - Added by the stage
     - 393 (the patch, the repair's buffer exchanges and 4 hold cells)
   * - Removed
     - 66, among them ``u_sweep.tap_null[0]``, which B0 no longer reads, A0's
       read multiplexer of bit 1, its taps count and dead mask gates
   * - Swapped to SLVT, moved
     - 113 of A0's gates, none moved
   * - Nets rerouted
     - 879
   * - New clock sinks
     - 5: ``CONTROL[1]`` on a free-running leaf, the four side flags on the
       leaves of ``tap_word`` registers behind the sweep's clock gate

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 (R15)
     - B0
     - By
   * - Setup at SS
     - +14.4 ps
     - -7.8 ps
     - the flow's final report
   * - Hold at FF
     - +7.9 ps
     - +8.9 ps
     - the flow's final report
   * - Setup / hold at SS / FF
     - +21.7 / +8.2 ps
     - +1.2 / +8.5 ps
     - sign-off, slack check
   * - SLVT share
     - 23.5%
     - 23.8%
     - ``make layout-checks-b0-ce_segment``

Proofs and checks on the final B0 segment
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The whole sign-off run of ``signoff/ce_segment-b0.toml`` (10 jobs, 20 min,
11.7 GB at the most) passed 28 checks and ends open only on the listed equiv
row::

    PASS  slack        36 of 36 items passed, 188 s
    PASS  frozen       5 of 5 items passed, 190 s
            note: clock_tree: frozen.except allows 6 changes
            note: placement: frozen.except allows 66 changes
    OPEN  equiv        5 of 6 items passed, 820 s
            error registers: 191 of 10834 registers' next states are undecided:
              u_difference_energy.difference_sum[22], ... and 186 more
    PASS  rtl          7 of 7 items passed, 1074 s
    PASS  ir           2 of 2 items passed, 1193 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF OPEN ce_segment-b0 (not signed off): 28 passed; open: equiv

Its figures: setup +1.2 ps at SS, hold +8.5 ps at FF, 393 ECO cells (goal 400),
113 resized, none moved, 1,156 nets rerouted, 32.67 mW, IR drop 0.46%.

* Of the 191 undecided registers, 64 are the window's column-0 sums, whose
  adders keep A0's cells with split masks, and the others are multiplier
  products and energy sums that the ECO does not touch but that B0's
  synthesis maps with other cells than A0's. The same run of the tracker
  leaves its two multiplier bits undecided again.
* ``make compare-b0-ce_segment`` (``scripts/netlist_compare.py``) simulates the
  final netlist against B0's synthesis on 65,536 patterns, half of them with
  sparse register outputs, and compares all 11,766 register inputs and ports
  by name: no difference. It is a simulation, not a proof. Run on A0's routed
  segment against B0's synthesis it fails at 488 inputs, with 5 registers
  missing and 1 extra, as it should.
* The equivalence checker (``make equiv-b0-ce_segment``) ends without an
  answer after its hour. A0's routed segment against A0's RTL is proved in
  minutes. The segment is therefore not proved equal to B0's RTL, which
  ``signoff/pending`` lists.
* ``make scan-shift-b0-ce_segment`` passes: 2 chains of 5,419 and 5,415 flops
  (10,834: A0's 10,830, the five new flops, less ``tap_null[0]``).
* ``make layout-checks-b0-ce_segment``: SLVT 23.8%, and 36 of 36 floorplan
  and scan checks pass, among them no SLVT flop.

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

* Neither partition's B0 netlist is proved by sign-off's equiv (191 and 2
  registers undecided, again in R17, listed as faults of the command), and the equivalence
  checker gives no answer on the segment. The register-by-register simulation
  stands in for both.
* The segment's setup margin at sign-off is 1.2 ps, and the flow's own report
  reads -7.8 ps on the router's extraction.
