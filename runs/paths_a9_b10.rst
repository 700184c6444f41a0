.. ==========================================================================
.. paths_a9_b10.rst  Worst setup and hold endpoints of layouts A9 and B10
.. ==========================================================================

=========================================
Layouts A9 and B10: Worst Endpoints
=========================================

1 Method
========

The final database of each layout was timed with the flow's own
extraction of its last routed stage, in function mode, with the corner
libraries, derates and uncertainty of the flow and the clocks propagated.
Setup was taken at the slow corner and hold at the fast corner, one
endpoint a path, over all path groups. The SDC was read after the
parasitics, as the sign-off command reads it. The script is
``scripts/worst_paths.tcl`` (``make worst-paths`` and ``make
revb-worst-paths``), and its output is kept beside this record as
``worst_a9.txt`` and ``worst_b10.txt``.

For each path the script counts the cells between the two registers that
synthesis did not make (added by a repair, "buffering") and those whose
master changed since synthesis (sized or swapped to another threshold,
"sizing"). A path whose capture clock comes through one of the ECO's
late-capture buffers is marked "late clock". Neither ECO added one.

2 Setup at the slow corner
==========================

The twenty worst endpoints of each layout are summarised below by cone.

======  ===========================================  =========  ===============  ==================
Layout  Cone (endpoints)                             Count      Slack (ps)       Closed by
======  ===========================================  =========  ===============  ==================
A9      ``chn_data`` pins to ``u_ingest.pin_data``   20         +2.0 to +4.6     buffering
B10     lane products and sums (``u_lane.res_*``,    11         +3.8 to +5.9     buffering, sizing
        ``pp_*``, ``acc_q``)
B10     ``u_ingest.pin_data`` from ``chn_data``      5          +5.2 to +5.7     buffering
B10     beam power squares (``g_power.ya_q``,        2          +4.8, +5.5       buffering, sizing
        ``sb_ii``)
B10     search compares (``m1_low1``, ``m1_high2``)  2          +5.7, +5.8       buffering, sizing
B10     quantizer squares (``g_fd.square_i``)        1          +5.6             buffering, sizing
======  ===========================================  =========  ===============  ==================

Every input path of A9's channel stream has 5 to 7 buffers between the
pin and its port register and no logic, so its slack is that of the
wire from the west pins to the ingest's pin registers within the 433 ps
budget. The ingest lies in the 16 um strip west of the search region.
In B10 the lane multipliers and accumulators lead, as on A7 and A8.

3 Hold at the fast corner
=========================

The ten worst hold endpoints of both layouts are scan hops, the ``SI`` pin
of a flop fed from the ``QN`` of the one before it with no cell between
them. Their slack (+6.8 to +7.9 ps on A9, +7.3 to +9.4 ps on B10) comes
from the flop's own clock-to-output against its hold time and the skew
between the two, so no repair touched them. They lie in the report FIFO,
the search ring, the quantizer and the array in both layouts.

4 Unchecked
===========

The figures are the flow's, not the sign-off command's, and the macro
paths rest on typical-only views. Shift mode was not listed here.
