.. ==========================================================================
.. revb_eco.rst  Revision B as an ECO on layouts A7 and A8
.. ==========================================================================

=====================================
Runs B3 to B9: Revision B ECO
=====================================

1 Result
========

Revision B was built from the routed revision A database of layout A7
(``build/a/final/tortona_csi.odb``) by the stage scripts in ``eco/``, with
``make NUM_THREADS=4 revb``. The utilization script gave revision A's grid
stage 56.92%, so the outline keeps 576 of 648 rows and the die is
282.312 x 157.680 um. Every run kept all 232 pins: west, east and south at
their exact coordinates, north in their order and x positions. The check
that a copy of the layout with ``chn_data[0]`` moved by one M4 track fails
the comparison passed in each run.

The runs differ only in where the frequency-domain banks stand against the
band banks. B3 abutted all four, B4 set all four one halo off, and B5
abuts the north pair and sets the south pair off. The figures are the
flow's own, slow-corner setup and fast-corner hold in function mode, and
they are given below for each stage.

========  =========  ===============  ===============  ===============
Stage     Figure     B3               B4               B5
========  =========  ===============  ===============  ===============
placed    cells      116,620          116,097          116,471
placed    util.      70.52%           70.43%           70.48%
placed    SLVT       21.5%            33.0%            28.5%
placed    setup      +7.5 ps          +13.5 ps         +11.7 ps
cts       setup      -8.3 ps          -31.5 ps         -15.5 ps
cts       hold       +10.0 ps         +0.8 ps          +6.2 ps
grt       setup      -24.3 ps         -55.3 ps         -30.1 ps
grt       hold       +8.6 ps          +3.6 ps          +10.0 ps
grt       overflow   2,284 / 2,177    2,198 / 2,053    1,721 / 1,559
route     setup      -8.1 ps          -50.1 ps         -16.8 ps
route     DRC        4                0                0
eco       setup      +5.7 ps          -39.4 ps         -6.4 ps
eco       hold       +7.5 ps          +0.2 ps          +0.4 ps
eco       DRC        4                0                0
final     cells      135,135          133,908          135,905
final     util.      74.48%           74.17%           74.72%
final     SLVT       6.58%            8.45%            8.32%
========  =========  ===============  ===============  ===============

Overflow is the count of global-route edges over capacity, first and
final. The early sign-off run on B3's placed DEF ended SIGNOFF PARTIAL
with placement (taps), exceptions, constrained and sdc passed.

``make revb-equivalence`` proved B5's final netlist equal to revision A's
final netlist, register by register with scan free and the 40 macros
compared at their pins, and equal to the RTL in function mode, as revision
A's final check does. The netlist comparison was also run on a copy of
B4's netlist with one ``AND2x2`` changed to ``OR2x2``, and found them
different.

2 Cause and fix
===============

Trial B2 missed the project's 75% bar with 77.3%, because the outline is
11% smaller and revision A had put a hold buffer on nearly every scan hop.
Revision A's shift stage pads every shift path to 25 ps of hold. The final
A7 netlist holds 30,173 hold buffers (2,527 um2), of which 18,709 chains end
at a scan input. The ECO removes them with the clock tree, the scan_en tree
and revision A's repair buffers, and pads shift paths to 10 ps with the
chain heads at 25 ps. B3 then ended with 14,906 hold buffers and 74.48%.

B3 left four router markers, all on M4 at the bottom pins of the two
south frequency-domain banks, which abutted the top of the south band::

  violation type: Short
    srcs: net:u_quantizer._00906_ inst:u_quantizer.g_fd\[3\].u_bank.u_macro
    bbox = (199.5300, 43.1520) - (199.5710, 43.1760) on Layer M4

B4 moved every such bank one halo off its band, which cleared the markers,
but the new placement ran 31 ps later after the clock tree (the placed SLVT
share rose from 22 to 33%), and the ECO ended 39.4 ps short. Nothing else
changed between the two, so the difference is the placement's response to
a small change, not the gap itself. B5 keeps the gap where the markers
were and abuts the north pair as in B3. It routed clean, with 1,721 first
overflow edges against 2,284 in B3, and the ECO ended 6.4 ps short (TNS
-8.9 ps) at 74.72%. Its placed SLVT share of 28.5% is over the 28% cap,
but the repairs after placement use LVT alone, and the final share is
8.32%. B5 is the state of the scripts.

3 Runs B6 and B7 on the rebuilt grid
====================================

The same scripts were run on layout A8, the netlist of commit dc1a652,
whose grid stage fills 59.56% of revision A's core, so 603 of 648 rows are
kept (die 282.312 x 164.970 um). The flow's figures are given below.

==========================  ==================  ==================
Figure                      B6, global route    B7, routed, ECO
==========================  ==================  ==================
Setup, slow corner          -9.8 ps             +6.0 ps
Hold, fast corner           +8.2 ps             +6.4 ps
Overflow, gcell edges       120                 -
Router DRC                  -                   0
Cells                       124,128 (placed)    140,338
Utilization                 70.24% (placed)     73.61%
SLVT share                  21.79% (placed)     7.57%
Pins kept                   232                 232
==========================  ==================  ==================

The worst path at global route was the quantizer's amplitude code cone
(19 cells), which the ECO closed by sizing. The smaller strip (45 rows
against 72 on A7) and the hold margins of 5 ps left utilization under the
75% bar without the earlier shift-stage change.

4 Run B8, the shift-mode patch
==============================

The sign-off layout checks on B7 failed slack in scan shift at one
endpoint, rst_n to ``u_mac_array.fd_wr_data[10]`` under the 667 ps
reset-bypass bound, by 4.6 ps. The path runs from the reset pin through
the bypass gate and the reset tree to the register's data pin, where
function-mode hold repair had put three buffers. Revision B's ECO stage
repaired function mode alone, so nothing timed this path in shift mode
after those buffers went in. Revision A met it (+9.6 ps in the A8 layout
checks) because its shift hold stage runs after its function-mode repair.

A new stage after the ECO times the routed layout in shift mode and, where
setup misses, only grows cells, then routes the touched nets. It removes
no hold buffer and moves no other cell. On B8 it grew one buffer
(``rebuffer170029``, BUFx2 to BUFx3) with 0 router DRC. The sign-off slack
check on B8 then passed in both modes at every corner, as listed below.

======  ======  ==========  ==========
Mode    Corner  Setup (ps)  Hold (ps)
======  ======  ==========  ==========
func    SS      +6.9        +20.8
func    TT      +72.4       +13.2
func    FF      +104.6      +5.8
shift   SS      +12.3       +20.8
shift   TT      +199.8      +13.2
shift   FF      +304.0      +5.8
======  ======  ==========  ==========

The scan shift simulation through every chain, the four-state reset run,
the floorplan and scan check (north strip of 45 rows) and the pin
comparison passed on B8's final netlist and layout.

5 Run B9, the scan_en trunk
===========================

The whole sign-off run S7 on B8 failed one check, electrical, on the
loads of ``scan_en_upper_9_net``: 3 pins over the cells' 320 ps slew
limit at the slow and typical corners and 8 at the fast corner, worst
``scan_en_mid_100/A`` at 328.6 ps (slow) and 340.3 ps (fast). That net runs
across a 96 um tile of the shorter core to 13 middle buffers of the
scan_en tree. The flow read it at 315.7 ps, under the limit, so the ECO's
repair_design did not run, and the tree's nets are fixed, so it would not
have changed them. The shift patch stage now keeps 10% of the limit in
hand: a scan_en tree net whose slowest load passes 288 ps gets a twin of
its driver, fed from the same net and placed among the farther half of
its loads. On B9 this split that one net (7 of 13 loads), with 0 router
DRC, and left the other figures of B8 unchanged. The whole sign-off run
S8 on B9 is in the sign-off excerpts.

6 Not done
==========

* B5 (on A7) missed slow-corner setup by 6.4 ps after the ECO. B7 on the
  new netlist met it.
* The whole sign-off run on revision B is recorded in the sign-off record
  of both revisions, not here.
* Region densities of the new floorplan were not measured.
