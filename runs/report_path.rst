.. ==========================================================================
.. report_path.rst  South scan pins and the report path regions, A9 and B10
.. ==========================================================================

==========================================================
Runs A9 and B10: South Scan Pins and Report Path Regions
==========================================================

1 Cause
=======

Layouts A8 and B9 broke two rules of the plan. The pins stage put
``scan_in[6:0]`` and ``scan_out[6:0]`` on the north edge and
``scan_in[7]``, ``scan_out[7]`` and ``rst_rpt_n`` on the east edge, where
the requirements give clock, reset and scan to the south edge. The
placer, free of any guide, also put the packer, the report FIFO and the
``rpt_*`` registers in the west half of the die, next to the search unit,
while the quantizer and the ``rpt_*`` pins lie at the east edge. The
report FIFO's 67 output nets then ran 256 um on average (A8) to the pins,
and the ``clk_rpt`` tree spanned the die.

The nets between the units were counted on A8 by ``scripts/unit_report.py``
(Specification 5.2). They show that the search takes 267 nets from the
channel store and a single net from the quantizer, so the report data
never runs from the quantizer to the search. The search therefore stays
by the bank field, and the packer, the FIFO and the report registers go
to the east edge with the quantizer beside them.

2 Fix
=====

The pins stage now places every scan pin and ``rst_rpt_n`` on the south
edge and leaves the north edge to ``sb_*``, and the chains are stitched
from heads on the south edge. ``scripts/check_floorplan.py`` holds every
port to the edge of the requirements. ``make check-floorplan`` runs it on
a copy of the layout with ``scan_in[0]`` moved to the north edge first,
where it failed as it must::

    FAIL  pin sides
            scan_in[0] at (38.652, 177.078) is not on the south edge

Global placement of both revisions fences three regions
(``flow/regions.tcl``): the packer, FIFO and report reset synchronizer
level with the ``rpt_*`` pins, the quantizer beside them, and the search
in the centre band east of the ingest. The regions, as placed on A9, are
given below.

========  =========  ==========  ==================  ==================
Region    Cells      Area (um2)  x (um)              y (um)
========  =========  ==========  ==================  ==================
report    3,684      643.5       257.42 to 281.23    58.32 to 100.17
quantize  7,585      1,080.1     233.60 to 257.47    44.01 to 114.21
search    13,327     2,250.0     17.06 to 66.80      44.01 to 113.94
========  =========  ==========  ==================  ==================

3 Trials
========

The trials below are named by the run they led to. The figures are the
flow's own slow-corner setup and fast-corner hold in function mode, and
the overflow is the count of global-route edges over capacity after the
router's last pass.

=======  =============================================  =========  =========  ========  ==================
Run      Change                                         Placed     Global     Overflow  After the ECO
=======  =============================================  =========  =========  ========  ==================
A9a      regions by unit name, 60% density              -5.0 ps    +2.7 ps    95        +4.4 ps, +7.4 ps
A9b      top-level logic joins by a majority of nets    -15.5 ps   -14.5 ps   259       +5.5 ps, +2.9 ps
A9c      top-level logic joins when every assigned      -24.2 ps   -13.6 ps   55        +6.0 ps, +5.5 ps
         neighbour lies in one region
B10a     as A9a, on the A9a database                    -261.9 ps  -          -         stopped at the tree
B10b     as A9b                                         -22.8 ps   -87.6 ps   94        stopped
B10c     as A9c                                         -96.9 ps   -94.4 ps   375       stopped
A9       as A9c, no port or free neighbour, bank        -46.7 ps   -17.5 ps   130       +5.2 ps, +6.8 ps
         wrappers free, regions at the target density
B10      as A9, on the A9 database                      -74.2 ps   -84.7 ps   341       +3.8 ps, +7.3 ps
=======  =============================================  =========  =========  ========  ==================

B10a missed by 261.9 ps in the search. Revision B takes revision A's final
netlist, in which repair had rebuilt parts of the search cones as
top-level cells (``remap*``). Left outside the fence, they split those
cones across its edge. B10b then pulled a top-level flow-control gate of
the ingest into the report region, so that the skid enable ran from
x = 111 um to the region at x = 257 um and back to the clock gate of the
write distribution at x = 16 um (-87.6 ps at global route). B10c no
longer did that, but its regions, held at 60% against revision B's 0.62
target, left the rest of the core above the target. Three global
placements on B10c's outline compared the choices, all else equal:

==========================================  ================
Variant                                     Global placement
==========================================  ================
regions at 0.62, search region kept         +13.7 ps
regions at 0.62, no search region           +11.7 ps
regions at 0.60, no search region           -13.8 ps
==========================================  ================

The first variant became the flow. Legalization still costs 60 to 90 ps
in both revisions, because the placer leaves some free cells inside a
fence and the legalizer moves them out to its edge (up to 25.7 um on A9).
The clock tree, route and ECO repairs recover it. A trial that joined
whole groups of connected top-level logic to a region placed no better on
B10's outline (-47.1 ps). B10 went into detailed routing at -84.7 ps with
341 overflowed edges, because the stages ran through unattended, and its
ECO on the routed database closed it at +3.8 ps.

4 Before and after
==================

Each unit's standard cells, mean position and 5th to 95th percentile
extent are given below from the final DEF files (``scripts/unit_report.py``).
The ``rpt_*`` pins lie at x = 282.3 um, y 66.1 to 91.9 um.

=============  ===============  ===============  ===============  ===============
Unit           A8 mean (um)     A9 mean (um)     B9 mean (um)     B10 mean (um)
=============  ===============  ===============  ===============  ===============
u_search       29.2, 83.9       41.4, 80.4       25.6, 72.6       39.9, 84.1
u_quantizer    261.1, 66.7      245.2, 79.3      233.2, 74.4      245.1, 78.7
u_packer       72.8, 118.7      264.5, 70.7      60.2, 107.7      265.1, 89.1
u_rpt_fifo     69.3, 121.3      271.2, 83.6      56.8, 109.4      270.9, 74.0
u_regs         47.1, 120.4      191.0, 60.0      37.7, 115.6      183.1, 93.9
u_ctrl         68.3, 117.6      162.5, 65.7      58.2, 108.6      168.8, 87.6
=============  ===============  ===============  ===============  ===============

The routed wire of the nets between the report path's units and pins is
given below, in um (nets over eight units left out).

==========================  ======  ======  ======  ======
Nets                        A8      A9      B9      B10
==========================  ======  ======  ======  ======
quantizer to packer         2,924   2,718   3,037   2,933
search to packer            591     12,326  511     13,749
packer to FIFO              4,598   3,685   4,638   3,964
FIFO to ``rpt_*`` pins      17,171  2,874   17,670  3,892
all of them                 24,875  21,195  25,321  24,211
==========================  ======  ======  ======  ======

The ``clk_rpt`` tree's insertion delay and skew (``make clock-tree``,
derates off, 95 registers) are given below in ps, as minimum to maximum
and skew.

=======  ======================  ======================  ======================  ======================
Corner   A8                      A9                      B9                      B10
=======  ======================  ======================  ======================  ======================
slow     250.3 to 263.4, 13.2    105.3 to 121.9, 16.6    215.7 to 231.8, 16.1    145.9 to 170.5, 24.7
typical  191.0 to 201.2, 10.2    75.5 to 86.3, 10.8      165.9 to 177.1, 11.2    103.0 to 118.0, 15.0
fast     156.1 to 165.6, 9.4     59.3 to 68.9, 9.6       137.1 to 146.6, 9.5     80.2 to 90.9, 10.8
=======  ======================  ======================  ======================  ======================

The FIFO's output wire fell by 83% and the ``clk_rpt`` insertion delay by
more than half in revision A. The search result now crosses the die
instead, 56 nets of about 220 um each. The final layouts hold 144,375
cells at 69.39% (A9) and 144,830 cells at 74.24% (B10), against 138,567
at 68.29% and 140,339 at 73.61% on A8 and B9. No ECO added a late
capture clock on either revision.

5 Unchecked
===========

Power, IR drop and the macro paths rest on the macros' typical-only views
and are estimates. The variants of section 3 were compared at global
placement alone. The flow did not stop B10 ahead of detailed routing.
