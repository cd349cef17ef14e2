ECO on the top's routed layout (R12)
====================================

R12 is R11's routed top with one scripted ECO after the flow: hold buffers on
the input paths, so that the top meets hold with the port budgets of flat
timing as well as with its own.
The RTL is that of commit f7836b5, the top's flow that of commit 82b4bcd, and
the ECO stage that of commit 33934a0.
The partitions are R9's.

Cause
-----

The constraints count every port budget from the mean clock arrival at the
registers of the layout being timed (``at_mean_arrival`` in each SDC).
At the top's sign-off the partitions come in as timing views, and the mean
takes in only the top's own 1,770 registers.
Flat timing reads all 48,210 registers, and the top's own trail the mean of
all of them.
Mean arrival in R11, read with OpenSTA on the flat design with extracted
parasitics (midway between early and late):

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - SS (ps)
     - FF (ps)
   * - top's own
     - 1,770
     - 638.3
     - 388.6
   * - u_segment0 to u_segment3
     - 10,834 each
     - 623.3, 616.3, 612.0, 621.3
     - 383.0, 380.1, 367.7, 379.0
   * - u_tracker
     - 3,104
     - 625.3
     - 385.3
   * - all
     - 48,210
     - 619.4
     - 378.4

An input path into one of the top's registers therefore has 18.9 ps (SS) and
10.2 ps (FF) less hold slack flat than at the top's sign-off, where R11 had
+2.2 ps.
Flat timing with OpenSTA on R11 found hold misses at one endpoint at SS
(-13.08 ps, ``scan_in[11]`` into ``u_output_buffer1.head_beat[14]``) and
eleven at FF (-7.78 ps to -0.04 ps), all of them input paths into the top's
own registers.

Edit
----

The ECO stage (``flow/eco/eco.tcl``) reads the base layout's database,
constraints and extraction, applies the top's edit (``flow/eco/wismar_ce.tcl``),
places only the new cells with the others locked, destroys the wires of the
nets whose pins changed, routes those incrementally, and puts the fill back.
The stock final report and GDS steps then run on the result, in the flow
variant ``eco``.

The edit gives every endpoint of an input path at least 20 ps of hold slack
at FF and 30 ps at SS in the top's own timing: the offsets above plus a guard
of about 10 ps, which covers the flow's timer and extraction against
sign-off's. With the constraints read again as the stage reads them, the
flow's timer gave R11's worst input path (``scan_in[11]`` into
``u_output_buffer1.head_beat[14]``) -3.7 ps at FF, where sign-off's worst
hold slack on R11 was +2.2 ps.
An endpoint gets a ``BUFx2`` in front of its pin where its setup slack at SS
is at least 40 ps, and the rounds repeat until none is left under the margin.

* Rounds: 150, 24 and 1 buffers, 175 in all, at 150 endpoints; no endpoint
  was left out for setup.
* 325 nets rerouted; detailed routing ended with no violation after three
  passes.
* The stage, the final report and the GDS took 57 seconds.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - R11
     - R12
     - By
   * - Setup at SS
     - +70.3 ps
     - +59.6 ps
     - the flow's final report
   * - Hold at FF / SS
     - +1.8 / +5.4 ps
     - +12.8 / +32.1 ps
     - the flow's final report
   * - Setup at SS
     - +74.2 ps
     - +69.4 ps
     - sign-off, slack check
   * - Hold at FF
     - +2.2 ps
     - +13.0 ps
     - sign-off, slack check
   * - Flat setup, SS
     - +17.0 ps (router's timer)
     - +17.83 ps
     - ``make flat-timing``
   * - Flat hold, FF / SS
     - -8.55 / -12.95 ps (router's timer); -7.78 / -13.08 ps (OpenSTA)
     - +8.17 / +18.50 ps
     - ``make flat-timing``

The worst flat setup path stays inside the tracker (into
``u_rotation_cordic.digits[0]``), and the worst flat hold paths at FF are
scan paths inside the segments (+8.17 ps at ``u_sweep.tap_word[6][121]``, as
at the segment's own sign-off). The top's input paths no longer bind.
Both modes give the same hold figures; ``make flat-timing`` read R12's top and
R9's partitions from their sign-off runs' netlists and extractions, with no
loaded net left without parasitics.

The whole sign-off run on R12 passed (``SIGNOFF PASS wismar_ce``, run record
Sign-off of every level), and the project's scan shift through all twelve
chains, SLVT share (3.5% of 10,976 cells), channel, clock and IR share checks
pass on its final netlist and extraction.
Rebuilt after a change to a comment in the top's flow configuration, the
layout came out identical, and so did a clean clone's build.

Weaknesses
----------

* The margins are constants taken from R11's measured offsets. The stage does
  not measure the offset itself, so a change to the top's tree or the
  partitions' needs them read again from flat timing.
* The ECO judges slack with the flow's extraction of the base layout. The new
  buffers' nets have no parasitics until the final report extracts them.
