.. ==========================================================================
.. cells_2_0.rst  Added cells, power and flow margins of A10 and B12
.. ==========================================================================

==================================================================
Layouts A10 and B12: Added Cells, Power and the Flow's Margins
==================================================================

1 Method
========

Release 2.0 is layout A10 of revision A (commit 8bce0a7) and layout B12 of
revision B (commit 3714b47), signed off in runs S17 and S18. Synthesis
gives 112,569 standard cells, and both layouts hold 40 macros. The figures
below come from the stored stage databases in ``build/a/pnr`` and
``build/b/pnr`` and from the outputs of S17 (``build/signoff/tortona_csi``)
and S18 (``build/signoff/tortona_csi_revb``). No database was changed.
Every layout session ran as a flow stage with ``NUM_THREADS=4``.

1.1 Added cells
---------------

Each stage database was listed by instance, master, area and output net
type with ``scripts/list_cells.tcl``, which now heads the listing with the
core area. ``scripts/cell_breakdown.py`` compares the listings. Its option
``--stages`` gives the stages of a revision in order, ``--reference`` the
listing of the synthesized netlist and ``--origin`` the listings of the
revision that a run starts from. A cell counts in the first stage from
which it stays in every later listing, and its kind follows from its name
as in "Layout A7: Added Cells and the Flow's Margins", with the ``fanout``
buffers among the repair buffers. A hold buffer is a shift buffer when it
appears in a stage that times scan shift alone (``8_shift``,
``11_shift``). The reference of both revisions is A10's ``1_floorplan``
listing. The tables were made by::

    python3 scripts/cell_breakdown.py --cells build/a/cells \
        --stages 1_floorplan,4_pdn,5_scan,6_global,7_placed,8_cts,8_shift,9_grt,10_route,11_eco
    python3 scripts/cell_breakdown.py --cells build/b/cells \
        --stages 1_floorplan,2_macros,3_pins,4_pdn,6_global,7_placed,8_cts,8_shift,9_grt,10_route,11_eco,11_shift \
        --reference build/a/cells/1_floorplan.txt --origin build/a/cells \
        --origin-stages 1_floorplan,4_pdn,5_scan,6_global,7_placed,8_cts,8_shift,9_grt,10_route,11_eco

``build/b/cells`` holds one listing for each stage database of revision B,
written by ``scripts/list_cells.tcl`` with ``CELLS_DB`` and ``CELLS_FILE``
set, as ``make cell-breakdown`` writes those of revision A. In the tables
"Placed" is the global placement stage (``6_global``), "Tree" the clock
tree stage (``8_cts``), "Shift" the shift hold stage (``8_shift``) and
"Route" the global route stage (``9_grt``). Area is the master's area in
um2.

1.2 Flow timing
---------------

``scripts/stage_timing.tcl`` times a stage in function mode with the flow's
corners (``flow/corners.tcl``). It writes the worst slack of every endpoint
over the path groups, hold at the fast corner and setup at the slow corner,
and the largest slew at the fast corner of the pins named in
``TIMING_PINS``. Three stages were timed for each layout, as given below.

============  ======================================  ===========================================
Stage         Database                                Parasitics
============  ======================================  ===========================================
Tree          ``8_cts.odb`` as ``flow/cts.tcl``       placement estimates, clock wires priced on
              (B12: ``eco/cts.tcl``) ends             M5
Global route  ``9_grt.odb`` as                        the stage's global routes in session
              ``flow/global_route.tcl`` (B12:
              ``eco/global_route.tcl``) ends
Routed        A10 ``11_eco.odb``, B12                 ``11_eco.spef`` or ``11_shift.spef`` at
              ``11_shift.odb``                        every corner
============  ======================================  ===========================================

The tree and global route figures were taken in the session that ran the
stage. With ``TIMING_STAGE`` set, the script runs the stage from its stored
input database in ``RESULTS_DIR`` and then times it. Both stages wrote
databases identical to the stored ones for both layouts (same SHA-256 for
``8_cts.odb`` and ``9_grt.odb``), and their slack reports equal the stored
``cts_slack.txt`` and ``grt_slack.txt``. The runs of A10 were::

    TIMING_STAGE=flow/cts.tcl           RESULTS_DIR=<folder holding 7_placed.odb>
    TIMING_STAGE=flow/global_route.tcl  RESULTS_DIR=<folder holding 8_shift.odb>
    TIMING_DB=build/a/pnr/11_eco.odb    TIMING_PARASITICS=build/a/pnr/11_eco.spef  TIMING_POWER=1

each with ``TIMING_PINS=scan_en_mid_40/A`` and a ``TIMING_OUT`` folder of
its own. B12 took ``eco/cts.tcl``, ``eco/global_route.tcl``,
``11_shift.odb`` with ``11_shift.spef`` and the pin ``scan_en_mid_51/A``.
``TIMING_POWER=1`` adds ``report_power`` at the slow and typical corners.

1.3 Comparison with sign-off
----------------------------

``scripts/flow_vs_signoff.py`` takes sign-off's slack of every
endpoint from ``timing/func/FF/sta.tsv`` (hold) and
``timing/func/SS/sta.tsv`` (setup), and its worst slew pin from
``timing/func/FF/max_slew.rpt``. It compares the 200 worst hold endpoints
and the 50 worst setup endpoints at sign-off with the flow's figures at
each stage::

    python3 scripts/flow_vs_signoff.py --signoff build/signoff/tortona_csi \
        --stage tree=TREE_OUT --stage grt=GRT_OUT --stage routed=ROUTED_OUT

Differences are flow minus sign-off, in ps. A positive hold difference
means that the flow sees more slack than sign-off. The script stops on a
missing or unreadable file, on a line it cannot parse, on a ``sta.tsv``
without its closing ``end`` line, and on an endpoint that a flow dump
lacks.

1.4 Power
---------

Sign-off power is read from ``report.json`` and ``power/instances.tsv``::

    python3 scripts/power_split.py S17=build/signoff/tortona_csi S18=build/signoff/tortona_csi_revb

The flow's leakage comes from the ``report_power`` of the routed sessions
above.

2 Added Cells
=============

2.1 Layout A10
--------------

Of the 112,569 synthesized cells, 106,783 remain in ``11_eco`` and 5,786
were replaced by repair's rebuilt logic. The cells added to them and kept
in ``11_eco`` are given below by kind and stage (A10 stage databases). The
stages ``4_pdn``, ``5_scan``, ``7_placed``, ``10_route`` and ``11_eco`` add
no cell. The ECO resized 307 cells and added none
(``build/a/logs/11_eco.log``).

=========================  =======  =======  =====  =====  =======  ========
Kind                       Placed   Tree     Shift  Route  Total    Area um2
=========================  =======  =======  =====  =====  =======  ========
Repair buffers             6,354    5,681    140    3,374  15,549   1,255.1
Hold buffers, function     0        7,598    0      2,914  10,512   876.4
Repair logic               2,583    3,286    0      0      5,869    703.4
Clock tree                 0        1,399    0      0      1,399    281.0
Scan enable tree           1,176    0        0      0      1,176    185.7
Hold buffers, shift        0        0        305    0      305      23.8
Port buffers               209      0        17     0      226      17.4
Ties                       144      0        0      0      144      6.3
Late capture clocks        0        0        0      33     33       2.4
Scan-out gates             8        0        0      0      8        0.7
Total                      10,474   17,964   462    6,321  35,221   3,352.2
Area um2                   1,033.7  1,779.1  38.2   501.2  3,352.2
=========================  =======  =======  =====  =====  =======  ========

2.2 Layout B12
--------------

B12 starts from A10's final database, from which ``eco/outline.tcl``
removes the clock tree, the scan enable tree, the late capture clocks and
the hold, ``rebuffer`` and ``load_slew`` buffers (``BUF*`` masters alone,
and none that drives a port). The cells added to the synthesized netlist
and kept in ``11_shift`` are given below, counted against the same
reference (B12 stage databases). "Inherited" cells are present from B12's
``1_floorplan`` on. The stages ``2_macros`` to ``4_pdn``, ``7_placed``,
``10_route``, ``11_eco`` and ``11_shift`` add no cell. The ECO resized 98
cells and the shift patch 3 (``build/b/logs/11_eco.log``,
``11_shift.log``).

=========================  =========  ======  =======  =====  =====  =======  ========
Kind                       Inherited  Placed  Tree     Shift  Route  Total    Area um2
=========================  =========  ======  =======  =====  =====  =======  ========
Repair buffers             3,889      7,287   3,298    243    1,359  16,076   1,244.0
Hold buffers, function     0          0       6,578    0      2,568  9,146    772.0
Repair logic               5,737      0       0        0      0      5,737    689.2
Clock tree                 0          0       1,476    0      0      1,476    282.8
Scan enable tree           0          1,169   0        0      0      1,169    184.7
Hold buffers, shift        0          0       0        1,024  0      1,024    75.4
Port buffers               218        0       0        9      0      227      17.9
Ties                       143        1       0        0      0      144      6.3
Late capture clocks        0          0       0        0      43     43       3.1
Scan-out gates             8          0       0        0      0      8        0.7
Total                      9,995      8,457   11,352   1,276  3,970  35,050   3,276.2
Area um2                   962.9      775.3   1,109.3  98.0   330.7  3,276.2
=========================  =========  ======  =======  =====  =====  =======  ========

The inherited cells are given below by the A10 stage that added them. They
are A10's repair logic, its inverter rebuffering and its port buffers, ties
and scan-out gates. All 3,889 inherited repair buffers are ``rebuffer``
cells on ``INV*`` and ``CKINVDC*`` masters, which the outline keeps because
it removes ``BUF*`` masters alone. The stages of B12 removed 2,917 of the
12,912 cells that its ``1_floorplan`` took over: 2,775 inverter rebuffers,
132 ``remap`` inverters, the 8 ``port_scan_in`` buffers (the shift stage
buffers those ports again), a tie and a fanout buffer.

==============  ======  =====  =====  =====  =====  ========
Kind            Placed  Tree   Shift  Route  Total  Area um2
==============  ======  =====  =====  =====  =====  ========
Repair logic    2,504   3,233  0      0      5,737  689.2
Repair buffers  2,554   844    3      488    3,889  249.8
Port buffers    209     0      9      0      218    17.0
Ties            143     0      0      0      143    6.3
Scan-out gates  8       0      0      0      8      0.7
Total           5,418   4,077  12     488    9,995  962.9
==============  ======  =====  =====  =====  =====  ========

2.3 Gross changes per stage
---------------------------

The gross changes of standard cells per stage, cells removed again later
included, are given below for A10 (A10 stage databases). The scan swap
keeps the count and raises the area.

============  ======  =======  =======  ========
Stage         Added   Removed  Cells    Area um2
============  ======  =======  =======  ========
Synthesis                      112,569  15,934.1
1_floorplan   0       0        112,569  15,934.1
4_pdn         0       0        112,569  15,934.1
5_scan        0       0        112,569  17,621.1
6_global      12,822  4,230    121,161  18,592.1
7_placed      0       0        121,161  18,592.1
8_cts         19,493  3,487    137,167  20,266.8
8_shift       467     0        137,634  20,327.4
9_grt         6,321   1,951    142,004  20,664.1
10_route      0       0        142,004  20,664.1
11_eco        0       0        142,004  20,661.2
============  ======  =======  =======  ========

The same figures for B12 are given below (B12 stage databases). Its
``1_floorplan`` row is the difference between A10's final netlist, less
the outline's buffers, and the synthesized netlist.

======================  ======  =======  =======  ========
Stage                   Added   Removed  Cells    Area um2
======================  ======  =======  =======  ========
Synthesis                                112,569  15,934.1
1_floorplan             12,912  5,786    119,695  18,489.8
2_macros to 4_pdn       0       0        119,695  18,489.8
6_global                8,984   2,738    125,941  18,921.5
7_placed                0       0        125,941  18,921.5
8_cts                   12,066  413      137,594  20,095.2
8_shift                 1,327   0        138,921  20,216.9
9_grt                   3,970   1,059    141,832  20,548.7
10_route                0       0        141,832  20,548.7
11_eco                  0       0        141,832  20,547.7
11_shift                0       0        141,832  20,547.7
======================  ======  =======  =======  ========

3 Final Counts and Utilization
==============================

The final figures are given below. Utilization is taken over the core, and
the second figure counts taps and macros as sign-off does. Cell count, cell
area and that utilization equal ``placed_cells``, ``cell_area_um2`` and
``utilisation_pct`` of S17 and S18.

===================================  ==================  ==================
Figure                               A10 (``11_eco``)    B12 (``11_shift``)
===================================  ==================  ==================
Synthesized cells kept               106,783             106,782
Synthesized cells removed by repair  5,786               5,787
Standard cells                       142,004             141,832
Standard-cell area (um2)             20,661.2            20,547.7
Taps and boundary cells              9,520 (277.6 um2)   8,878 (258.9 um2)
Macros                               40 (12,991.4 um2)   40 (12,991.4 um2)
Core area (um2)                      51,193.8            45,617.4
Utilization, standard cells          40.36%              45.04%
Utilization, cells, taps, macros     66.28%              74.09%
===================================  ==================  ==================

The hold buffers of the final databases are given below by master, with
function and shift buffers counted apart (A10 and B12 stage databases).

==================  ============  =========  =======  ============  =========  =======
Master              A10 function  A10 shift  A10 um2  B12 function  B12 shift  B12 um2
==================  ============  =========  =======  ============  =========  =======
BUFx2_ASAP7_75t_L   6,739         252        509.6    5,535         997        476.2
BUFx4_ASAP7_75t_L   3,768         53         390.0    3,607         27         370.9
BUFx3_ASAP7_75t_L   3             0          0.3      4             0          0.3
BUFx6f_ASAP7_75t_L  2             0          0.3      0             0          0.0
Total               10,512        305        900.2    9,146         1,024      847.4
==================  ============  =========  =======  ============  =========  =======

4 Power at Sign-off
===================

The power figures of ``report.json`` are given below (TT corner, workload
activity). ``power_mw`` is not the sum of the internal, switching and
leakage figures, which sum the instance table (86.98 mW in S17).
``macro_power_mw`` adds the configured ``macro_mw`` of
``signoff/tortona_csi.limits.toml`` (36 x 1.5 + 4 x 0.5 = 56.0 mW) to the
macros' own 17.04 mW. The logic power, ``power_mw`` less
``macro_power_mw``, equals the standard cells' total in
``power/instances.tsv``.

========================  ========  ========
Figure (mW)               S17, A10  S18, B12
========================  ========  ========
power_mw                  142.980   142.111
internal_power_mw         57.479    56.315
switching_power_mw        24.112    24.334
leakage_power_mw          5.389     5.463
clock_power_mw            16.232    15.963
sequential_power_mw       32.616    32.215
combinational_power_mw    21.095    20.917
macro_power_mw            73.037    73.016
pad_power_mw              0.000     0.000
Logic                     69.943    69.095
========================  ========  ========

The leakage of ``power/instances.tsv`` is split below into the macros and
the threshold flavours of the standard cells. No RVT cell is used, and
fill and tap cells carry no leakage.

==============  =========  ============  =========  ============
Group           S17 cells  S17 leak mW   S18 cells  S18 leak mW
==============  =========  ============  =========  ============
Macros          40         5.1560        40         5.1560
Standard cells  142,004    0.2330        141,832    0.3068
SLVT (``_SL``)  4,178      0.0531        10,374     0.1380
LVT (``_L``)    137,826    0.1799        131,458    0.1688
RVT (``_R``)    0          0.0000        0          0.0000
Total                      5.3890                   5.4628
==============  =========  ============  =========  ============

B12 holds 2.5 times A10's SLVT cells. Its SLVT count rises from 4,142 in
``1_floorplan`` to 19,080 in ``6_global``, where ``eco/global_place.tcl``
leaves SLVT usable, and ends at 10,374 (B12 stage databases).

5 Leakage at SS and TT in the Flow
==================================

The routed sessions of section 1.2 read the LVT and SLVT libraries of each
corner and the macros' typical view at every corner. The lines of
``report_power -corner typical`` for A10 read::

    Group                    Internal    Switching      Leakage        Total
                                Power        Power        Power        Power (Watts)
    Macro                9.451899e-02 0.000000e+00 5.156000e-03 9.967499e-02  15.3%
    Pad                  0.000000e+00 0.000000e+00 0.000000e+00 0.000000e+00   0.0%
    Total                3.794240e-01 2.669717e-01 5.367239e-03 6.517630e-01 100.0%

The figures of both layouts are given below (A10 and B12 routed
sessions). The standard-cell figure is the total less the Macro and Pad
lines. No activity is set in these sessions, so only leakage is given.

===============  ===============  ===================  ===============
Layout, corner   Macros mW        Standard cells mW    Total mW
===============  ===============  ===================  ===============
A10, SS          5.1560           1.8675               7.0235
A10, TT          5.1560           0.2112               5.3672
B12, SS          5.1560           2.2765               7.4325
B12, TT          5.1560           0.2849               5.4409
===============  ===============  ===================  ===============

The macros have a typical view only, so their 5.156 mW is the same at
every corner. At TT the flow's standard-cell leakage is 9% (A10) and 7%
(B12) under sign-off's 0.2330 and 0.3068 mW.

6 Flow Against Sign-off
=======================

6.1 Hold at FF
--------------

Sign-off's hold slack of its 200 worst endpoints spans 6.11 to 8.72 ps in
S17 and 2.81 to 10.13 ps in S18. The flow's slack less sign-off's at those
endpoints is given below in ps (A10 and B12 stage sessions against S17 and
S18 ``timing/func/FF/sta.tsv``).

======  ============  =====  =====  =====  =====  =====
Layout  Stage         Mean   Min    5%     95%    Max
======  ============  =====  =====  =====  =====  =====
A10     Tree          1.42   -2.53  -0.62  4.50   17.20
A10     Global route  1.42   -0.64  -0.25  4.01   9.38
A10     Routed        0.33   -0.66  -0.10  0.82   1.98
B12     Tree          1.45   -0.04  0.20   3.58   13.14
B12     Global route  1.19   -1.41  -0.51  5.35   21.44
B12     Routed        0.27   -1.08  -0.20  0.87   3.21
======  ============  =====  =====  =====  =====  =====

The tree and global route rows compare the stage's netlist with the final
one, which later stages buffered and sized further, so only the routed
rows compare the netlist that sign-off times. The endpoints with the
largest difference are given below (ps).

======  ============  ==============================================================================  =====  ========  ==========
Layout  Stage         Endpoint                                                                        Flow   Sign-off  Difference
======  ============  ==============================================================================  =====  ========  ==========
A10     Tree          ``u_mac_array.g_slot[0].g_lane[3].u_lane.pp_iq_hi[21]$_DFF_P_/SI``              25.00  7.80      +17.20
A10     Global route  ``u_chan_store.g_half[1].g_point[3].g_ant[1].u_bank.u_macro/wd_in[1]``          17.81  8.43      +9.38
A10     Routed        ``u_chan_store.g_half[1].g_point[0].g_ant[1].u_bank.u_macro/wd_in[3]``          9.47   7.49      +1.98
B12     Tree          ``u_mac_array.fd_wr_addr[1]$_SDFFE_PP0P_/SI``                                   19.86  6.72      +13.14
B12     Global route  ``u_chan_store.g_half[1].g_point[1].g_ant[1].bank_ce$_SDFF_PP0_/SI``            31.09  9.65      +21.44
B12     Routed        ``u_mac_array.g_bd[3].u_bank.u_macro/wd_in[12]``                                12.60  9.39      +3.21
======  ============  ==============================================================================  =====  ========  ==========

S18's worst hold endpoint, ``u_ingest.pin_valid$_DFF_P_/D`` (from
``chn_valid``), reads 4.92 ps in the routed flow against 2.81 ps at
sign-off.

6.2 Setup at SS
---------------

Sign-off's setup slack of its 50 worst endpoints spans 9.20 to 13.06 ps in
S17 and 8.34 to 14.75 ps in S18. The differences are given below in ps
(against S17 and S18 ``timing/func/SS/sta.tsv``). A negative difference
means that the flow sees less slack than sign-off.

======  ============  ======  ======  ======  =====  =====
Layout  Stage         Mean    Min     5%      95%    Max
======  ============  ======  ======  ======  =====  =====
A10     Tree          -10.29  -38.08  -30.27  7.72   17.13
A10     Global route  -13.16  -25.39  -23.46  -5.14  -3.86
A10     Routed        -4.59   -6.16   -6.05   -3.29  -2.98
B12     Tree          -3.97   -22.22  -17.18  13.07  19.51
B12     Global route  -12.19  -27.40  -19.57  -6.72  -4.31
B12     Routed        -4.64   -7.33   -6.56   -2.21  -1.74
======  ============  ======  ======  ======  =====  =====

The largest routed differences are at the lane product registers of A10
(``u_mac_array.g_slot[0].g_lane[1].u_lane.pp_iq_lo[25]$_DFF_P_/D``, 6.69
against 12.85 ps) and at
``u_mac_array.g_slot[0].g_lane[0].u_lane.op_b_q[3]$_DFF_P_/D`` in B12 (7.37
against 14.70 ps).

6.3 Worst slew
--------------

Sign-off names one pin in ``timing/func/FF/max_slew.rpt``. The flow's slew
at that pin is given below (ps, fast corner, limit 320 ps).

======  ====================  ========  ====  ===============  ===============
Layout  Pin                   Sign-off  Tree  Global route     Routed
======  ====================  ========  ====  ===============  ===============
A10     ``scan_en_mid_40/A``  285.26    none  313.49 (+28.22)  269.01 (-16.25)
B12     ``scan_en_mid_51/A``  299.79    none  313.62 (+13.83)  283.60 (-16.19)
======  ====================  ========  ====  ===============  ===============

The tree stage gives no slew there (section 8).

7 Margins and Leakage
=====================

The flow's hold margins follow from the differences of section 6.1. At
the tree stage and global route the margin covers the 95th percentile of
the flow's optimism, since those rows carry later repair on the same
endpoints and single endpoints reach +17.20 ps (A10, tree) and +21.44 ps
(B12, global route). The ECO works on the netlist that sign-off times, and
its margin covers the largest routed difference.

============  ===========  ==================  ==================  ===========
Stage         Margin now   A10 optimism        B12 optimism        Margin
============  ===========  ==================  ==================  ===========
Tree          5 ps         4.50 ps (95%)       3.58 ps (95%)       5 ps
Global route  5 ps         4.01 ps (95%)       5.35 ps (95%)       5.5 ps
ECO           4 ps         1.98 ps (maximum)   3.21 ps (maximum)   3.5 ps
============  ===========  ==================  ==================  ===========

The tree stage keeps 5 ps. Global route needs 5.5 ps for B12, whose
optimism there exceeds the present 5 ps. The ECO can repair with 3.5 ps in
place of 4 ps.

The macros leak 5.156 of S17's 5.389 mW at TT (96%), and 5.156 of S18's
5.463 mW (94%). A cut of 40% in the total leakage figure (2.16 mW in S17)
therefore cannot come from the standard cells, whose whole leakage is
0.233 mW in A10 and 0.307 mW in B12 (S17 and S18,
``power/instances.tsv``). Removing all of it would save 4.3% and 5.6%.

8 Not Checked
=============

1. The sessions on placement estimates give no slew (0.000) on nets that
   case analysis holds constant, so the tree stage never sees the
   function-mode slew of the ``scan_en`` tree. The cause in the timer was
   not examined.
2. The stored ``9_grt.odb`` does not give back the stage's own
   global-route estimates. Estimates from its stored guides differ from
   those of the stage's session by up to 2.4 ps of hold and 4.5 ps of
   setup per endpoint in A10, and 5.7 and 12.2 ps in B12, where the worst
   figures (hold 5.2 ps, setup -19.2 ps) miss the stage's report (6.0
   and -16.0 ps). The stored ``8_cts.odb`` of A10 gives back the stage's
   figures at all but 214 endpoints, nearly all at the ports, by up to
   3.9 ps. Both stages were therefore timed in the session that ran
   them.
3. The flow's standard-cell leakage at TT lies 7 to 9% under sign-off's on
   the same TT libraries. The flow's report has no activity, so the state
   probabilities of its leakage take their defaults in place of the
   workload's. That is the likely cause, and it was not checked.
4. The flow times port paths against reference pins chosen over three
   corners and sign-off against one corner, which can move port endpoints
   such as B12's ``u_ingest.pin_valid$_DFF_P_/D``. This was not separated
   from the extraction difference.
5. Shift-mode timing was not compared with sign-off.
6. ``scripts/stage_timing.tcl`` as it stands was run on A10's routed
   database alone, where it wrote the same files byte for byte as the
   session that gave the figures above. Its ``TIMING_STAGE`` branch was
   not run in this form.
