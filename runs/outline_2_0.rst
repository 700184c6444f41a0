.. ==========================================================================
.. outline_2_0.rst  Outline at the second freeze, layouts A10 and B11
.. ==========================================================================

=====================================================
Runs A10 and B11: Outline at the Second Freeze
=====================================================

1 Outline
=========

Release 1.1's outline was fixed at the first RTL freeze, and the netlist of
the second freeze (commit dc1a652) fills 59.56% of it by the grid-stage
count. The floorplan stage now derives the outline from that count, with
each trial outline's macro field and taps placed, and keeps the 1.6 to 1
die nearest 57.0% (Specification 5). Its trials on the frozen netlist are
listed below (``build/a/logs/1_floorplan.log``).

=====  =====  =====  ===========
Rows   Sites  Taps   Planned
=====  =====  =====  ===========
659    5,296  9,507  57.390%
660    5,304  9,513  57.216%
661    5,312  9,520  57.044%
662    5,320  9,529  56.873%
=====  =====  =====  ===========

The floorplan check, given release 1.1's placed A9 with its grid-stage
count and revision A's new configuration, fails as it must::

    FAIL  planned utilization
            planned utilization 59.56% lies outside 56.9% to 57.1%
    FAIL  aspect ratio
            outline 282.312 x 177.120 um is 1.5939 to 1, 2.5 rows off 1.6
    FAIL  die goal
            die area 50003.1 um2 lies outside the goal of 52153 to 52335 um2
    FAIL  scan chains
            u_chan_store.g_half\[1\].g_point\[0\].g_ant\[0\].bank_wdata\[15\]$_DFFE_PP_ lies 67.3 um from scan_in[0], over 10 um

2 Runs
======

Each trial was built from the grid stage onward. Slacks are the flow's
own, setup at the slow corner and hold at the fast corner.

=======  ======================================================  ========  ========  ===========  ===========
Run      Change                                                  Placed    Tree      Global       Routed
                                                                                     route        and ECO
=======  ======================================================  ========  ========  ===========  ===========
A10a     new outline, release 1.1's scripts                      +14.7     -2.7      -7.5, 181    -
A10b     regions to 2% overflow, chain order and ends, repair    +14.1     -31.3     -30.2, 49    -
         aims
A10c     the clock plan's tree                                   +14.1     -34.7     -33.8, 57    -
A10d     tree repair priced as in the ECO, M4 to M7 keep 15%     +14.1     -26.9     -24.1, 6     -
A10      M2 and M3 keep 20%, M4 to M7 10%, late capture          +14.1     -26.9     -14.6, 0     +6.1
         clocks at global route
A10f     A10 with every free cell joining its region             +14.2     -84.2     -30.9, 0     stopped
B11a     revision B on A10, closed region joins                  -110.8    -         -            -
B11b     every free cell joins its region                        -22.8     -33.0     -25.1, 6     +6.0
B11c     pair channels held to 40% in global placement           +12.4     -23.8     -13.0, 5     stopped
B11d     pair channels held to 45%                               -10.8     -44.6     -30.8, 2     stopped
B12a     B11c with relief rounds at global route                 +12.4     -23.8     -12.9, 5     -
B12b     channel blockages at 65%, relief rounds                 +1.0      -35.5     -24.9, 2     -
B12c     routes aimed at 90% in placement, blockages at 40%,     +11.1     -29.8     -23.5, 1     -
         relief rounds
B12d     the same with blockages at 55%                          -14.8     -17.3     -25.8, 2     -
B12e     B12d's tree stage, repair at global route at twice      -14.8     -17.3     -16.0, 0     -
         the price of area
B12f     B12c's tree stage, the same price                       +11.1     -29.8     -24.0, 2     -
B12      B12e's settings without relief rounds, built by make    -14.8     -17.3     -16.0, 0     +6.3
=======  ======================================================  ========  ========  ===========  ===========

The global route column gives setup and the overflowed edges after
repair; for trials with relief rounds the edges are those before the
rounds and the setup that after them. A10 routed with no router violation at -11.2 ps and its ECO
closed it to +6.1 ps with hold at +6.6 ps (``build/a/reports/eco_slack.txt``).
Built again from the grid stage, A10's flow gave the same figures and
the same final layout.

A10f is A10's flow with every free cell joining its region. Its placed
slack equals A10's, but the setup repair of its tree stage ended at
-84.2 ps where A10's ended at -26.9 ps, and the route stage refused its
global route. Revision A therefore keeps the closed rule, and revision B,
whose search cells the closed rule left free (B11a), joins every cell.

B11b reached detailed routing with six overflowed edges at -25.1 ps,
because its route stage read the figures of A10's database, from which
revision B starts. Once fixed (commit f750082), its route stage stopped::

    global route: 6 overflowed edges, slow setup -25.1 ps, bound -20.0 ps
    Error: route.tcl, 6 global route left 6 overflowed edges; detailed routing not started

B11c holds revision B's pair channels to 40% in global placement. Its
first global route had no overflow, but after repair five edges in one
spot of the centre band lay one track over, so its route stage stopped
too. A whole second global route in place of the incremental one left four
edges and -21.7 ps, and was not kept. Holding the channels to 45% (B11d)
left two edges over, and setup fell to -30.8 ps. Revision B is therefore
not routed on the new outline, and release 2.0 waits on it. The edges that
stay over lie in the MAC array in B11c, where the centre band is 68% full
against 57% in A10, and at bank edges in B11b and B11d: in the pair
channels, in the core margins beside them, and at the pin edge of a
frequency-domain bank.

Revision B on the new outline, B12
----------------------------------

The B12 trials were built in scratch folders from B11's grid stage, at 7
or 8 threads. B12d at 7 threads and B12 at 8 threads gave byte-identical
placements and the same figures through global route, and B12 is B12e
built by ``make revb`` from committed scripts.

* A relief round pads the placed cells within 2.5 um of each overflowed
  edge by one site on either side, legalizes them and routes their nets
  again, up to three rounds. On B12a (B11c's flow) it took the five edges
  to two and then one, which stayed. With two sites and 3 um it did no
  better (five, five, three and then two edges on B11c's tree stage, and
  one edge left on B12b's). Legalization moved the padded cells 0.6 um and
  0.9 um at most, because cells at 65% to 70% density mostly have a free
  site beside them already. The rounds were not kept.
* Hold repair at global route with no margin in place of 5 ps still
  inserted 1,105 buffers and left three and two edges over (on the tree
  stages of B12a and B12b), so the hold margin is not what overflows
  them.
* The channel blockage is counted by the placer on top of its own target,
  which it raises to 0.70 outside the regions (GPL-0302, minimum feasible
  density 0.69). A blockage at 40% left the channels 24% full (B11c), at
  55% 31% and at 65% 35%; without one they were 48% (B11b). Revision A's
  are 27% to 32%, and 55% is kept (Specification 5.1).
* With routes aimed at 90% of capacity in placement, the placed stage's
  trial route found 3.3% and 3.7% of the die above capacity (B12c, B12d)
  against 5.2% and 5.4% (B12a, B12b), and the first global route had no
  overflow in both.
* The repair at global route stopped on the price of area (RSZ-9933) 3 to
  11 ps short of the route stage's bound. At twice the price it gained
  9.8 ps on B12d's tree stage (B12e) and none on B12c's (B12f).

B12 passed the route stage's entry check::

    global route: 0 overflowed edges, slow setup -16.0 ps, bound -20.0 ps

It routed with no router violation at -7.9 ps and 4.9 ps of hold. The ECO
closed it at +6.3 ps setup and +4.9 ps hold by resizing 98 cells (57 of
them to SLVT), and the shift-mode patch grew three cells (shift setup from
-19.7 ps), with no router violation after either (``build/b/reports``). Its
final utilization is 74.09% with 7.31% SLVT cells, and its 232 pins keep
revision A's positions but the north pins, which keep their x positions
(``make revb-compare-pins``).

3 Channel-stream inputs
=======================

On A9 the twenty worst setup endpoints were ``chn_data`` inputs captured in
``u_ingest.pin_data``, each through one port buffer and four to six hold
buffers: the tree stage's hold repair pads these inputs, whose minimum
delay is 0 ps against the mean clock arrival, and global route's hold
repair then padded them again, one or two buffers each, though they
already met its 5 ps margin. Global route now leaves input repeater
chains that meet the margin out of its hold repair. The figures are those
of ``make port-paths`` (``scripts/port_paths.tcl``) over all 128 inputs.

=============================  ================  ================  ================  ================
Figure                         A9                B10               A10               B12
=============================  ================  ================  ================  ================
Twenty worst, setup at SS      +1.9 to +4.6 ps   +3.4 to +10.2 ps  +20.8 to +24.0 ps +25.2 to +31.3 ps
Cells on those twenty          128               115               111               88
of which hold buffers          108               95                91                68
Cells on all 128 paths         770               721               596               564
Worst hold at FF               +20.1 ps          +16.4 ps          +12.1 ps          +11.7 ps
Block setup, flow              +5.2 ps           +6.9 ps           +6.1 ps           +6.3 ps
=============================  ================  ================  ================  ================

No ``chn_data`` path is among the twenty worst setup endpoints of A10 or
B12.

4 Clock trees
=============

The banks' leaves were judged by the slew behind each bank's clock gate,
which no leaf can change, so none was tuned and every bank ran 21 to 74 ps
late on A9. The tree stage now judges leaves at their own loads, feeds
bank leaves from up to four nets above the register leaves, builds from
BUFx8 to BUFx16f under a 40 ps skew bound, and tunes the banks first
(Specification 5.3). The registers' insertion and skew, per clock and
corner, from ``make clock-groups`` with extracted parasitics and no
derates, are listed below in ps.

=======  ========  ==========================  ==========================
Clock    Corner    A9 min, mean, max, skew     A10 min, mean, max, skew
=======  ========  ==========================  ==========================
clk      slow      276.2, 293.2, 362.1, 85.9   259.9, 274.7, 317.4, 57.5
clk      typical   202.2, 218.2, 266.1, 63.9   194.7, 206.2, 240.8, 46.1
clk      fast      160.2, 174.9, 210.4, 50.2   157.5, 167.5, 197.6, 40.1
clk_rpt  slow      101.6, 109.3, 112.9, 11.2   121.4, 129.9, 135.2, 13.8
clk_rpt  typical   74.8, 80.2, 83.0, 8.1       89.8, 96.4, 100.3, 10.5
clk_rpt  fast      59.5, 63.8, 66.2, 6.7       72.1, 77.5, 80.3, 8.3
=======  ========  ==========================  ==========================

The same figures of B10 at the slow corner are 284.4, 297.8, 343.9 and
59.5 ps for ``clk`` and 133.8, 143.0, 148.4 and 14.6 ps for ``clk_rpt``.
Those of B12, built by the same tree stage, are listed below.

=======  ========  ==========================
Clock    Corner    B12 min, mean, max, skew
=======  ========  ==========================
clk      slow      266.1, 282.3, 327.4, 61.2
clk      typical   197.4, 210.9, 244.2, 46.8
clk      fast      158.4, 170.7, 197.5, 39.1
clk_rpt  slow      121.0, 132.1, 136.9, 16.0
clk_rpt  typical   89.7, 98.0, 101.4, 11.7
clk_rpt  fast      72.1, 78.7, 81.5, 9.4
=======  ========  ==========================
The skew bound applies to both trees, which made ``clk_rpt`` about 20 ps
longer. ``scripts/clock_tree.tcl`` had read the falling-edge section as
the rising one, so release 1.1's figures of 278 to 381 ps at the slow
corner on A9 were falling edges; the rising ones are 269.3 to 373.1 ps.
The groups against the plan are in Specification 5.3. The banks miss
their lead on A10 and the search and the register skew miss their
windows.

5 Chain ends
============

Each chain now runs from the flop nearest its ``scan_in`` pin to the flop
nearest its ``scan_out`` pin, and both ends are fenced under their pins in
global placement and checked against 10 um. The longest head and tail
wires, pin centre to cell centre, are listed below.

=====================  ========  ========  ========  ===================  ==============
Figure                 A9        B10       A10       B11c (placed)        B12 (placed)
=====================  ========  ========  ========  ===================  ==============
Longest head, um       77.4      215.1     5.0       5.0                  5.1
Longest tail, um       104.8     195.5     5.9       5.0                  5.0
=====================  ========  ========  ========  ===================  ==============

The core chains hold 3,293 flops each but chain 6 (3,288), and chain 7
holds the 95 report-domain flops. ``make scan-shift`` passed on A10.

6 Slew margin
=============

Every repair now aims 10% inside Liberty's slew and capacitance limits,
because the flow's extraction read slews up to 4% under sign-off's at the
slow corner and 8% at the fast one. The ECO counts and repairs slews
against the same aim. B10's worst slew was 316.8 ps against 320 ps at a
scan enable pin (S14). A10's worst is 272.4 ps, also at a scan enable
buffer (``scan_en_mid_40/A``, sign-off run S17), 15% inside the limit.

7 Cells left inside regions
===========================

The placer keeps other cells out of a region only by counting it as full,
and its first placement stopped at 10% overflow with 391 free cells of A9
inside the regions. Both placements now run to 2% overflow, and free cells
inside a region join it as Specification 5.2 gives.

=====================================  ===========  ===========  ===========  ===========  ===========
Figure                                 A9           A10          B10          B11c         B12
=====================================  ===========  ===========  ===========  ===========  ===========
Setup after global placement           +15.4 ps     +14.5 ps     +14.9 ps     +14.1 ps     -12.3 ps
Setup after legalization               -46.7 ps     +14.1 ps     -74.2 ps     +12.4 ps     -14.8 ps
Largest legalization move              25.7 um      24.0 um      24.9 um      11.6 um      23.5 um
Free cells joined after repair         -            6            -            412          451
=====================================  ===========  ===========  ===========  ===========  ===========

B12's placement misses setup by 12.3 ps before legalization, and
legalization costs it 2.5 ps more. With routes aimed at 90% in both, the
channels at 55% placed at -14.8 ps (B12d) and those at 40% at +11.1 ps
(B12c), but B12d's tree stage then ended at -17.3 ps and B12c's at
-29.8 ps, so the placed slack did not foretell the later stages. B12a,
built again from B11c's scripts, joined 530 free cells, not 412; the
figure of B11c in the table is as it was recorded.

Cells that repair adds after placement still land in A10's regions and
are moved up to 24.0 um, without a loss of slack.

8 Sign-off
==========

Sign-off run S17 recorded A10 (commit 8bce0a7) and run S18 recorded B12
(``make signoff-b SIGNOFF_ARGS=--record``, commit 3714b47): SIGNOFF PASS
with 28 and 29 checks passed. B12 holds setup at +8.3 ps, hold at +2.8 ps
(the ``chn_valid`` input), shift setup at +31.9 ps, port skew at 5.7 ps,
the worst slew at 299.8 ps at the fast corner, IR drop at 1.57% and
1.49%, and 142.1 mW (``runs/signoff_s18.txt``). The release runs S19 and
S20 are given in the run record "Releases 1.0 to 2.0: Sign-off Runs and Targets".

9 Not done
==========

* The banks' lead and the search's window of the clock plan are missed on
  A10 and B12 (Specification 5.3, review row R2).
* Revision B passes the route stage's entry check by 4.0 ps of setup, and
  repair at global route leaves single edges a track over on most trials;
  the relief rounds tried on B12a to B12f did not clear them.
