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

.. list-table::
   :header-rows: 1

   * - Item
     - Count
   * - Changed pins
     - 25: ``config_read_data[11:0]``, ``loss_threshold[11:0]``, ``pilot_loss``
   * - Patch
     - 85 cells and 13 flops, 12 register pins rewired
   * - Added by the stage
     - 114 (the patch, 13 buffers of the repair, 3 hold cells)
   * - Removed
     - 40, A0's read multiplexer for bits 11:0
   * - Resized, moved
     - 0 of A0's cells (the repair resized 45 of the new ones)
   * - Nets rerouted
     - 294 by the stage, 389 counted by sign-off
   * - New clock sinks
     - 13 on 10 existing leaves of ``clk_bb``

The 13 flops are on ungated ``clk_bb`` leaves and in both chains, which now
hold 1,553 and 1,564 flops (3,117 in all).
Detailed routing ended with no violation, and the stage took about a minute.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 (R13)
     - B0
     - By
   * - Setup at SS
     - +9.0 ps
     - +3.9 ps
     - the flow's final report
   * - Hold at FF / SS
     - +5.0 / +19.8 ps
     - +1.9 / +10.2 ps
     - the flow's final report
   * - Setup at SS
     - +17.8 ps
     - +9.4 ps
     - sign-off, slack check
   * - Hold at FF
     - +8.5 ps
     - +2.2 ps
     - sign-off, slack check
   * - Cell area
     - 3,606 um2
     - 3,617 um2
     - the flow's final report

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

The scratch configuration was ``build/signoff_b0_eco/ce_tracker.toml``: a copy
of ``signoff/ce_tracker.toml`` with ``design = "designs/ce_tracker-b0.json"``,
``synth`` set to ``build/synth_b0/ce_tracker/synth.v``, ``def`` and ``gds`` to
``build/pnr/ce_tracker/b0/``, and this table:

.. code-block:: toml

   [frozen]
   start = "build/pnr/ce_tracker/final.def"
   keep = ["pins", "outline", "clock_tree", "placement"]
   except = ["u_registers.loss_threshold\\[0\\]$_SDFFE_PP0P_", "...", "u_registers._197_", "..."]
   reason = "the 13 pilot-loss flops are new sinks of existing clock leaves; the 40 removed cells are A0's read multiplexer, which the patch replaced"

``frozen`` then passed with 13 allowed clock tree changes and 40 allowed
placement changes.
The final ``signoff/ce_tracker-b0.toml`` needs the same, with the 53 names
listed in ``build/pnr/ce_tracker/reports/asap7/ce_tracker/b0/6_0_patch.txt``
and ``eco.patch``, and its own targets. The names depend on the patch, so
they must be read again whenever it changes.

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
