B0 testbench runs
=================

The first B0 function checks (run record B0 RTL and function checks) ran only
the nine B0 cases, and the tracker and the top missed their coverage and
mutant bars.
A0's ``tracker_sweep`` and ``limits`` reach the reciprocal seed table, the
rotation table and the slope limits, and its other runs reach the gain
registers, the register map and the output buffers. Most of them cannot run
on B0 as they are, because edge smoothing changes the rows at the edge tones.

Cases added
-----------

``model/make_cases_b0.py`` now also writes ten A0 cases at B0:
``b0_backpressure``, ``b0_overrun``, ``b0_reset_traffic`` (A0's ``reset``),
``b0_ltf_two``, ``b0_ltf_four``, ``b0_flat_shift``, ``b0_tracker_sweep``,
``b0_limits``, ``b0_no_data`` and ``b0_window_rounding``.
Each is built by A0's own code and seeds and run through the model at B0.
The pilot steering of ``limits`` follows the revision of its stimulus, so it
steers with the B0 model.
The stimulus, reply, pilot and phasor files equal A0's, and only rows at the
edge tones differ (``b0_backpressure`` takes one tap, so all its files
equal A0's).
The testbench patches give each the handling of its A0 case, including
``b0_stall_pass0`` on ``b0_ltf_two`` and the 21-cycle latency of
``b0_limits``.

The second hunk of ``eco/b0/tb/edge_smoothing.patch`` no longer applied to
tb/, whose full-band latency call had gained an exact count, so
``make b0-sources`` stopped. It was written again against the current
testbench.

A bench takes at most twelve runs, and all these cases together would take
more than the 40 s of simulation that a bench should stay within, so each B0
design file lists what its level needs and chains some cases with ``+then``:

.. list-table::
   :header-rows: 1

   * - Level
     - Runs
     - Simulator CPU
   * - ce_segment
     - ``b0_workload``, ``b0_overrun``, ``b0_reset_traffic``, ``b0_ltf_two``,
       ``b0_ltf_four`` then ``b0_window_rounding``, ``b0_flat_shift``,
       ``b0_edges_flat`` then ``b0_edges_sloped``,
       ``b0_full_band`` then ``b0_narrow``, ``b0_symmetric``,
       ``b0_threshold``, ``b0_reset``, ``b0_limits`` then ``b0_no_data``
     - 33.1 s
   * - ce_tracker
     - ``b0_workload``, ``b0_backpressure``, ``b0_reset_traffic``,
       ``b0_ltf_four``, ``b0_flat_shift``, ``b0_edges_flat`` then
       ``b0_edges_sloped``, ``b0_threshold`` then ``b0_set_clear``,
       ``b0_reset``, ``b0_tracker_sweep``, ``b0_limits`` then ``b0_no_data``
     - 36.7 s
   * - wismar_ce
     - ``b0_workload``, ``b0_stall_pass0``, ``b0_overrun``,
       ``b0_reset_traffic``, ``b0_ltf_two``, ``b0_ltf_four``,
       ``b0_flat_shift``, ``b0_symmetric``, ``b0_threshold`` then
       ``b0_set_clear``, ``b0_reset``, ``b0_tracker_sweep``, ``b0_limits``
       then ``b0_no_data``
     - 33.1 s

Every A0 case regenerated to identical files in a scratch folder, and so did
every B0 case, old and new.

Results
-------

The scratch configurations of the first B0 checks, with the new design
files, were run with ``signoff run CONFIG --only
design,bench,coverage,mutants``, on two jobs for the tracker and the top and
on four for the segment's last run. The tracker's::

    PASS  bench        13 of 13 items passed, 238 s
    PASS  coverage     3 of 3 items passed, 249 s
    PASS  mutants      2 of 2 items passed, 1010 s
       all pass 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)

The top's mutant check caught every mutant of both draws, with two proved
equivalent.

.. list-table::
   :header-rows: 1

   * - Level
     - Lines / branches, before
     - Lines / branches, after
     - Mutants all / control, before
     - Mutants all / control, after
   * - ce_segment
     - 97.1 / 96.4%
     - 98.4 / 98.1%
     - 26 / 16
     - 28 / 17
   * - ce_tracker
     - 74.4 / 63.3%
     - 99.3 / 99.2%
     - 22 / 16
     - 27 / 16
   * - wismar_ce
     - 88.6 / 84.1%
     - 98.7 / 98.5%
     - 25 / 20
     - 30 / 20

The segment's first list had no ``b0_ltf_four`` and left two more
survivors, ``ce_smoothing_window.sv:172`` (bit 4 of the row 1 rounding sum
stuck at 1) and ``ce_ltf_accumulator.sv:138`` (``ltf_four`` stuck at 0), which
A0 catches with ``ltf_four`` then ``window_rounding``. With that run added
both are caught (``b0_ltf_four`` then ``b0_window_rounding``).
The segment's five survivors are A0's, on the same lines:
``ce_bank_scheduler.sv:130`` (all 0), ``ce_smoothing_window.sv:277`` (all 24),
``ce_smoothing_sweep.sv:205`` (control 96), ``ce_tone_input.sv:35`` (control
104) and ``ce_bank_scheduler.sv:177`` (control 107).

The tracker's lines at ``ce_fit_solver.sv`` 346 to 349, the clamp of the
rounded slope, stay uncovered as in A0.
Its seven survivors are A0's seven on the same lines (run record Mutant
survivors), none of which shows at the block's pins:

* all 21, ``ce_rotation_cordic.sv:362``, ``!rst_n`` stuck at 0 in the gate
  of segment 2's start phasor
* all 24, ``ce_fit_solver.sv:59``, ``!rst_n`` inverted in the scaled sums'
  gate
* all 28 and control 106, ``ce_pilot_queue.sv:89``, the reset of ``count``
  removed
* control 102, ``ce_pilot_queue.sv:33``, slot 3's gate enable stuck at 1
* control 109, ``ce_fit_solver.sv:152``, ``sum_enable`` stuck at 1
* control 112, ``ce_vectoring_cordic.sv:70``, the stage 7 gate enable stuck
  at 1

Not run
-------

* Gate-level simulation of the new runs, on any netlist.
* The before figures are the first B0 checks' and were not run again.
* The tracker's and the top's lists were not run again after
  ``b0_window_rounding`` was added, which only the segment runs.
