.. ==========================================================================
.. cells_a7.rst  Placed cells of layout A7 by kind and stage
.. ==========================================================================

=============================================
Layout A7: Added Cells and the Flow's Margins
=============================================

1 Method
========

Synthesis gives 103,567 standard cells. The final layout of A7 holds
148,318 besides its 9,200 taps and 40 macros. Each stage database of A7 was
listed by instance name, master, area and output net type with
``scripts/list_cells.tcl``, and ``scripts/cell_breakdown.py`` compares the
name sets between stages (``make cell-breakdown`` runs both). A cell counts
in the stage where its name first appears, and its kind follows from the
name that the step gave it (``clkbuf_``, ``hold``, ``rebuffer``, ``remap``,
``scan_en_``, ``input`` and so on) or from its master (ties). A hold buffer
counts as a shift buffer when it first appears in the shift stage, which
times scan shift alone. Resizing keeps the name and adds no cell. Area is
the master's area in um2.

2 Cells of A7
=============

Of the synthesized cells, 97,707 remain in the final layout and 5,860 were
replaced by repair's rebuilt logic. The scan swap raises their area from
14,639.9 to 16,186.7 um2, and resizing brings them to 15,877.6 um2 by the
end. The cells added to them and kept in the final layout are given below
by kind and stage.

=========================  ========  ======  ======  =====  ===  ======  ========
Kind                       Placed    Tree    Shift   Route  ECO  Total   Area um2
=========================  ========  ======  ======  =====  ===  ======  ========
Hold buffers, shift        0         0       20,227  0      0    20,227  1,685.1
Repair buffers             6,504     2,438   46      2,893  0    11,881  892.3
Hold buffers, function     0         8,455   0       1,491  0    9,946   841.9
Repair logic               1,002     3,339   0       1,353  0    5,694   659.6
Clock tree                 0         1,480   0       0      0    1,480   256.8
Scan enable tree           1,080     0       0       0      0    1,080   170.9
Port buffers               208       0       17      0      0    225     17.6
Ties                       52        0       0       0      0    52      2.3
Late capture clocks        0         0       0       0      18   18      1.3
Scan-out gates             8         0       0       0      0    8       0.7
Total                      8,854     15,712  20,290  5,737  18   50,611  4,528.5
=========================  ========  ======  ======  =====  ===  ======  ========

"Placed" is the global placement stage, "Route" the global route stage;
detailed placement and detailed routing add no cell. The clock tree holds
the tree builder's 1,408 buffers, 40 bank leaves and 32 port leaves. Repair
buffers are 11,822 rebuffering cells of the setup repair and 59 slew
buffers of the design repair. Ties are copies of the netlist's
tie cells, one for each load, and the port buffers are those of placement
and the test port buffers of the shift stage.

The gross changes per stage, cells removed later included, are given below.
The run table names 111,465 cells after placement in A1-b1 and 148,325 in
A6 from earlier commits, where A7 holds 111,013 and 148,318.

============  ======  =======  =======  ========
Stage         Added   Removed  Cells    Area um2
============  ======  =======  =======  ========
Synthesis                      103,567  14,639.9
Scan swap     0       0        103,567  16,186.7
Placed        10,756  3,310    111,013  17,077.9
Tree          17,143  3,398    124,758  18,424.2
Shift         20,416  0        145,174  20,147.9
Global route  5,737   2,611    148,300  20,408.7
ECO           18      0        148,318  20,406.1
============  ======  =======  =======  ========

3 Causes
========

3.1 Hold in scan shift
----------------------

The shift stage repaired hold in shift mode with a 25 ps margin and added
20,328 buffers, 8.3% of the standard-cell area. At its start only 16 of
21,219 ``SI`` pins were under 10 ps of hold slack, but 18,409 were under
25 ps. The margin was set for the chain heads, which take ``scan_in``
straight from the pins and lost up to 16 ps in routing, but it applied to
every scan hop. A hop is a short wire from the previous flop's ``QN`` to
``SI``, and it is the same check in function mode, which the tree and global
route stages repair again (and the ECO after routing).

The stage now repairs at the function-mode margin. The chain heads are
found from the ``scan_in`` ports, and their capture clocks carry 28 ps of
hold uncertainty in this stage alone, so that they keep the former 33 ps
of uncertainty and margin.

3.2 Hold margins in function mode
---------------------------------

The tree stage repaired hold with 10 ps of margin on placement estimates
and global route again with 10 ps. On A7 the worst fast hold was +4.0 ps
on global-route estimates and +14.8 ps after routing and extraction, so the
estimates are already pessimistic and the margin was paid twice. Both are
now 5 ps. The ECO still repairs any hold miss after extraction with 4 ps.

3.3 Scan enable tree
--------------------

The leaves of the ``scan_en`` tree drive up to 24 enables each (972 leaves
of 1,080 buffers, 170.9 um2). Leaves of up to 32 enables in 20 um tiles
were tried and not kept. They cut the tree to 808 buffers (128.1 um2), but
the worst enable slew at the slow corner on global-route estimates rose
from 268.7 to 362.2 ps, over the 320 ps limit, on the same ``st_cnt``
register, because the enables of a leaf spread out in the timing-driven
placement after the tiles are formed. The tiles are the limit there, not
the count.

3.4 Skew bound on the tree
--------------------------

A bound of 50 ps on the tree's skew (``-max_skew`` through ``CTS_ARGS``)
was tried, and it was not kept. The tree builder already held its own skew
to 25 ps, and the spread of about 100 ps that the clock reports show comes
from the clock gates, the derates and the bank and port leaves. With the
bound the tree stage added 9,669 hold buffers in place of 7,991, and setup
fell to -43.0 ps at global route.

4 Results
=========

Each run took the current netlist from the A7 stage databases through the
tree, the shift stage and global route. The shift and margin changes were
applied one after the other, and the skew bound and the larger scan enable
leaves were each tried on top of both and dropped. The scan enable run
placed the design again, so its figures also carry a new placement. Setup
is the slow-corner WNS of the flow, hold the fast corner's, and
utilization counts cells, taps and macros over the core. The figures are
given below.

==============================  ========  ========  ========  ==========  ==========
Figure                          A7        Shift     Margins   Skew bound  Scan enable
==============================  ========  ========  ========  ==========  ==========
Placed, setup WNS (ps)          -11.1     -11.1     -11.1     -11.1       +11.5
Tree, cells                     124,758   124,758   124,205   124,442     128,409
Tree, area (um2)                18,424.2  18,424.2  18,377.7  18,316.4    18,652.6
Tree, setup WNS (ps)            -25.9     -25.9     -25.9     -33.5       -28.4
Tree, hold (ps)                 +1.4      +1.4      +1.4      +1.2        +1.4
Shift, cells                    145,174   125,134   124,512   124,938     128,675
Shift, hold in shift (ps)       +24.9     +10.0     +5.2      +5.1        +5.4
Global route, cells             148,300   131,000   127,611   127,379     131,680
Global route, area (um2)        20,408.7  18,967.5  18,698.0  18,598.8    18,999.6
Global route, utilization       68.7%     65.8%     65.2%     65.0%       65.8%
Global route, setup WNS (ps)    -26.6     -24.5     -30.1     -43.0       -15.8
Global route, hold (ps)         +4.0      +10.0     +5.9      +4.1        +7.1
Global route, overflow edges    706       615       746       707         708
==============================  ========  ========  ========  ==========  ==========

The kept changes (the columns Shift and Margins) take 20,700 cells and
1,700 um2 off the layout at global route, and utilization from 68.7% to
65.2%. Revision B has 57/64 of the core, so the same cells would fill it
to about 73%, against 77.3% in B2 and the 75% bar. The shift change alone
took 20,000 hold buffers out of the shift stage. The margin change saved
about 550 hold buffers in the tree stage, and its worst global-route path
moved from the sequencer counter ``cnt_gbuf`` (-26.6 ps on A7) to a lane
product sum at -30.1 ps. The run with the new placement shows how large
the spread from placement and repair alone is: 11,732 hold buffers in the
tree stage against 7,991, and -15.8 ps at global route.

5 Not checked
=============

No run was routed in detail, extracted or taken through the ECO, so the
hold and setup figures after routing and the sign-off checks are open for
these changes. The enable slews were read on global-route estimates of a
session of their own.
Shift-mode hold is timed in the shift stage alone, on placement estimates.
Each change was judged on one run, without a second placement seed.
