B0 layout ECOs on the routed partitions
=======================================

B0 is built as a flow variant ``b0`` on A0's routed partitions (R13's
databases), with A0's RTL, netlists and scripts untouched.
The variant reads the base's filled database, extraction and constraints, and
applies a patch through the existing ECO stage (``flow/eco/eco.tcl``), which
places only the new cells with the others locked and reroutes only the nets
whose pins changed.
The pilot-loss flag is in place on the tracker and proved.
Edge smoothing on the segment is not: its patch needs 2,634 cells and a flop,
over the specification's 400 a partition, and the build stops at that check.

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

A0's layout gates the taps of both sides of a distance with one mask net, as
A0's RTL allows. For example, the ``OR2`` gates on bits of ``tap_word[2]`` and
``tap_word[4]`` read the same inverted mask, and repair has cloned that mask
logic in places. B0's netlist gates each side with its own mask and builds the
adders behind them differently. The gate-by-gate source finder moved 612 gate
inputs to B0's masks, but 315 changed pins still differed, and copying their
cones costs 2,634 cells (1,510 in the product array's operand logic, 1,060 in
the window).
``make build/pnr/ce_segment/b0/final.def`` therefore stops at the patch step
with "2635 cells to add, over the limit of 400".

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

Open
----

* The segment's ECO. A hand-written edit that gives each side its own mask
  and moves only the mask inputs of the gating cells would keep A0's adders.
  Why the source finder left 315 pins unsolved was not worked out.
* ``make b0-sources`` fails: the second hunk of
  ``eco/b0/tb/edge_smoothing.patch`` no longer applies to the testbench after
  its latest change. B0's RTL for these runs was made by applying the two RTL
  patches by hand, so the bench, coverage, mutants and gate-level simulation
  were not run on B0.
* The tracker's hold at FF fell from +8.5 to +2.2 ps at sign-off. It passes,
  but it leaves less for flat timing across the levels, which was not run.
* The top's scan shift through all 12 chains with B0's partitions
  (``make scan-shift-b0-wismar_ce``) needs the segment's B0 netlist and was
  not run.
* The A0 stamps of this build predate the last commits, so the B0 targets
  were run with make's ``-o`` on A0's netlists and routed layouts. A clean
  build has not been run.
