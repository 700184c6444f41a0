.. ==========================================================================
.. integration.rst  Notes for the modem top-level team
.. ==========================================================================

=====================================
Tortona-CSI Integration Notes
=====================================

1 Block
=======

``tortona_csi`` is one flat hard block with 40 SRAM macros (36
``fakeram7_256x32`` and 4 ``fakeram7_64x28``), built at ``BEAMS`` = 1. It
comes in two revisions with the same ports and the same logic. Revision A
is the frozen outline, and revision B is revision A's routed layout with a
full-width strip taken off the north edge. Ports, packets, registers and
the report format are in the interface specification (Tortona-CSI
Interface), and the behaviour and floorplan in the block specification
(Tortona-CSI Specification).

These notes describe release 2.1, built from the third RTL freeze (commit
ae7f4bb): layout A12 for revision A and layout B14 for revision B. It keeps
revision A's outline, macro field and grid from release 2.0. Section 8 gives
the run that each figure below rests on, section 2.2 what changed since
release 2.0 (layouts A10 and B12), and section 2.1 what moved between
releases 1.1 and 2.0.

2 Revisions
===========

Revision B removes whole rows from the north edge, so that the frozen
netlist, its taps and its macros fill 64% of the core. The netlist of the
third freeze fills 56.92% of revision A's core, which gives 588 of 661
rows. The two outlines are compared below.

=========================  ========================  ========================
Figure                     Revision A                Revision B
=========================  ========================  ========================
Die (um)                   289.008 x 180.630         289.008 x 160.920
Die area (um2)             52,204                    46,507
Core (um)                  286.848 x 178.470         286.848 x 158.760
Rows                       661                       588
North edge                 y 180.630                 y 160.920, 19.71 um lower
North bump row centre      y 158.55                  y 138.84
Planned utilization        56.92%                    63.99%
=========================  ========================  ========================

The strip is taken from the centre band alone, because both macro bands
keep their width and stay flush with the north and south core edges. The
north band, the north pins and the north bump row therefore move down by
the strip, and the south band, the south bump row and every west, east
and south pin stay where they are in revision A. The north pins keep their
order and x positions on the new edge.

Revision B also moves the four frequency-domain banks out of the centre
band, where revision A stands them as one column at its east end. Points 0
and 1 abut the north band from below and points 2 and 3 stand one halo
(1.08 um) above the south band, each centred on the seam between two bank
pairs (pairs 6 and 7, and pairs 7 and 8). The positions are listed in the
block specification, section 5.1.

Revision B keeps revision A's netlist, scan chains and port registers.
Its ECO removes revision A's clock tree, scan enable tree, hold buffers and
repair buffers, places the cells again and builds those again, so only
buffers and cell sizes differ. ``make revb-equivalence`` compares revision
B's final netlist with revision A's, register by register with scan free,
and with the RTL in function mode. Both revisions end with a threshold
recovery and a shift check after the ECO, and revision B also carries a
scan-shift patch stage between its ECO and its recovery. Revision B
undoes revision A's recovery at its outline and recovers on its own
routed database.

2.1 Changes from release 1.1
----------------------------

Release 2.0 fixes the outline again at the second RTL freeze for 57%
planned utilization, and revision B's strip for 64% (block specification,
section 5). The outlines of the two releases are compared below.

=========================  ========================  ========================
Figure                     Release 1.1               Release 2.0
=========================  ========================  ========================
Revision A die (um)        282.312 x 177.120         289.008 x 180.630
Revision A die area (um2)  50,003                    52,204
Revision A core (um)       280.152 x 174.960         286.848 x 178.470
Revision A rows            648                       661
Revision B die (um)        282.312 x 164.970         289.008 x 161.190
Revision B die area (um2)  46,573                    46,585
Revision B rows            603                       589
North bump rows, y (um)    155.04 (A), 142.89 (B)    158.55 (A), 139.11 (B)
=========================  ========================  ========================

Every pin keeps its edge and layer. The pins move as listed below, from
release 1.1's A9 to A10 (``make pin-table``); revision B's west, east and
south pins take A10's positions and its ``sb_*`` pins A10's x positions on
its north edge, at y 161.19 in place of B10's 164.97.

=====================================================  ======  ================================  ================================
Pins                                                   Edge    Release 1.1 (um)                  Release 2.0 (um)
=====================================================  ======  ================================  ================================
``chn_*``                                              west    y 54.012 to 103.932               y 55.644 to 105.564
``sb_*``                                               north   x 235.644 to 242.576, y 177.12    x 235.644 to 242.576, y 180.63
``clk_rpt``, ``rpt_*``                                 east    y 66.108 to 91.856                y 67.740 to 93.456
``clk``, ``rst_n``, ``scan_en``, ``test_mode``         south   x 138.876 to 143.484              x 142.188 to 146.796
``scan_in[6:0]``, ``scan_out[6:0]``                    south   x 38.652 to 220.688               x 38.652 to 220.688
``scan_in[7]``, ``rst_rpt_n``, ``scan_out[7]``         south   x 269.052 to 272.124              x 274.092 to 277.164
=====================================================  ======  ================================  ================================

2.2 Changes from release 2.0
----------------------------

Release 2.1 is built from the third RTL freeze, which changes one outcome
at the ports: a channel packet that is malformed by its beat count now
leaves its point not arrived, even one that had arrived, where release 2.0
computed the report from its beats (interface specification, section 2).
A source that sends only well-formed packets sees no change.

The third freeze's count is 29,140.5 um2 against 29,203.1 um2. Revision A
keeps its outline at 56.92%. Revision B's strip grows by one row to 73
rows (19.71 um), so its north edge, north pins and north bump row lie
0.27 um lower than in release 2.0, and its north macro band and north
frequency-domain banks 0.24 um lower. The west and east pins of both
revisions are centred in revision B's centre band, so they move down by
0.128 to 0.144 um in both revisions (section 3). The south pins and the
north pins' x positions do not move.

The netlist holds RVT cells next to LVT and SLVT ones: hold repair uses
RVT delay cells, and a recovery stage after the ECO turns cells with time
to spare from SLVT to LVT and from LVT to RVT (block specification,
sections 5.4 and 5.5). About 64% of the standard cells are RVT on A12 and
60% on B14. A top that
times the block flat with its netlist and SPEF, or merges its GDS, needs
the kit's RVT Liberty, LEF and GDS (``asap7sc7p5t_*_RVT_*`` and
``asap7sc7p5t_28_R_*``) beside the LVT and SLVT ones. The port registers
keep their flavour, but cells on some port paths are RVT, so the port arcs
move (section 7). The clock trees are built as in release 2.0, and their
insertion is shorter by up to 14 ps (section 4.1).

3 Pins
======

The pin tables, by bus, edge, layer and position, are generated from each
revision's final DEF by the project's pin table script (Tortona-CSI Pins,
Revision A, and Tortona-CSI Pins, Revision B). The two tables are the
same but for the die height. The interfaces are summarised below.
Positions are pin centres in um from the south-west die corner, as y on
the west and east edges and as x on the north and south edges.

=====================================================  ======  =======  ======================
Pins                                                   Edge    Layers   Position (um)
=====================================================  ======  =======  ======================
``chn_*``                                              west    M4, M6   y 55.500 to 105.420
``sb_*``                                               north   M5, M7   x 235.644 to 242.576
``clk_rpt``, ``rpt_*``                                 east    M4, M6   y 67.596 to 93.328
``clk``, ``rst_n``, ``scan_en``, ``test_mode``         south   M5       x 142.188 to 146.796
``scan_in[6:0]``, ``scan_out[6:0]``                    south   M5, M7   x 38.652 to 220.688
``scan_in[7]``, ``rst_rpt_n``, ``scan_out[7]``         south   M5, M7   x 274.092 to 277.164
``VDD``, ``VSS``                                       area    M9       51 and 52 straps
=====================================================  ======  =======  ======================

The north edge holds the ``sb_*`` sideband alone. Clock, resets and scan
enter from the south. The core chains' pins lie in pairs over the pair
channels of the south macro band, and the report chain and ``rst_rpt_n``
east of that band, below the report logic. ``make revb-compare-pins``
compares the two final DEF files and fails on any pin that moves on the
west, east or south edge, or that changes its order or x position on the
north edge. It is first run on a copy of the layout with ``chn_data[0]``
moved by one M4 track, where it must fail. ``make check-floorplan`` holds
every port to the edge that the requirements give it, and is first seen
to fail on a copy of the layout with ``scan_in[0]`` moved to the north
edge.

4 Clocks and resets
===================

The block has two functional clocks, which are asynchronous, and one scan
shift mode. They are listed below.

=======  ===========  ========  ========  =======================================
Clock    Port         Period    Shift     Domain
=======  ===========  ========  ========  =======================================
clk      ``clk``      0.667 ns  5.0 ns    everything but the report output side
clk_rpt  ``clk_rpt``  2.034 ns  5.0 ns    report FIFO read side, ``rpt_*``
=======  ===========  ========  ========  =======================================

The only data crossing is the report FIFO, with Gray pointers and two-flop
synchronizers. In shift mode ``scan_en`` and ``test_mode`` are 1, and the
seven core chains and the one report chain never cross a domain. The 40
macro clock gates have no test enable and follow the macros' chip enables,
which come from scan flops in shift, so the macros are clocked and written
at random cycles, addresses and data during scan shift. Their contents are
not defined after a scan test.

``rst_n`` resets the core domain and ``rst_rpt_n`` the report domain. Both
are active low and asynchronous, and both assertion and release are
synchronized inside the block, so ``chn_ready`` and ``rpt_valid`` change
only on their own clock edges. Each reset must be held low for at least 8
``clk`` cycles and 4 ``clk_rpt`` cycles, whichever is longer (8.2 ns in
function mode), and the two sides leave reset up to 4 ``clk`` or 3
``clk_rpt`` cycles apart. A core reset alone closes an open report with
one abort word. A report reset alone drops the rest of the report being
sent, and read replies survive it.

4.1 Clock trees
---------------

Each clock has one tree in each revision, rooted at its pin. Release 2.1
builds the trees as release 2.0 did, but on the third freeze's placement
the mean insertion to the registers at the slow corner is 6.4 ps (``clk``)
and 13.5 ps (``clk_rpt``) shorter on revision A, and 9.2 ps and 14.3 ps
shorter on revision B. The mean insertion to the registers of each clock, taken midway between the
early and the late arrival of a rising edge without the derates of the
block's constraints, is given below in ps for both releases
(``make clock-groups`` and ``make revb-clock-groups``, one corner a
session, extracted parasitics).

=======  ========  =======  =======  =======  =======
Clock    Corner    A10      A12      B12      B14
=======  ========  =======  =======  =======  =======
clk      slow      274.7    268.3    282.3    273.1
clk      typical   206.2    200.6    210.9    203.7
clk      fast      167.5    162.5    170.7    164.5
clk_rpt  slow      129.9    116.4    132.1    117.8
clk_rpt  typical   96.4     86.9     98.0     87.6
clk_rpt  fast      77.5     69.9     78.7     70.3
=======  ========  =======  =======  =======  =======

A top that took the latencies from release 2.0's views sees the block's
registers clocked sooner by these differences. A ``chn_*`` input must then
arrive that much sooner for setup and may change that much sooner for
hold, and the outputs leave that much sooner. The block's port budgets
count from this mean and hold as they are, and the top should take the new
views.

The earliest and latest sinks of release 2.1, banks included, and their
spread are given below in ps (``make clock-tree`` and
``make revb-clock-tree``).

=======  ========  ===========  ===========  ======  ===========  ===========  ======
Clock    Corner    A minimum    A maximum    A skew  B minimum    B maximum    B skew
=======  ========  ===========  ===========  ======  ===========  ===========  ======
clk      slow      226.3        302.0        75.7    223.3        347.5        124.3
clk      typical   166.0        229.7        63.7    162.3        255.1        92.9
clk      fast      130.2        189.4        59.2    127.7        202.7        75.0
clk_rpt  slow      105.2        121.9        16.6    106.7        127.5        20.8
clk_rpt  typical   78.8         91.5         12.8    78.8         94.7         15.9
clk_rpt  fast      63.6         74.4         10.9    62.9         76.5         13.7
=======  ========  ===========  ===========  ======  ===========  ===========  ======

The earliest sinks are banks, whose clocks lead the registers by design.
Global route put one more clock buffer ahead of registers whose inputs
missed setup and whose outputs had time to spare (none on A12, 20 buffers
on B14). On B14 the latest sink is also a bank, a beam-domain bank 74 ps
after the register mean at the slow corner. Over the
registers alone, ``clk`` spreads over 41.1 ps at the slow corner on A12
and 51.6 ps on B14 (57.5 and 61.2 ps on A10 and B12),
and the port registers of each interface lie within 15 ps of their
clock's register mean (block specification, section 5.3).

5 Port timing
=============

Every input is captured in a flop next to its pin, and every output comes
from a flop next to its pin. The one exception is ``rpt_ready``, which also
enables the load of the ``rpt_*`` output registers directly, so that a word
can move in every ``clk_rpt`` cycle. The port budgets of the block's
constraints are given below, against the mean clock arrival at the port
registers. They are the same in both revisions.

==============  ===========  ==========  ==========================================
Ports           Clock        Budget      Edge
==============  ===========  ==========  ==========================================
``chn_*``       ``clk``      433 ps      west, inside revision B's centre band
``sb_*``        ``clk``      300 ps      north, east of the north macro band
``rpt_*``       ``clk_rpt``  814 ps      east, below 85% of the base core height
every port      shift clock  1.0 ns      scan in and out on the south edge
==============  ===========  ==========  ==========================================

Every input is taken as driven by ``BUFx4_ASAP7_75t_L`` and every output
as loaded with 4 fF. ``rst_n`` and ``rst_rpt_n`` have a 667 ps bound to
their synchronizers in every mode and no hold check. The clock uncertainty
is 20 ps for setup and 8 ps for hold, with 5% derates for variation and
10% on the macros (section 8).

6 Power
=======

The grid has rails on M1 and M2, straps on M5 to M7, and straps 1.8 um wide
at a 5.6 um pitch for each net on M8 and M9. The block's supply pins are
its M9 straps. Static drop is analysed with one bump row centred on each
macro band, each bump taken as points on the M9 straps under its 16 um
pad. VDD and VSS bumps alternate at 25 um, so each net's bumps are 50 um
apart. The bump rows are given below.

=======  ========================  =================  ========================
Net      Pad centres, x (um)       South row, y (um)  North row, y (um)
=======  ========================  =================  ========================
``VDD``  19.504 + 50 k, k = 0..5   22.08              158.55 (A), 138.84 (B)
``VSS``  44.504 + 50 k, k = 0..4   22.08              158.55 (A), 138.84 (B)
=======  ========================  =================  ========================

Each pad takes the M9 straps of its net that pass under it, at its centre
row and 8 um above and below; the grid stage writes these points and both
sign-off configurations hold them. Revision B's north row
follows the north band down by the strip. The top level must place its
bumps on these rows, and its own drop adds to the block's within the 3%
budget. Every macro clock is gated by the macro's chip enable, so the
block's supply current follows the memory traffic.

7 Views
=======

``make handoff`` collects revision A's hand-off set into
``build/a/handoff`` and ``make revb-handoff`` collects revision B's into
``build/b/handoff``. Both take the final layout as it stands and start no
placement, routing or ECO. ``make final`` and ``make revb`` rebuild the
layouts first where needed. The set is listed below.

=========================  ====================================  =============================
View                       File                                  Source
=========================  ====================================  =============================
GDS                        ``tortona_csi.gds``                   final layout
DEF and routed database    ``tortona_csi.def``, ``.odb``         final layout
Netlist                    ``tortona_csi.v``                     final layout
LEF abstract               ``tortona_csi.lef``                   ``views``, ``revb-views``
Liberty per corner         ``tortona_csi_CORNER.lib``            ``views``, ``revb-views``
SPEF per corner            ``tortona_csi_CORNER.spef``           ``views``, ``revb-views``
SDC per mode               ``tortona_csi_func.sdc``, ``_shift``  final database, block SDC
Sign-off report            ``report.json``                       whole sign-off run
Pins                       ``pin_table.rst``                     final DEF
Pin comparison (B only)    ``pin_compare.txt``                   both final DEF files
Manifest                   ``MANIFEST``                          sha256 of every file, commit
=========================  ====================================  =============================

The corners are slow (SS, 0.63 V, 100 C), typical (TT, 0.70 V, 25 C) and
fast (FF, 0.77 V, 0 C). Each Liberty view is written in a session of its
own, from the function-mode constraints without ``set_driving_cell``, so
that the fast view does not take the slow clock-to-output and the driving
cell is not counted twice at the top. The mode SDC files are the block's
own constraints, written back from the final database with the reference
register of each port budget named. ``MANIFEST`` names the commit and
whether the work tree held changes, and ``sha256sum -c MANIFEST`` checks
the set in its folder.

The hand-off stops with a message when the sign-off report of the
revision is missing (``build/signoff/tortona_csi/report.json`` or
``build/signoff/tortona_csi_revb/report.json``, or the file named by
``SIGNOFF_REPORT_A`` or ``SIGNOFF_REPORT_B``). ``make signoff`` leaves
both reports, so both targets complete after it. Run on their own in a
fresh checkout, they stop there after every other file of the set is
written.

The inputs have a negative setup time and a positive hold time at the
pins, because the port registers are clocked through the block's clock
tree. The table below gives each arc at zero clock and data slew, and for
outputs at the smallest load of the table (5.23 fF). Of an arc's rise and
fall tables the larger value is given, so setup and hold are the tighter
of the two and the clock-to-output is the late one. ``make port-arcs``
writes the table with ``scripts/port_arcs.py`` from the views that ``make
views`` and ``make revb-views`` wrote, and fails unless each fast view's
clock-to-output is shorter than the slow view's, which a view written with
both corners loaded would not be. It was seen to fail with the slow view
given as the fast one. The arcs of both releases are given below, side by
side, as ``scripts/port_arcs.py`` prints them from the views of A10, A12,
B12 and B14 (``runs/port_arcs_2_1.txt`` holds the command).

==============================  ===========  ===========  ===========  ===========
Arc                             A 2.0, slow  A 2.1, slow  A 2.0, fast  A 2.1, fast
==============================  ===========  ===========  ===========  ===========
``chn_data[0]`` setup           -106.0 ps    -85.2 ps     -73.7 ps     -74.4 ps
``chn_data[0]`` hold            178.7 ps     156.0 ps     119.9 ps     115.4 ps
``rpt_ready`` setup             227.6 ps     307.4 ps     118.1 ps     149.0 ps
``rpt_ready`` hold              57.3 ps      33.8 ps      42.6 ps      31.7 ps
``chn_ready`` from ``clk``      411.8 ps     404.4 ps     242.6 ps     240.0 ps
``rpt_valid`` from ``clk_rpt``  251.6 ps     301.2 ps     140.7 ps     154.5 ps
==============================  ===========  ===========  ===========  ===========

==============================  ===========  ===========  ===========  ===========
Arc                             B 2.0, slow  B 2.1, slow  B 2.0, fast  B 2.1, fast
==============================  ===========  ===========  ===========  ===========
``chn_data[0]`` setup           -126.1 ps    -71.0 ps     -88.0 ps     -69.9 ps
``chn_data[0]`` hold            200.1 ps     160.9 ps     131.4 ps     116.4 ps
``rpt_ready`` setup             232.7 ps     285.9 ps     117.6 ps     138.9 ps
``rpt_ready`` hold              32.9 ps      32.1 ps      32.1 ps      33.5 ps
``chn_ready`` from ``clk``      412.5 ps     368.7 ps     245.6 ps     223.0 ps
``rpt_valid`` from ``clk_rpt``  251.2 ps     255.2 ps     141.9 ps     138.8 ps
==============================  ===========  ===========  ===========  ===========

The port registers keep their flavour in the recovery, but cells between
a pin and its register are swapped where the path has time to spare. So
``rpt_ready``, which also enables the load of the ``rpt_*`` registers
directly, needs 80 ps (A) and 53 ps (B) more setup at the slow corner,
within its 814 ps budget, and ``rpt_valid`` leaves 50 ps (A) and 4 ps (B)
later. ``chn_data[0]`` needs 21 ps (A) and 55 ps (B) more setup and
23 ps and 39 ps less hold at the slow corner, because its input buffers
are slower, and ``chn_ready`` leaves 7 ps (A) and 44 ps (B) sooner. A top
that was timed against release 2.0's views must be timed again against
these.

The timing model leaves out the exceptions between the two clocks, so
paths that cross between them inside the model are timed tighter than
the block's constraints time them. The SPEF is extracted with one set of
rules, so the three corners' files carry the same net capacitances.

The block closes hold at the fast corner with little to spare (+6.0 ps on
revision A and +6.4 ps on revision B, section 8), and the views carry no
margin beyond it. A top that reads the block through the Liberty views
sees only its port arcs; the port registers' hold against the top's own
clock tree is best timed flat, with the block's netlist and SPEF, once the
top's tree is built.

8 Sources of the figures
========================

The slack figures are estimates. The fakeram macros have one typical
Liberty view, which every corner reads with twice the cell derate, so no
slow or fast figure of a path through a macro is measured at its corner.
The figures of these notes and their sources are listed below. The runs
are those of the run table (Tortona-CSI Runs).

===================================  ==========================================  =========================================
Figure                               Value                                       Source
===================================  ==========================================  =========================================
Outline of revision A                die 289.008 x 180.630 um                    block specification, section 5;
                                                                                 sign-off goal on ``die_area_um2`` in run
                                                                                 S23
Outline of revision B                588 of 661 rows, die 289.008 x 160.920 um   block specification, section 5.1;
                                                                                 sign-off goal in run S24
Revision A setup and hold            +8.4 ps and +6.0 ps, estimates              sign-off run S23 on layout A12
Revision B setup and hold            +9.3 ps and +6.4 ps, estimates              sign-off run S24 on layout B14
Shift-mode setup                     +109.6 ps (A), +73.5 ps (B), estimates      runs S23 and S24, reset bypass
Port register skew, clk at SS        9.0 ps (A), 7.5 ps (B)                      runs S23 and S24, ``clocks``
Clock insertion delay and skew       section 4.1                                 ``make clock-tree``, ``make
                                                                                 clock-groups`` and their revision B
                                                                                 targets on A10, A12, B12 and B14
Pins kept by revision B              232 of 232                                  ``make revb-compare-pins`` on layout B14
Revision B logic and ports frozen    passed                                      run S24, ``frozen``
Static drop                          1.50% VDD, 1.57% VSS (A); 1.42% VDD,        runs S23 and S24, ``ir``, estimates
                                     1.50% VSS (B)
Power, workload at TT                139.6 mW (A), 139.9 mW (B)                  runs S23 and S24, ``power``, estimates
Bump rows                            section 6                                   sign-off configurations, written from the
                                                                                 grid stages of A12 and B14
Port arcs of the views               section 7                                   ``scripts/port_arcs.py`` on the views of
                                                                                 A10, A12, B12 and B14
Revision B equal to A and the RTL    equivalent                                  ``make revb-equivalence`` on layout B14
===================================  ==========================================  =========================================

