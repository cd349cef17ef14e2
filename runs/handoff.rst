Hand-off of A0 and B0
=====================

``make handoff`` builds the hard macro's hand-off of one revision into
``build/handoff/REVISION/``, one folder a level, from each level's final
layout.
A0 was built from the layouts of run R13: the partitions' base variant and the
top's ECO variant (``6_final.odb``, ``.def``, ``.v`` and ``.gds`` of each),
with the partitions' abstracts and timing views from ``build/pnr/PARTITION/views``.
B0 was at first to be given its layouts through the make variables
``HANDOFF_ODB_LEVEL``, ``HANDOFF_DEF_LEVEL``, ``HANDOFF_NETLIST_LEVEL``,
``HANDOFF_GDS_LEVEL`` and ``HANDOFF_VIEWS_PARTITION``. With ``REVISION=B0`` the
target now takes them from the flow variant ``b0`` of every level (see Both
revisions below).

Steps
-----

* Each input must exist and name its level, or the level's step stops with
  ``missing input``. This was seen with a netlist path that does not exist.
* GDS, netlist, and for the partitions the abstract and the three timing views
  are copied. The top's GDS from the flow already holds the partitions'
  layouts, which the flow merges from ``ADDITIONAL_GDS``, so it is copied as
  it is.
* One layout-tool session a level, corner and mode reads the final database
  with that corner's libraries alone. The functional session extracts the
  parasitics with the kit's rules and writes the SPEF. Each session reads the
  committed SDC with the tree built, writes it back, and puts the reference
  register's clock arrival in place of the reference pin (late for ``-max``,
  early for ``-min``).
* The top's abstract and its three timing views are written in sessions of
  their own, one corner each, from the functional SDC without
  ``set_driving_cell``, as the partitions' views are. The flow's
  ``generate_abstract`` step would need a view source of the top (database,
  SDC and SPEF in the variant's results) and a typical library list, and the
  top's flow settings have neither. Adding them would change the top's layout
  stamp and rebuild its layout.
* Checks: the partitions' layouts in the top's GDS, each corner's
  clock-to-output in every view, and each hand-off SDC read in a plain
  OpenSTA session. Then the pin list from the top's DEF and the file list.

The flow's final report writes one SPEF from model 0 of the rules, and the
ASAP7 rules hold only that model, so the hand-off extracts each corner with
model 0. The three files of a level differ only in the last digit of a few
resistances.
They equal the flow's ``6_final.spef`` to the same rounding.

Produced
--------

All of ``build/handoff/A0/``, 46 files and 784 MB, besides the sessions' logs
(``files.txt``):

.. list-table::
   :header-rows: 1

   * - File
     - ce_segment
     - ce_tracker
     - wismar_ce
   * - ``LEVEL.gds``
     - 113.5 MB
     - 32.6 MB
     - 166.5 MB
   * - ``LEVEL.lef``
     - 60 kB
     - 88 kB
     - 87 kB
   * - ``LEVEL_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - 1.00, 1.01, 0.94 MB
     - 1.42, 1.43, 1.43 MB
     - 1.28, 1.24, 1.26 MB
   * - ``LEVEL.v``
     - 20.7 MB
     - 5.7 MB
     - 1.1 MB
   * - ``LEVEL_CORNER.spef``, each
     - 97.3 MB
     - 24.7 MB
     - 21.3 MB
   * - ``LEVEL.func_CORNER.sdc``, ``.shift_CORNER.sdc``, each
     - 108 kB
     - 167 kB
     - 154 kB

``wismar_ce/wismar_ce_pins.csv`` (27 kB) lists the 487 signal pins.

Checks
------

The top's GDS holds four placed copies of ``ce_segment`` and one of
``ce_tracker``, each with its layout (997,499 and 290,140 instances inside).
On a copy with ``ce_segment`` emptied the check failed, as it should.

Clock-to-output at the least slew and load, rising, from ``clk_bb``:

.. list-table::
   :header-rows: 1

   * - Level
     - Output
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ce_segment
     - ``config_read_data[0]``
     - 355.1
     - 266.8
     - 216.3
   * - ce_tracker
     - ``config_read_data[0]``
     - 389.2
     - 287.8
     - 230.6
   * - wismar_ce
     - ``matrix_seg0_entry0_i[0]``
     - 622.4
     - 466.6
     - 377.5

Every output arc falls from SS to TT to FF, by a ratio of at least 1.57 from
SS to FF, so no view carries another corner's clock-to-output.
The check failed on a tracker folder whose fast view was the slow one (ratio
1.00).

Every one of the 18 hand-off SDC files read in ``sta`` with the kit's
libraries and the partitions' hand-off views, on the level's final netlist,
without an error. None sources ``sdc.tcl`` or calls its procedures. The check
failed on the committed top SDC put in place of a hand-off file.

To see that the numbers keep the signed-off checks, the top was timed at SS in
``sta`` with its SPEF, once with the committed SDC (sign-off's procedures,
reference pin) and once with the hand-off SDC. Worst port-path slack, in ps:

.. list-table::
   :header-rows: 1

   * - Paths
     - Committed SDC
     - Hand-off, mean only
     - Hand-off
   * - ``tone_*`` in, hold
     - 15.01
     - 51.95
     - 16.36
   * - ``matrix_segS_ready`` in, setup
     - 67.31
     - 102.07
     - 66.13
   * - ``matrix_*`` out, setup
     - 265.83
     - 231.07
     - 267.02
   * - ``matrix_*`` out, hold
     - 105.90
     - 68.96
     - 104.54

The hand-off SDC stays within 1.4 ps of the committed one, the difference
between the two timers' arrival at the reference register.
Both leave one endpoint unconstrained in functional mode, the first stage of
the reset synchronizer behind ``rst_n``.

The first version put the mean arrival in place of the reference pin, as
``mean_clock_arrival`` gives it. The timer takes the reference pin's early
and late arrival, which lie 35 to 37 ps either side of the mean at SS, so the
mean made the inputs look better and the outputs worse than at sign-off.
The numbers now come from the reference register itself.

The layout tool's mean arrival agrees with OpenSTA's on the same netlist and
SPEF: 282.23 against 282.37 ps (segment, SS) and 520.01 against 519.37 ps
(top, SS).

Scan chains of the final netlists (``scripts/scan_chains.py``): 12 chains,
eight of 5,415 flops in the segments (inverted), two of 1,552 in the tracker
and two of 884 at the top, 48,192 flops in all.

Both revisions
--------------

Both hand-offs were first built from one build folder: A0 from the layouts of
R15 (``make handoff``) and B0 from the first B0 layouts, with the segment's ECO
of commit 9674dc5, which missed setup, and the top's B0 variant on R15's top.
The figures below are from that build. B0's hand-off was built again on the
final B0 layouts of runs B0-3 and B0-4 (``make handoff REVISION=B0``, 2
threads, 3 minutes, 788 MB, every check passed), whose figures were not read
again.
Before this, ``REVISION=B0`` still read A0's layouts and views unless every
input was named on the command line, and the target did not build a missing
GDS, such as the top's A0 GDS, which this build folder did not hold. The
target now takes each revision's own variant and views, and builds each
level's GDS and the partitions' views first.

Both ran with 3 threads and took about 5 minutes each, most of it in merging
the top's GDS. Every check passed for both: the GDS holds four copies of
``ce_segment`` and one of ``ce_tracker`` with their layouts, every view falls
from SS to FF, and all 18 SDC files of each revision read in ``sta`` without
an error. None of the 36 SDC files sources the sign-off command's files.

.. list-table::
   :header-rows: 1

   * - Figure
     - A0 (R15)
     - B0
   * - Files, size
     - 46, 775 MB
     - 46, 787 MB
   * - Instances inside the segments' and tracker's GDS copies
     - 1,000,832 and 288,002
     - 1,008,505 and 292,063
   * - Clock-to-output at SS / TT / FF, ``ce_segment`` ``config_read_data[0]`` (ps)
     - 362.8 / 272.1 / 220.2
     - 363.4 / 272.6 / 220.6
   * - Same, ``ce_tracker`` ``config_read_data[0]`` (ps)
     - 389.6 / 290.4 / 234.6
     - 394.1 / 293.6 / 237.0
   * - Same, ``wismar_ce`` ``matrix_seg0_entry0_i[0]`` (ps)
     - 621.8 / 467.6 / 379.8
     - 621.8 / 467.7 / 379.8
   * - Netlist of the top
     - 1,104,271 bytes
     - the same file

The top's B0 netlist and DEF are A0's, because the top's ECO stage added no
cell on B0's views.

Open
----

* The integration notes' clock arrivals and port numbers are still R13's, and
  were not read again from the R15 and B0 hand-off constraints.
* R13 has no sign-off record yet. It is a different layout from R9 and R12
  (segment 131.18 x 260.20 um against 131.06 x 259.95 um, top 588.6 x
  294.3 um against 588.06 x 294.03 um), and its clock arrivals differ (mean
  at SS 282 ps in the segment against 319 ps at R9's sign-off, 520 ps at the
  top against 638 ps at R12's). The integration notes give R13's figures.
  Whether part of the segment's difference comes from sign-off's own
  extraction was not checked.
* In shift mode, ``sta`` with the kit's sequential libraries as they are
  leaves the registers behind clock gates unconstrained (16,202 endpoints in
  the segment, 5,414 in the tracker and 2,854 at the top, at SS). With the
  copies that sign-off and the hand-off sessions read, the tracker had none.
  The hand-off ships no edited libraries, and the integration notes tell the
  chip top to make the same edit.
* The top's LEF abstract and the GDS were not read in a chip-level flow, and
  no DRC or LVS was run on the hand-off GDS beyond the levels' own sign-off.
* The SRAMs' cells in the GDS are empty, because the kit's SRAMs are
  abstracts.
