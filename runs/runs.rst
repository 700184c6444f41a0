.. ==========================================================================
.. runs.rst  Table of runs
.. ==========================================================================

=====================================
Tortona-CSI Runs
=====================================

Each run is named by revision, number and ``BEAMS`` setting, and by the
commit it was made from. Slacks are the flow's own slow-corner setup (WNS,
TNS) and fast-corner hold figures with 5% derates and the specification's
uncertainty; sign-off figures are in the run records. Overflow is the count
of global-route gcell edges over capacity after the router's last pass,
which detailed routing then cleared.

=======  =======  ============  ========  =======  =======  ========  ====  ==========================
Run      Commit   Stage         WNS ps    TNS ps   Hold ps  Overflow  DRC   Area
=======  =======  ============  ========  =======  =======  ========  ====  ==========================
A1-b2    07dab49  placed        +4.5      0        +11.0    0         -     146,316 cells, 62.3%
A1-b1    d703491  placed        +18.6     0        +7.5     -         -     111,465 cells, 62.1%
A2-b1    1255691  routed, ECO   +6.0      0        +7.9     59        0     65% (flow estimate)
A3-b1    c240ffd  routed, ECO   +5.0      0        +5.4     80        0     124,468 cells, 64.6%
B1-b1    c240ffd  placed        +9.0      0        +7.4     -         -     111,609 cells, 69.6%
A4-b1    c4defce  routed, ECO   +5.0      0        +8.2     618       0     67% (flow estimate)
A5-b1    7dca8be  routed, ECO   -5.5      -39      +14.8    706       0     67% (flow estimate)
A6-b1    e1ca1f6  routed, ECO   +2.4      0        +9.2     706       0     148,325 cells, 68.7%
B2-b1    607f549  routed, ECO   -24.4     -        +10.9    1,774     0     150,817 cells, 77.3%
B3-b1    -        routed, ECO   +5.7      0        +7.5     2,284     4     135,135 cells, 74.48%
B4-b1    -        routed, ECO   -39.4     -3,735   +0.2     2,198     0     133,908 cells, 74.17%
B5-b1    -        routed, ECO   -6.4      -9       +0.4     1,721     0     135,905 cells, 74.72%
A8-b1    dc1a652  routed, ECO   +5.7      0        +5.1     26        0     138,567 cells, 68.29%
B6-b1    3482620  placed        +7.2      0        +11.0    -         -     124,128 cells, 70.24%
B6-b1    3482620  global route  -9.8      -20      +8.2     120       -     74% (flow estimate)
B7-b1    3482620  routed, ECO   +6.0      0        +6.4     120       0     140,338 cells, 73.61%
B8-b1    26813b8  shift patch   +6.0      0        +6.4     120       0     140,338 cells, 73.61%
B9-b1    c5b7e1d  shift patch   +6.0      0        +6.4     120       0     140,339 cells, 73.61%
A9a-b1   -        routed, ECO   +4.4      0        +7.4     95        0     -
A9b-b1   -        routed, ECO   +5.5      0        +2.9     259       0     -
A9c-b1   9e13771  routed, ECO   +6.0      0        +5.5     55        0     -
B10a-b1  -        clock tree    -174.6    -        +0.7     -         -     -
B10b-b1  -        global route  -87.6     -        +7.9     94        -     -
B10c-b1  9e13771  routed        -86.1     -        +5.0     375       -     -
A9-b1    5cccea9  routed, ECO   +5.2      0        +6.8     130       0     144,375 cells, 69.39%
B10-b1   5cccea9  shift patch   +3.8      0        +7.3     341       0     144,830 cells, 74.24%
A10a-b1  -        global route  -7.5      -        +7.3     181       -     -
A10b-b1  -        global route  -30.2     -        +6.9     49        -     -
A10c-b1  -        global route  -33.8     -        +7.5     57        -     -
A10d-b1  -        global route  -24.1     -        +3.5     6         -     -
A10f-b1  -        global route  -30.9     -        +6.2     0         -     route stage stopped
A10-b1   8bce0a7  routed, ECO   +6.1      0        +6.6     0         0     142,004 cells, 66.28%
B11b-b1  -        routed, ECO   +6.0      0        -        6         0     entered routing by a fault
B11c-b1  19e04c6  global route  -13.0     -        -        5         -     route stage stopped
B11d-b1  -        global route  -30.8     -        -        2         -     route stage stopped
B12a-b1  -        global route  -12.9     -        -        5         -     relief rounds: 1 left
B12b-b1  -        global route  -24.9     -        -        2         -     relief rounds: 1 left
B12c-b1  -        global route  -23.5     -        -        1         -     relief rounds: 1 left
B12d-b1  -        global route  -25.8     -        -        2         -     relief rounds: 1 left
B12e-b1  -        global route  -16.0     -        -        0         -     -
B12f-b1  -        global route  -24.0     -        -        2         -     relief rounds: 2 left
B12-b1   3714b47  routed, ECO   +6.3      0        +4.9     0         0     141,832 cells, 74.09%
A11-b1   f41bda1  recovered     +6.0      0        +6.2     0         0     139,821 cells, 65.84%
B13a-b1  -        global route  -25.8     -        -        1         -     route stage stopped
B13b-b1  -        global route  -17.3     -        -        1         -     route stage stopped
B13c-b1  -        global route  -31.3     -        -        0         -     route stage stopped
B13d-b1  -        global route  -30.2     -        -        1         -     route stage stopped
B13e-b1  -        global route  -18.1     -        -        1         -     route stage stopped
B13f-b1  -        global route  -29.8     -        -        0         -     route stage stopped
B13-b1   8c6eeff  recovered     +2.4      0        +5.9     0         0     137,672 cells, 72.88%
A12-b1   ae7f4bb  recovered     +2.0      0        +6.2     0         0     134,685 cells, 64.79%
B14a-b1  -        global route  -0.1      -        -        1         -     route stage stopped
B14-b1   8820e61  recovered     +6.0      0        +6.4     0         0     135,100 cells, 72.55%
=======  =======  ============  ========  =======  =======  ========  ====  ==========================

A3 was built again from commit 89d05dc with the same figures. A4 gated
every macro clock, took the reset bypass to kit cells and strengthened the
grid, whose denser M5 straps raised the global-route overflow. A5 rebuilt
the scan_en tree, and A6 added the ECO's late capture clocks. B2 took the
same netlist through routing on revision B's outline as a first trial. It
kept all 232 pins but is not closed: slow setup misses by 24.4 ps, global
route overflowed on 1,774 edges before detailed routing cleared them, and
utilization reached 77.3% against the 75% bar of the project's own check.
B3 to B5 built revision B as an ECO on the routed A7 database, from
uncommitted changes on 2eae359, with only buffers and sizes changed and
revision A's shift hold buffers taken out. They differ in the gap between
the frequency-domain banks and the band banks.
A8 took the netlist of the rebuilt grid (commit dc1a652) through the flow
with hold margins of 5 ps, on the kept outline: 9,750 fewer cells than A7
for a larger netlist. B6 built revision B by the ECO on A8's database, at
603 of 648 rows, and B7 is the same run through detailed routing, the ECO
and the final GDS: 0 DRC, all 232 pins kept (``make revb-compare-pins``).
B7 missed the 667 ps reset-bypass bound of scan shift on one endpoint in
sign-off. B8 adds revision B's shift-mode patch stage after the ECO, which
grew one buffer on that path (shift-mode setup +12.3 ps in sign-off).
The whole sign-off run S7 on B8 then failed electrical on the loads of one
scan_en trunk net (328.6 ps against 320 ps), which the flow had read at
315.7 ps. B9 gives that net a twin driver in the same stage and is the
layout of revision B's release.
A9a to A9 and B10a to B10 moved the scan pins and ``rst_rpt_n`` to the
south edge and fenced the search, the quantizer and the report logic in
placement regions. They differ in which top-level logic joins a region
and in the regions' density. A9 and B10 are the layouts of release 1.1. A10a to A10 and
B11a to B12f are the trials on the outline of the second freeze (run
record "Runs A10 and B11: Outline at the Second Freeze"). A10 and B12 are
the layouts of release 2.0; B11a to B11d stopped at the route stage's
entry check, and B12 passes it.
A11 and B13 are the release 2.1 flow on the second freeze, with RVT hold cells, the
flow's hold margins from the measured difference to sign-off and a
threshold recovery after the ECO; B13a to B13f are revision B's trials on
them (run record "Runs A11 and B13: Power and Area Recovery"). The
figures of A11 and B13 are those after the recovery, whose overflow is the
global route's. A12 and B14 are the same flow on the RTL of the third
freeze and the layouts of release 2.1, and B14a stopped at the route
stage's entry check (run record
"Runs A12 and B14: Third Freeze"). The releases before 2.1, their
sign-off runs and targets are in the run record "Releases 1.0 to 2.0:
Sign-off Runs and Targets".
The run records are "Run A1: Trial Synthesis and BEAMS", "Run B1:
Revision B Placement", "Runs B3 to B9: Revision B ECO", "Runs S1 to S5:
Full Sign-off of the Routed Revision A" (sign-off runs on A3 to A7) and
"Runs S6 to S12: Sign-off of Revisions A and B" (A8, B8 and B9),
"Runs A9 and B10: South Scan Pins and Report Path Regions" and "Runs S13
to S16: Sign-off of Release 1.1".
The worst setup paths of A7 by cone are in the run record "Layout A7:
Worst Setup Endpoints", those of A9 and B10 with their worst hold
endpoints in "Layouts A9 and B10: Worst Endpoints", and the cells that the flow adds to the netlist,
by kind and stage, with the margin changes that cut them, in "Layout A7:
Added Cells and the Flow's Margins".
