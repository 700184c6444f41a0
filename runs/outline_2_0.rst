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
=======  ======================================================  ========  ========  ===========  ===========

The global route column gives setup and the overflowed edges after
repair. A10 routed with no router violation at -11.2 ps and its ECO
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

=============================  ================  ================  ================
Figure                         A9                B10               A10
=============================  ================  ================  ================
Twenty worst, setup at SS      +1.9 to +4.6 ps   +3.4 to +10.2 ps  +20.8 to +24.0 ps
Cells on those twenty          128               115               111
of which hold buffers          108               95                91
Cells on all 128 paths         770               721               596
Worst hold at FF               +20.1 ps          +16.4 ps          +12.1 ps
Block setup, flow              +5.2 ps           +6.9 ps           +6.1 ps
=============================  ================  ================  ================

No ``chn_data`` path is among A10's twenty worst setup endpoints.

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

=====================  ========  ========  ========  ===================
Figure                 A9        B10       A10       B11c (placed)
=====================  ========  ========  ========  ===================
Longest head, um       77.4      215.1     5.0       5.0
Longest tail, um       104.8     195.5     5.9       5.0
=====================  ========  ========  ========  ===================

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

=====================================  ===========  ===========  ===========  ===========
Figure                                 A9           A10          B10          B11c
=====================================  ===========  ===========  ===========  ===========
Setup after global placement           +15.4 ps     +14.5 ps     +14.9 ps     +14.1 ps
Setup after legalization               -46.7 ps     +14.1 ps     -74.2 ps     +12.4 ps
Largest legalization move              25.7 um      24.0 um      24.9 um      11.6 um
Free cells joined after repair         -            6            -            412
=====================================  ===========  ===========  ===========  ===========

Cells that repair adds after placement still land in A10's regions and
are moved up to 24.0 um, without a loss of slack.

8 Not done
==========

* Revision B did not pass the route stage's entry check on the new
  outline (B11c), so it has no routed layout, no sign-off run and no
  hand-off set, and release 2.0 was not made.
* The banks' lead and the search's window of the clock plan are missed on
  A10.
* No run checked revision B's clock groups, chn_data paths or slews.
