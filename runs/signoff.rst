Sign-off of every level
=======================

Runs R9 (partitions) and R12 (top) were judged by one whole ``signoff run``
of each level with ``--record``, so that ``runs/signoff.csv`` holds the main
figures of each.
The two partitions ran side by side, each in its own output folder, and the
top after them, alone.
Every level passed.
The RTL is that of commit f7836b5, the partitions' flow that of commit
dbb8b0e, the top's that of commit 82b4bcd, and the top's ECO stage that of
commit 33934a0 (run record ECO on the top's routed layout).
A clean clone of commit 35ece94 rebuilt every level's final DEF, netlist,
partition views and GDS identical to the ones signed off (the GDS apart from
the dates in its headers).

Segment
-------

::

    PASS  placement    4 of 4 items passed
    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  macros       7 of 7 items passed
    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  rtl          7 of 7 items passed
    SIGNOFF PASS ce_segment: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The worst setup path runs from ``phasor_step_q[17]`` into the output pass's
phasor input register (+21.1 ps at SS), and the worst hold path is a scan
input at FF (+8.2 ps).
The run took 85 minutes on eight jobs, beside the tracker's run for its
first 45 minutes; the comparison of the RTL with the netlist took the last 40.

Tracker
-------

::

    PASS  structure    7 of 7 items passed
    PASS  equiv        5 of 5 items passed
    PASS  slack        30 of 30 items passed
    PASS  clocks       10 of 10 items passed
    PASS  rtl          6 of 6 items passed
    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PASS ce_tracker: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Top
---

The first run on R9's top found two slew misses and the unlisted reset
crossing, and was stopped (run record Clock trees and routing of every
level).
A run on R11 passed every check that ended, but its DRC had read 216 of the
354 windows when the session closed, and a second one was stopped in its DRC
once R12 was built, so R11 has no verdict.
The run on R12 gave, on eleven jobs::

    PASS  electrical   13 of 13 items passed
    PASS  slack        36 of 36 items passed
    PASS  crossings    3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  clocks       10 of 10 items passed
    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed
    PASS  macros       11 of 11 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed, 1603 s
    PASS  lvs          7 of 7 items passed, 2810 s
    PASS  drc          3 of 3 items passed, 6679 s
    PASS  levels       2 of 2 items passed
    PASS  goals        2 of 2 items passed
    SIGNOFF PASS wismar_ce: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The checks not shown (lock, placement, size, structure, parasitics, grid,
corners, design, constrained, exceptions, sdc, routing, power) passed too.
The worst setup path at SS runs from ``matrix_seg2_ready`` into
``u_output_buffer2.ring_count[1]`` through one of the ECO's hold buffers
(+69.4 ps), and the worst hold path at FF runs between two registers of
``u_output_buffer0`` (+13.0 ps).
DRC was most of the run: 354 windows in about 75 minutes.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ce_segment
     - ce_tracker
     - wismar_ce
   * - Setup at SS, func
     - +21.1 ps
     - +17.8 ps
     - +69.4 ps
   * - Hold at FF, func and shift
     - +8.2 ps
     - +8.5 ps
     - +13.0 ps
   * - Setup at SS, shift
     - +2,753 ps
     - +2,752 ps
     - +407 ps
   * - Mean clock arrival at the registers, SS
     - 319 ps
     - 276 ps
     - 638 ps
   * - Register skew, SS
     - 20.0 ps
     - 19.0 ps
     - 23.8 ps (the project's clock report; sign-off's own skew figure is 25.1 ps)
   * - Static IR drop (limit 1.5%)
     - 0.35% (2.4 mV)
     - 0.08% (0.6 mV)
     - 0.58% (4.0 mV, VSS)
   * - Power of the workload
     - 32.5 mW, of which 26.6 mW are the SRAMs
     - 0.89 mW
     - 133.2 mW with the partitions' own, of which 2.2 mW are the top's
   * - Cells placed (synthesized)
     - 77,881 (66,200)
     - 25,090 (21,681)
     - 10,976 (4,054)
   * - Utilization
     - 52.2%
     - 70.0%
     - 84.0% with the partitions
   * - Coverage, lines and branches
     - 98.2%, 97.5%
     - 99.3%, 99.2%
     - 98.7%, 98.2%
   * - Mutants caught, all and control
     - 27 of 30, 16 of 20
     - 27 of 30, 16 of 20
     - 29 of 30, 19 of 20
   * - DRC and router markers
     - 0 and 0
     - 0 and 0
     - 0 and 0

The IR drop is the sign-off command's, fed at each level's own supply pins
(M6 on the segment, M5 on the tracker, M7 on the top), with each partition's
own power in the top's analysis.
Top and worst partition together drop 0.92% (VSS) and 0.89% (VDD) against
the 3% a rail (``make ir-share``).
The mean arrival and skew are the sign-off command's. The project's clock
report on the same parasitics gives the same mean within 0.1 ps; its skew is
the spread of the register arrivals at SS, where sign-off's is its own
measure.
