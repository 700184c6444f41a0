.. ==========================================================================
.. integration.rst  Notes for the modem top-level team
.. ==========================================================================

=====================================
Tortona-CSI Integration Notes
=====================================

1 Block
=======

``tortona_csi`` is one flat hard block with 40 SRAM macros, built at
``BEAMS`` = 1. It has two functional clocks, ``clk`` at 1.5 GHz and
``clk_rpt`` at 491.52 MHz, which are asynchronous, and one scan-shift mode
in which both clocks run at 200 MHz. Ports, packets, registers and the
report format are in the interface specification (Tortona-CSI Interface),
and the behaviour in the block specification (Tortona-CSI Specification).

2 Views
=======

``make views`` writes the hand-off views of a revision into
``build/REV/views`` and ``make final`` the layout into ``build/REV/final``.
They are listed below.

=====================  ==============================================  ==================
View                   File                                            Target
=====================  ==============================================  ==================
GDS                    ``build/REV/final/tortona_csi.gds``             ``final``
DEF and netlist        ``build/REV/final/tortona_csi.def``, ``.v``     ``final``
LEF abstract           ``build/REV/views/tortona_csi.lef``             ``views``
Liberty per corner     ``build/REV/views/tortona_csi_CORNER.lib``      ``views``
SPEF per corner        ``build/REV/views/tortona_csi_CORNER.spef``     ``views``
SDC                    ``build/REV/views/tortona_csi.sdc``             ``views``
=====================  ==============================================  ==================

The Liberty views are written one corner per session, from constraints
without ``set_driving_cell``, so that the fast view does not take the slow
clock-to-output and the driving cell is not counted twice at the top.

3 Port timing
=============

Every input is captured in a flop next to its pin, and every output comes
from a flop next to its pin. The one exception is ``rpt_ready``, which is
captured for the transfer acknowledge and also enables the load of the
``rpt_*`` output registers directly, so that a word can move in every
``clk_rpt`` cycle. Its 814 ps budget leaves 1.2 ns inside the block, and the
register sits at the east edge. The budgets, all against the mean clock
arrival at the port registers, are given below.

==========  ===========  ==========  =========================================
Ports       Clock        Budget      Edge
==========  ===========  ==========  =========================================
``chn_*``   ``clk``      433 ps      West, inside revision B's centre band
``sb_*``    ``clk``      300 ps      North, east of the north macro band
``rpt_*``   ``clk_rpt``  814 ps      East, below 85% of the base core height
scan        shift clock  1.0 ns      South and east
==========  ===========  ==========  =========================================

Every port is taken as driven by ``BUFx4_ASAP7_75t_L`` and loaded with
4 fF. ``rst_n`` and ``rst_rpt_n`` are asynchronous inputs with a 667 ps
bound to their synchronizers and no hold check.

4 Resets
========

Each reset must be held low for at least 8 ``clk`` cycles and 4 ``clk_rpt``
cycles, whichever is longer (8.2 ns in function mode), and the two sides
leave reset up to 4 ``clk`` or 3 ``clk_rpt`` cycles apart. Assertion and
release are both synchronized, so ``chn_ready`` and ``rpt_valid`` change only
on their own clock edges. A core reset alone closes an open report with one
abort word. A report reset alone drops the rest of the report being sent,
and read replies survive it.

5 Power
=======

The grid has rails on M1 and M2, straps on M5 to M7 and wide straps on M8
and M9, where the block's supply pins are. Static drop is analysed with
each rail fed from bumps 50 um apart, one row centred on each macro band,
each bump taken as the M9 strap points under its 16 um pad. The top level
must place its bumps on that pitch over the bands, and its own drop adds to
the block's within the 3% budget. The M8 and M9 straps are 1.8 um wide at a
5.6 um pitch for each net, so a 16 um pad covers two or three straps of
its net. Every macro clock is gated by the macro's chip enable, so the
block's supply current follows the memory traffic.

6 Revision B
============

Revision B removes a full-width strip from the north edge, sized from
revision A's utilization so that it becomes 64%. At the netlist of the
second RTL freeze (commit dc1a652) that is 45 rows (12.15 um), for a die of
282.312 x 164.970 um (run B7). West, east
and south pins keep their exact coordinates, and the north pins keep their
order and x positions on the new edge. ``make revb-compare-pins`` compares
the two revisions' DEF files and fails on any move on the three kept edges.

7 Pins
======

The pin table of revision A, by bus, edge, layer and position, is
generated from the final DEF by ``make pin-table`` (Tortona-CSI Pins,
Revision A). Revision B's west, east and south pins are the same, and its
north pins lie 12.15 um lower at the same x positions.
