IR drop fed where the levels connect (T4, R13)
==============================================

Until now each level's static IR drop was fed over the whole length of its
supply pins: the top over its M7 straps, the segment over its M6 pins and
the tracker over its M5 pins. No level saw the drop along its straps between
the points where the level above connects (design review item R15).
Each configuration now includes a file of feed points, ``power.sources`` in
``signoff/LEVEL.feeds.toml``, which ``scripts/feed_points.py`` writes from the
routed layouts (``make feed-points``).
The trial runs below (T4) read R9's partitions and R12's top, with the same
RTL, constraints and layouts as the sign-off record (the reports' input
digests agree). The clean build R13 then ran with the feed points of its own
layouts (section R13).

Feed points
-----------

The script reads the top's special wiring and the partitions' abstracts.
A partition is fed at the top's vias onto its supply pins, and the top at
the crossings of its M7 straps with the chip's M8 straps, whose pitch the
integration notes assume (50 um for each net, east-west). They give no
offset, so VDD is taken at 25 um above the south edge and every 50 um, and
VSS half a pitch above each VDD strap. On a die 294 um high this gives VDD
six rows and VSS five, the fewest that a 50 um pitch allows.

.. list-table::
   :header-rows: 1

   * - Level
     - Net
     - Layer
     - Points
     - Pattern
   * - wismar_ce
     - VDD
     - M7
     - 342
     - 57 straps, 54 at 10.8 um from x = 3.816 um and three in the
       channels, rows at y = 25, 75 ... 275 um
   * - wismar_ce
     - VSS
     - M7
     - 280
     - 56 straps, 55 at 10.8 um from x = 3.080 um and one in a channel,
       rows at y = 50, 100 ... 250 um
   * - ce_segment
     - VDD
     - M6
     - 576
     - 12 columns at 10.8 um from x = 10.296 um, on each of the 48 pins
   * - ce_segment
     - VSS
     - M6
     - 576
     - 12 columns at 10.8 um from x = 9.560 um, on each of the 48 pins
   * - ce_tracker
     - VDD
     - M5
     - 376
     - 47 rows at 5.4 um from y = 6.297 um, on each of the 8 pins
   * - ce_tracker
     - VSS
     - M5
     - 376
     - 47 rows at 5.4 um from y = 5.913 um, on each of the 8 pins

The four segment instances each get 12 columns on each net, at different
offsets from their west edge. The script takes the instance with the fewest
points and then the longest stretch of pin without a feed, an open end
counted twice. That is ``u_segment1`` on both nets: its first VDD column lies
9.2 um from the west end of the pins, against 6.6, 4.0 and 6.2 um in
``u_segment0``, ``u_segment2`` and ``u_segment3``. The other three patterns
were not run.

Results
-------

Each level was run with ``--only power,ir -j 3`` on a copy of its
configuration that points at the layouts. Power is unchanged (0.8948 mW,
32.515 mW and 133.20 mW), so the change in drop comes from the feed alone.

.. list-table::
   :header-rows: 1

   * - Level
     - Rail
     - Fed over pins (%)
     - Fed at points (%)
     - Worst place after
   * - wismar_ce
     - VDD
     - 0.5654
     - 1.2600
     - ``u_segment2`` (8.82 mV)
   * - wismar_ce
     - VSS
     - 0.5767
     - 1.3253
     - ``u_segment3`` (9.28 mV)
   * - ce_segment
     - VDD
     - 0.3257
     - 0.3414
     - ``sram_clock_buffer_1`` (69.66, 206.01)
   * - ce_segment
     - VSS
     - 0.3474
     - 0.3631
     - ``sram_clock_buffer_1`` (69.66, 205.74)
   * - ce_tracker
     - VDD
     - 0.0817
     - 0.0881
     - ``clkbuf_2_0_0_clk_bb`` (10.53, 126.63)
   * - ce_tracker
     - VSS
     - 0.0841
     - 0.0909
     - ``clkbuf_2_0_0_clk_bb`` (10.53, 126.90)

The top's drop more than doubled, because the segments' current now runs
along the M7 straps to the nearest M8 row, up to 25 um away. VSS is worse
because its end rows lie 26 um and 28 um inside the ends of the segments'
pins, where VDD's lie within about 3 um of them. The solver gives a
partition one node at the top, so the worst place there is a segment and
not a point on the straps.
The partitions changed little: the top's vias lie 10.8 um apart on the
segment's pins and 5.4 um apart on the tracker's, so their own straps carry
the current only a short way. Every level stays within its 1.5% and no grid
change is needed.
``scripts/ir_share.py`` on the three reports::

    Rail      Top % Partition        Drop %    Sum %
    VDD      1.2600 ce_segment       0.3414   1.6014
    VSS      1.3253 ce_segment       0.3631   1.6884

    IR SHARE PASS

Before, the sums were 0.89% (VDD) and 0.92% (VSS).

Partition power at the top
--------------------------

The top's power check notes that each ``ce_segment`` counts with 32.52 mW
and ``ce_tracker`` with 0.8948 mW of its own run. These are the
``power_mw`` figures of the partitions' sign-off reports, and the ir step's
instance powers (``ir/VDD.tcl`` and ``ir/VSS.tcl``) give ``u_segment0`` to
``u_segment3`` 32.515 mW each and ``u_tracker`` 0.895 mW.
The top's ``macro_power_mw`` of 130.955 mW is exactly four segments and the
tracker. The segment's figure holds its four SRAMs at 6.66 mW each: 3.16 mW
from the SRAM model's Liberty at the workload's activity, plus the 3.5 mW of
``power.macro_mw`` in the locked limits. The solver spreads each
partition's current over the top's vias onto its pins: in the top's runs the
576 M6 to M7 vias on the pins of ``u_segment1`` and of ``u_segment3`` carry
46.45 mA on each net, which is 32.515 mW at 0.7 V.

Runs
----

.. list-table::
   :header-rows: 1

   * - Level
     - Wall time
     - Power step (s)
     - Largest process (GB)
     - All processes (GB)
   * - ce_tracker
     - 7 min 52 s
     - 325
     - 0.90
     - 2.1
   * - wismar_ce
     - 8 min 13 s
     - 208
     - 1.07
     - 1.9
   * - ce_segment
     - 33 min 42 s
     - 1,360
     - 3.77
     - 6.3

The levels ran one after the other. The largest process is the one with the
highest peak, and all processes were summed every 2 s. The solver took about
two minutes per net on the segment, one on the top and half a minute on the
tracker, and the power step most of the rest.

R13
---

The clean build of commit c450f48 regenerated the points from its own
layouts (336 VDD and 285 VSS points at the top, 576 a net on the segment, 376
a net on the tracker) and checked them against the committed files before
the top's run. The top's run in the clean build started beside the
partitions' runs and found neither of their reports, so it counted no
partition power (run record Clean sign-off of A0). The top's power and ir
checks were therefore run again on the same layout once the partitions' runs
had ended (``--only power,ir,levels``, 6 minutes): each segment then counts
with 32.35 mW and the tracker with 0.754 mW, 132.3 mW in all.

.. list-table::
   :header-rows: 1

   * - Level
     - VDD (%)
     - VSS (%)
     - Worst place
   * - wismar_ce
     - 1.2596
     - 1.3183
     - ``u_segment3``
   * - ce_segment
     - 0.4454
     - 0.4273
     - ``sram_clock_buffer_1`` (20.41, 258.39), a bank clock buffer
   * - ce_tracker
     - 0.0897
     - 0.0841
     - clock buffers at the west pins

The segment's drop rose from T4's 0.34% because its worst place is now one
of the bank clock buffers that R13 puts beside each bank's clock pin, at the
top edge (run record SRAM clock buffers at the banks).
``scripts/ir_share.py`` on the three reports::

    Rail      Top % Partition        Drop %    Sum %
    VDD      1.2596 ce_segment       0.4454   1.7050
    VSS      1.3183 ce_segment       0.4273   1.7456

    IR SHARE PASS

Not checked
-----------

* The chip's M8 offset is an assumption, and only the offsets above were
  run. A chip whose VDD straps fall where VSS's are here would be expected
  to give VDD near the VSS figure, which leaves 0.17% of the top's share.
* Only power and ir were run, so there is no verdict of a whole sign-off on
  these configurations and ``runs/signoff.csv`` was not recorded.
* Each partition is fed at an ideal voltage at the top's vias. Its drop is
  added to the top's worst by the share check, whether or not the two worst
  places coincide.
* Current density is not judged. The SRAM power rests on their typical-only
  model and is an estimate.
* The feed files follow the layouts they were read from. ``make signoff``
  rewrites them before the sign-off runs, and a change to them after a new
  layout shows in the diff.
