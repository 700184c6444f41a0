.. ==========================================================================
.. recovery_2_1.rst  Power and area recovery on layouts A11 and B13
.. ==========================================================================

=====================================================
Runs A11 and B13: Power and Area Recovery
=====================================================

1 Changes
=========

Release 2.1 keeps the RTL of the second freeze (commit dc1a652), the
outline, pins, macro field, power grid and bump lists of release 2.0, and
revision B as the ECO on revision A's routed database. The starting point
is the measurement of A10 and B12 in the run record "Layouts A10 and B12:
Added Cells, Power and the Flow's Margins". The flow changes are these:

* Hold repair takes the RVT delay cells ``HB1xp67`` to ``HB4xp67`` and the
  RVT ``BUFx2`` alone (Specification 5.4).
* The flow's hold margins are set from the flow's fast-corner slack
  beside sign-off's at the 200 worst hold ends of A10 and B12: 5 ps at
  the tree and shift stages, 5.5 ps at global route and 3.5 ps in the ECO,
  which now patches below that margin rather than below 0.
* A threshold recovery stage after the ECO swaps SLVT to LVT and LVT to
  RVT where the cell's paths keep 10 ps of setup at SS and 3.5 ps of hold
  at FF, and a shift check follows it on both revisions (Specification
  5.5). Port registers, clock cells and the XOR2 and XNOR2 cells keep
  their flavour.
* Revision B undoes revision A's recovery at its outline, its tree stage
  repairs at its global route's price, both may take SLVT cells in setup
  repair, and a box around each frequency-domain bank's pin face is kept
  free of cells through global placement (section 8).

The clock tree of release 2.0 is kept. A designed trunk was tried in two
rounds and did not reach the clock plan (section 5).

Layout A11 is revision A built by this flow from A10's placement, which
the flow leaves unchanged (the placement stages' inputs did not change).
Figures marked "flow" come from the flow's own reports on the final
routed database (``build/a/reports``), with SPEF read at every corner.

2 Added cells
=============

The cells that the flow adds to the synthesized netlist are given below
by kind for A10 and A11, from ``make cell-breakdown`` (area in um2).

=========================  =========  =========  ========
Kind                       A10        A11        Change
=========================  =========  =========  ========
Repair buffers             1,255.1    1,156.6    -98.5
Repair logic               703.4      987.2      +283.8
Hold buffers, function     876.4      545.7      -330.7
Hold buffers, shift        23.8       25.2       +1.4
Clock tree                 281.0      281.0      0.0
Scan enable tree           185.7      186.0      +0.3
Port buffers, ties, other  26.8       27.7       +0.9
Total                      3,352.2    3,209.3    -142.9 (-4.3%)
=========================  =========  =========  ========

A11 holds 139,821 standard cells of 20,435.7 um2 and fills 65.84% of the
core with its taps and macros (A10: 142,004 cells, 66.28%). The RVT delay
cells cut the hold cells' area by 37% (900.2 to 570.9 um2, function and
shift), at 9,045 cells against 10,817. The
tree stage's setup repair, which meets the tree with about 3,000 ends
within 55 ps of their aim, rebuilt 2,975 cones of logic on A11 against
1,875 on A10 from the same placement and the same starting slack
(-184.5 ps at a clock gate's enable), so repair logic grew by 284 um2. The
only change that the repair saw is the RVT Liberty loaded beside the LVT
and SLVT views, with RVT cells barred from it. The 25% target for the
added cells' area is missed (section 6).

3 Timing and leakage
====================

The flow's figures of A11 before and after the recovery are given below
(``reports/recovery_summary.txt``, ``reports/12_shift_summary.txt``).

====================================  ============  ============
Figure (flow)                         After ECO     After recovery
====================================  ============  ============
Setup at SS                           +5.45 ps      +5.95 ps
Hold at FF                            +6.17 ps      +6.17 ps
``rst_n`` shift bypass at SS          +32.70 ps     +32.70 ps
SLVT / LVT / RVT cells                3,426 /       1,837 /
                                      127,499 /     54,068 /
                                      8,896         83,916
Standard-cell leakage at SS           1.751 mW      1.039 mW
Standard-cell leakage at TT           0.196 mW      0.114 mW
====================================  ============  ============

The recovery swapped 1,589 of 3,338 SLVT candidates to LVT and 75,020 of
116,527 LVT candidates to RVT in 97 s, and 3,717 cells were held by their
shift slack. The shift check gave back no cell and added none. Against
A10 (1.868 mW at SS and 0.211 mW at TT) the standard cells' leakage is
44% and 46% lower. The macros' leakage is 5.156 mW at every corner (their
views are typical only), so the total leakage falls from 7.02 to 6.20 mW
at SS (12%) and from 5.37 to 5.27 mW at TT (2%).

4 Clock groups
==============

The tree is release 2.0's. The sink groups of the clock plan
(Specification 5.3) are given below for A10, A11, B12 and B13 at the slow
and fast corners, as the spread of each group about the mean of its
clock's registers in ps (``make clock-groups``, ``make
revb-clock-groups``, extracted parasitics, derates off; ``runs/clocks_2_1.txt``).

=====================  ============  ==========  ==========  ==========  ==========
Group                  Plan SS / FF  A10 SS      A11 SS      B12 SS      B13 SS
=====================  ============  ==========  ==========  ==========  ==========
``clk`` mean           at most 240   274.7       273.4       282.3       276.0
``clk`` skew           45 / 35       57.5        50.3        61.2        46.1
``chn_*`` ports        +-15 / +-10   -12..+2     -10..+3     -7..+3      -7..+6
``sb_*`` ports         +-10 / +-10   -3..+1      -3..+2      -6..+2      -3..+7
Channel banks          -35..-10 /    -54..+50    -53..+52    -53..-5     -41..-3
                       -30..-10
Frequency banks        -35..-10 /    -32..-29    -34..-29    -39..-35    -41..-32
                       -30..-10
Beam-domain banks      -15..+25 /    -29..+58    -29..+59    -27..-23    -27..+23
                       -15..+15
MAC array              -15..+35 /    -15..+33    -14..+32    -15..+33    -18..+28
                       -15..+25
Search                 same          -15..+43    -13..+37    -16..+42    -5..+27
Channel store          same          -8..+24     -7..+24     -14..+31    -5..+28
Quantizer, packer,     same          -10..+27    -10..+24    -12..+45    -11..+18
FIFO
``clk_rpt`` skew       15 / 12       13.8        13.1        16.0        10.7
=====================  ============  ==========  ==========  ==========  ==========

The same at the fast corner is given below.

=====================  ==========  ==========  ==========  ==========
Group                  A10 FF      A11 FF      B12 FF      B13 FF
=====================  ==========  ==========  ==========  ==========
``clk`` mean           167.5       166.7       170.7       164.5
``clk`` skew           40.1        33.9        39.1        39.5
``chn_*`` ports        -10..+2     -8..+4      -5..+1      +1..+8
``sb_*`` ports         -5..-3      -5..-3      -2..+2      -1..+5
Channel banks          -35..+24    -35..+25    -41..-5     -31..-2
Frequency banks        -30..-26    -33..-27    -33..-29    -31..-24
Beam-domain banks      -25..+29    -25..+30    -20..-19    -24..+12
MAC array              -9..+16     -10..+15    -12..+23    -16..+19
Search                 -9..+30     -8..+24     -12..+24    -4..+23
Channel store          -8..+17     -8..+16     -9..+22     -5..+20
Quantizer, packer,     -9..+18     -9..+17     -5..+27     -5..+19
FIFO
``clk_rpt`` skew       8.3         7.8         9.4         9.9
=====================  ==========  ==========  ==========  ==========

A11 keeps A10's tree, and its groups move by a few picoseconds with the
hold cells and the recovery: the banks still miss their lead and the
search ends 37 ps behind the mean at slow. B13's tree is built again on
its own placement; its register skew falls to 46.1 ps at slow, 1 ps over
the plan, with every register group inside its window but the array's
early end (-18 and -16 ps against -15), while the banks lie outside
their windows.

5 Trials that were not kept
===========================

5.1 A designed trunk
--------------------

Two rounds built a trunk on A10's placement: a root at the ``clk`` pin, a
head on the centre band's axis, binary splits and ten taps, one at each
pair channel and one for the report region, with the tree builder
building below the taps and every gated net (trials q1 to q6 of the first
and t1 to t6 of the second, tree stage up to its repair, placement
estimates).

* A trunk stage costs 38 to 45 ps at SS with its wire, against about
  27 ps for a builder stage, and the taps' outputs arrive at 183 to 228 ps
  before any sink. A double-width, double-spacing rule cut the root net's
  wire delay from 37 to 21 ps.
* The builder gives each tap a tree of its own, 28 to 85 ps deep, so the
  registers below the taps spread over about 100 ps.
* The array gate drives 10,776 registers. Moved to their centroid and fed
  from the root, its tree still has five levels and about 200 ps below the
  gate, so the register mean cannot fall much under 265 ps.
* Feeding the gates from the trunk loads it: the registers below the taps
  moved from 289 to 344 ps when 37 gates hung on one split net.

The second round shortened the trunk to a root at the pin, one head on
the axis and ten taps driven from the head, all BUFx24 where sized up,
with a double-width, double-spacing rule on the trunk nets, the 21 gates
of over 100 registers fed from the root or the head through buffers of
their own and the array, slot and search ring gates moved to their
registers' centroids. Building the gated nets before the taps let the
builder count them, which took ``clk_rpt`` skew from 102 to 6 ps. The
trunk still costs about 130 ps to the taps' outputs and the trees below
them 125 to 150 ps, and four taps end 295 to 307 ps against 271 to 283 ps
for the others. The figures of the best trial of each round are given
below beside the release tree on the same placement, all on placement
estimates at the tree stage before its repair.

==========================  ================  ================  ================
Figure                      Release tree      First round (q5)  Second round (t8)
==========================  ================  ================  ================
``clk`` mean, SS / FF       278.0 / 171.1 ps  339.1 / 211.1 ps  270.8 / 165.0 ps
``clk`` skew, SS / FF       45.0 / 32.0 ps    218.9 / 153.4 ps  60.2 / 58.4 ps
``clk_rpt`` skew, SS / FF   16.5 / 9.7 ps     144.1 ps at SS    8.5 / 9.1 ps
==========================  ================  ================  ================

No trunk came near the release tree's skew, so no trial ran the stage's
repair, and the release tree is kept. The plan's targets for the trunk, a
mean of at most 240 ps and a skew of at most 45 ps at SS, are missed: with
LVT buffers the array gate's own tree leaves about 265 ps as a floor for
the mean, and the separate trees below the taps were not balanced.

5.2 Tree-stage repair at the default price
------------------------------------------

The tree stage's repair prices area at 20. At the default price it added
764 um2 less (repair buffers 876 against 1,124 um2, repair logic 478
against 994 um2), but global route then ended at -23.5 ps (-25.6 ps with
the global route's price raised to 40), below the route stage's -20 ps
entry bound. Not kept.

5.3 Chains ordered within clock leaves
--------------------------------------

The chains' middles were stitched again leaf by leaf after the tree
(heads and tails kept). Hops between leaves fell from 9,216 to 1,292, but
the regrouped chains jump between distant leaves and the stitching
dropped 3,858 repeaters that repair had put between a QN and the next SI,
so the shift hold ends under the 5 ps margin rose from 8 to 227 at the
tree stage. A11's shift stage adds 421 hold cells of 25.2 um2, so the
most such an order could save is that. Not kept.

6 Targets of this release
=========================

The targets of the plan for this release are given below for both
revisions, against release 2.0's layouts. Leakage and logic power are
sign-off's figures (runs S17, S18, S21 and S22); the added cells' area
comes from ``make cell-breakdown`` and ``make revb-cell-breakdown``.

==================================  =============  =============  =============  =============  ======
Target                              A10            A11            B12            B13            Met
==================================  =============  =============  =============  =============  ======
``clk`` skew at SS / FF, 45 / 35    57.5 / 40.1    50.3 / 33.9    61.2 / 39.1    46.1 / 39.5    no
Every sink group in its window      no             no             no             no             no
``clk`` mean at SS, at most 240 ps  274.7          273.4          282.3          276.0          no
Added cells' area, 25% lower        3,352.2 um2    3,209.3 um2    3,276.2 um2    2,862.5 um2    no
                                                   (-4.3%)                       (-12.6%)
Standard-cell leakage at TT,        0.233 mW       0.126 mW       0.307 mW       0.228 mW       A
40% lower                                          (-46%)                        (-26%)
Standard-cell leakage at SS (flow)  1.868 mW       1.039 mW       2.277 mW       1.549 mW       A
                                                   (-44%)                        (-32%)
Leakage figure at TT, 40% lower     5.389 mW       5.282 mW       5.463 mW       5.384 mW       no
Logic power, 5% lower               69.94 mW       68.70 mW       69.10 mW       67.10 mW       no
                                                   (-1.8%)                       (-2.9%)
Setup and hold at sign-off >= 0     +9.2 / +6.1    +8.5 / +6.0    +8.3 / +2.8    +8.0 / +4.3        yes
==================================  =============  =============  =============  =============  ======

The total leakage cannot fall by 40%: the macros hold 5.156 mW of it at
every corner (96% of A10's figure at TT), and the standard cells' whole
leakage is 0.233 mW. The logic power fell by 1.24 mW on A11: internal
power by 1.28 mW and leakage by 0.11 mW, while switching power rose by
0.14 mW. The clock tree, which draws 16.1 mW, is release 2.0's, and a
5% cut (3.5 mW) would need a smaller tree as well. The added cells' area was attacked at
three causes: hold (RVT delay cells, kept, 37% less hold area), the tree
stage's repair price (section 5.2, route entry missed) and the clock tree
itself (section 5.1, skew worse). Revision B gains more because its own
repairs may take SLVT cells, which size fewer cells up, at the cost of
leakage.

7 Sign-off
==========

Sign-off run S21 recorded A11 (``make signoff-a SIGNOFF_ARGS=--record``,
commit cc90c73) and run S22 recorded B13 (``make signoff-b
SIGNOFF_ARGS=--record``, commit 8c6eeff), each with the project's own
checks first. Their main figures are given below beside S17 and S18
(``runs/signoff_s21.txt``, ``runs/signoff_s22.txt``).

=================================  ==============  ==============  ==============  ==============
Figure                             S17, A10        S21, A11        S18, B12        S22, B13
=================================  ==============  ==============  ==============  ==============
Verdict                            PASS, 28        PASS, 28        PASS, 29        PASS, 29
Setup at SS, function              +9.2 ps         +8.5 ps         +8.3 ps         +8.0 ps
Hold at FF, both modes             +6.1 ps         +6.0 ps         +2.8 ps         +4.3 ps
Shift setup (reset bypass)         +74.1 ps        +37.8 ps        +31.9 ps        +37.9 ps
Worst slew, SS / FF                272.4 / 285.3   279.1 / 280.1   286.7 / 299.8   280.0 / 261.2
IR drop, VDD / VSS                 1.58% / 1.76%   1.52% / 1.73%   1.57% / 1.49%   1.28% / 1.87%
Power at the workload              142.98 mW       141.74 mW       142.11 mW       140.11 mW
Leakage, all / standard cells      5.389 / 0.233   5.282 / 0.126   5.463 / 0.307   5.384 / 0.228
Placed cells                       142,004         139,821         141,832         137,672
=================================  ==============  ==============  ==============  ==============

The shift setup of A11 fell from +74.1 to +37.8 ps, on the reset bypass
to ``u_ctrl.arr_cfg[8]``: the recovery held the bypass cells that had
under 200 ps of shift slack, and the flow's shift check read +32.7 ps.
A11's worst setup end is now a ``chn_data`` input (+8.5 ps), and its
worst hold end a scan hop in the report FIFO (+6.0 ps in both modes).

The flow's routed figures of A11, which is 60% RVT, were set beside S21's
own per-endpoint reports as for A10 (``scripts/stage_timing.tcl`` on
``12_shift.odb`` with its SPEF, then ``scripts/flow_vs_signoff.py``). At
the 200 worst hold ends the flow read 0.20 ps more slack than sign-off on
average and 1.12 ps at most (A10: 1.98 ps), inside the ECO's 3.5 ps. At
the 50 worst setup ends it read 3.0 ps less on average (5.4 ps at most),
and the worst slew at the fast corner 18.2 ps lower (261.9 against
280.1 ps at ``scan_en_mid_40/A``). Shift mode and revision B were not
compared.

8 Revision B
============

Revision B starts from revision A's final database. Its trials on this
release's netlist are listed below (global placement to global route,
``build/b/logs``). "Tree" is the setup slack at the end of the tree
stage's repair and "Route" the global route's figures, against the route
stage's entry bounds of no overflowed edge and -20 ps.

=====  ===================================================  ========  ========  ==========
Trial  Change                                               Tree      Route     Edges over
=====  ===================================================  ========  ========  ==========
B13a   revision A's trial netlist, release 2.0's settings   -35.3 ps  -25.8 ps  1
B13b   tree-stage repair at price 40                        -33.0 ps  -17.3 ps  1
B13c   pin face of each frequency-domain bank kept free     -34.2 ps  -31.3 ps  0
B13d   from A11 (recovered cells kept)                      -42.1 ps  -30.2 ps  1
B13e   revision A's recovery swaps undone at the outline    -19.6 ps  -18.1 ps  1
B13f   pin-face box 4 um past both ends                     -33.8 ps  -29.8 ps  0
B13    setup repair at the tree and global route with SLVT  -4.7 ps   +4.6 ps   0
=====  ===================================================  ========  ========  ==========

The edge left over lay at the south frequency-domain bank of point 3: at
its north-west corner in B13a and B13e (capacity 27, usage 28) and at its
pin face in B13b (capacity 8, usage 9). The place of B13d's edge was not
kept, because the next trial wrote over its reports. The tree stage's repair at revision A's price stopped on that price
with half the cells' area free (RSZ-9933). With LVT alone, the slack left
by the tree stage swung by 15 ps between trials whose only change was
placement, and the worst ends were the search's dot products, the
quantizer's amplitude code and the clock gates' enables from the core
reset synchronizer, which revision A closes by rebuilding logic and
revision B may only size. With SLVT open to those repairs, B13 routed
with 0 DRC markers at +1.8 ps of setup and +6.0 ps of hold, and the ECO
had nothing to patch.

The recovery on B13 swapped 17,787 of 29,015 SLVT candidates to LVT and
72,930 of 89,384 LVT candidates to RVT, and 4,263 cells were held by
their shift slack. The SLVT share fell from 21.80% to 8.88% (B12: 7.31%).
The shift check gave back nothing (``rst_n`` bypass +27.69 ps). B13's
figures beside B12's are given below (flow, ``build/b/reports``).

=====================================  ===============  ===============
Figure                                 B12              B13
=====================================  ===============  ===============
Added cells' area                      3,276.2 um2      2,862.5 um2
Standard cells                         141,832          137,672
Utilization (cells, taps, macros)      74.09%           72.88%
Hold cells (function and shift)        847.4 um2        537.5 um2
Standard-cell leakage at SS / TT       2.277 / 0.285    1.549 / 0.209
``clk`` mean at SS / FF                282.3 / 170.7    276.0 / 164.5
``clk`` skew at SS / FF                61.2 / 39.1      46.1 / 39.5
=====================================  ===============  ===============

The added cells' area is 12.6% lower and the standard cells' leakage 32%
lower at SS and 27% lower at TT, short of the targets of 25% and 40%.
The SLVT cells that the repairs took are the cause of the leakage: the
recovery keeps a cell at SLVT wherever its path has under 10 ps to spare.
