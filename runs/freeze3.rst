.. ==========================================================================
.. freeze3.rst  Third RTL freeze, layouts A12 and B14
.. ==========================================================================

=====================================================
Runs A12 and B14: Third Freeze
=====================================================

1 Fault
=======

A channel packet with a well-formed header whose ``chn_last`` came too
early or too late overwrote a point that had already arrived in the same
half, and the report was then computed from its beats. The ingest writes
every data beat to the banks as it arrives, before the beat count is
known, and a malformed end left the point's mask bit set from the earlier
packet. With ``CONFIG`` = 0x005, a good packet of point 0 (A), a packet of
point 0 ending on its 8th data beat (B) and a good packet of point 1 gave a
report computed from beats 0 to 7 of B and 8 to 15 of A. ``ERRORS`` and
``sb_status`` bit 7 counted the malformed packet as specified.

The ingest now clears a point's mask bit when it takes a well-formed
channel header for that point, and only the packet's well-formed end sets
it again (commit ae7f4bb, the third RTL freeze). Bank writes happen only
inside such a packet, so the banks of an arrived point change only through
a packet that ends well-formed, and a point whose packet is malformed by
its beat count waits for the next one. A packet malformed at its header
(type, point, length, or a header alone) writes nothing and leaves the
mask as it was. The reference model follows the same rule.

2 Bench
=======

The ``malformed`` run now also feeds the case ``overwrite`` (written by
``tests/cases/gen_overwrite.py`` from the model). Reports 0x01, 0x02 and
0x04 send point 0 (A), point 0 again with a good header and 8, 19 or 17
data beats (B), point 1 (C) and point 0 again (D), and the report must come
from D and C. Before D the half must still be filling. In 0x03 a header
alone and a header with the wrong length for point 0 must leave it
arrived. Report 0x01 is held until one ``sb_report_req`` pulse. On a copy
of the RTL before the change, with the same bench:

.. code-block:: text

   ERROR cycle 23749: overwrite report 0: sb_status 10001010 before the last packet, expected 0011
   ERROR cycle 24825: malformed overwrite: report 0 word 0: expected 0_0000019800c05011 got 0_0000015400c05011
   ERROR cycle 25110: overwrite report 1: sb_status 10001100 before the last packet, expected 0101
   ERROR cycle 27652: overwrite report 3: sb_status 10001100 before the last packet, expected 0101
   ERROR cycle 28524: malformed overwrite: report 3 word 0: expected 0_000001c400c05041 got 0_000001a400c05041
   BENCH FAIL 18 errors in malformed

The old RTL's report 0x01 equals the model's report from B's beats written
over A's. On the current RTL the run passes. A check of the third report
on an ingest that clears the point at any channel header, bad ones too,
timed out on report 0x03 while the other cases passed.

The ``workload`` run took its report interval from its own measurement of
a report alone (65,000 less that latency, rounded down to 100 cycles), so
its latency figure stayed at or under 65,000 cycles whatever a report
alone took. It now takes the interval of Specification 3.2, 26,000 cycles,
as a constant (``+interval=N`` overrides it), and adds a pass that sends
every last beat at its first chance. With ``+interval=27000`` the run fails
as it must:

.. code-block:: text

   FIGURE report_interval 27000
   FIGURE report_cycles 65926
   ERROR cycle 236145: report latency 65926 cycles at an interval of 27000, over the limit of 65000
   BENCH FAIL 1 errors in workload

The figures are given below. The ``BEAMS`` = 1 figures are the sign-off
bench's (run S23), and those at 2 and 3 are from ``make bench-beams``,
which passes ``+beams=N`` so that the bench holds the first-chance latency
to 65,000 cycles from ``BEAMS`` = 2 up. The bench may not look inside the
design, so a build at another setting run without ``+beams`` is not held
to it.

=========  ========  ==================  ===================  =================
BEAMS      Interval  Latency at the      Latency at first     Limit
                     interval            chance
=========  ========  ==================  ===================  =================
1          26,000    64,926              78,948               65,000 at the
                                                              interval
2          26,000    40,395              40,395               65,000
3          26,000    33,829              33,829               65,000
=========  ========  ==================  ===================  =================

At ``BEAMS`` = 2 and 3 a report's array work (19,994 and 16,916 cycles) is
shorter than the interval, so the paced pass already takes every last beat
at its first chance. The twelve bench runs took 17.7 s together in the
sign-off bench check, against 17.4 s before.

3 Layout A12
============

A12 is revision A built from the third freeze by the release 2.1 flow,
from synthesis on an empty build folder. Synthesis gave 112,036 cells
(area 28,556.0 um2), and the floorplan stage the same outline as before
(661 rows by 5,312 sites), which plans the third freeze's count of
29,140.5 um2 at 56.92%. The flow's figures are given below.

=====================  =========  =========  =========
Stage                  Setup ps   Hold ps    Overflow
=====================  =========  =========  =========
Placed                 +13.7      +7.4       -
Clock tree             +6.9       +5.3       -
Global route           +0.4       +6.5       0
ECO                    +0.9       +6.5       -
Recovery, shift check  +2.0       +6.2       -
=====================  =========  =========  =========

The recovery took SLVT from 7.00% to 3.79% and RVT from 5.69% to 63.79%,
with standard-cell leakage 43.0% lower at TT in the flow's own figure. The
final layout has 134,685 cells at 64.79% and no router violation.

4 Layout B14
============

B14a, the first build of revision B on A12, stopped at the route stage's
entry check: both global routes left one gcell edge one track over, at
slow setup -0.1 ps. The edge lies at (95.2, 147.1) um, on the west face of
the north bank ``g_half[0].g_point[1].g_ant[3]``. Its two nets come from
cells in the pair channel west of the bank and go east across the abutted
bank pair to the next channel, where M6 is the one horizontal signal layer
above the banks. The router gave the edge a capacity of one track, with
M6's 10% reserve taken off. Revision B now keeps no reserve on M6 (commit 8820e61), since the
reserve is for pin access and the layers below carry it. From the same
tree stage both global routes ended with no overflow at -8.8 ps, inside
the -20 ps bound. Revision A's global-route database did not change.

=====================  =========  =========  =========
Stage                  Setup ps   Hold ps    Overflow
=====================  =========  =========  =========
Placed                 +9.7       +8.7       -
Global route (B14a)    -0.1       -          1
Global route           -8.8       -          0
ECO                    +5.9       +6.9       -
Recovery, shift check  +6.0       +6.4       -
=====================  =========  =========  =========

The recovery took SLVT from 22.18% to 10.56% and RVT from 5.33% to 59.52%
(standard-cell leakage 47.1% lower at TT in the flow's figure). The final
layout has 135,100 cells at 72.55% and no router violation.

5 Sign-off
==========

``make signoff-a SIGNOFF_ARGS=--record`` (run S23, commit 87bfca8) and
``make signoff-b SIGNOFF_ARGS=--record`` (run S24, commit 0e2075a) gave
SIGNOFF PASS with 28 and 29 checks passed. The first start of S24
stopped in the project's own floorplan check before the sign-off command
ran, because revision B's configuration still held the die goal of the
second freeze (46,526 to 46,670 um2) and B14's die is 46,507.2 um2. The
goals of both configurations and revision B's bump points were derived
again from the third freeze's count (commit 0e2075a), and S24 was started
again. S23 ran with revision A's earlier goal (52,153 to 52,335 um2),
which A12's die also meets. The figures are given below beside those of
A11 and B13 (runs S21 and S22).

================================  ============  ============  ============  ============
Figure                            S21, A11      S23, A12      S22, B13      S24, B14
================================  ============  ============  ============  ============
Setup, func, SS                   +8.5 ps       +8.4 ps       +8.0 ps       +9.3 ps
Hold, FF                          +6.0 ps       +6.0 ps       +4.3 ps       +6.4 ps
Setup, shift, SS                  +37.8 ps      +109.6 ps     +37.9 ps      +73.5 ps
Port skew, ``clk``, SS            9.9 ps        9.0 ps        6.8 ps        7.5 ps
IR drop, VDD and VSS              1.52, 1.73%   1.50, 1.57%   1.28, 1.87%   1.42, 1.50%
Power, TT                         141.74 mW     139.60 mW     140.11 mW     139.9 mW
Leakage, TT                       5.282 mW      5.316 mW      5.384 mW      5.414 mW
Standard cells                    139,821       134,685       137,672       135,100
================================  ============  ============  ============  ============

The excerpts are ``runs/signoff_s23.txt`` and ``runs/signoff_s24.txt``,
the worst endpoints of both layouts by cone ``runs/worst_a12.txt`` and
``runs/worst_b14.txt`` (``make worst-paths``, ``make revb-worst-paths``),
and their clock figures ``runs/clocks_a12_b14.txt``.
The shift-mode setup is bound by a reset bypass in each run (``rst_n`` on
A12, ``rst_rpt_n`` on B14), and its figure follows where placement puts
that path's registers; the change from A11 was not analysed further. The standard cells' leakage at TT
is 0.160 mW on A12 against 0.126 mW on A11, because more SLVT cells stay
after the recovery (3.79% against 1.31%), although more cells are RVT
(63.8% against 60%). On B14 it is 0.258 mW against 0.228 mW on B13, with
10.56% SLVT against 8.88%. ``make equivalence-final``
proved A12's final netlist equal to the RTL, and ``make revb-equivalence``
proved B14 equal to A12 and to the RTL.

6 Documents
===========

The interface and the specification now state the outcome of a packet
malformed by its beat count over an arrived point, and a set of outcomes
at the ports that they had left open: when ``sb_slot`` acts and which cut
packets count in ``ERRORS``, the capture of a half by any first channel
header, the zero bits of the point word and the read reply, a request
taken while a report is packed, the reply that a core reset drops, a
report packed during a report reset, and the edges after the release of
``rst_n`` at which the strobes are taken and ``chn_ready`` rises. The last
were read in a short simulation of the RTL (``edge_tb``, not kept): a
strobe at the second edge was ignored, one at the third was taken, and
``chn_ready`` was sampled as 1 from the fifth edge. The specification had
said that every clock gate is forced open in reset and has its test enable
on ``scan_en``, and the 40 macro clock gates have neither. The
``DROPS`` saturation mutant needs a few times 10^7 cycles, not more than
10^9.

7 Not run
=========

* No release run (``make signoff SIGNOFF_ARGS=--release``) was made of
  this state. Both layouts were built a second time from an empty build
  folder in a clean worktree, and A12's and B14's final DEF files came out
  byte-identical.
* ``.ci/run`` was run once, on a clean checkout of commit eb551d2 with
  an empty build folder and an empty HOME: ``ci: 11 passed, 0 failed``,
  not run: none, in 87 minutes. The lock check was not applicable there,
  because that checkout had no lock beside it; the sign-off runs S23 and
  S24 passed it.
* The hand-off sets were built from the recorded runs' layouts and
  reports (``make handoff`` and ``make revb-handoff`` at commit 0ed5444,
  ``runs/handoff_a.txt`` and ``runs/handoff_b.txt``), not from a release
  run.
* The mend of the ingest was not reviewed by a reader with no part in it.
* The flow's hold margins were checked again in function mode only. The
  routed flow (``scripts/stage_timing.tcl`` on ``12_shift.odb`` with its
  SPEF, then ``scripts/flow_vs_signoff.py`` against S23 and S24) read at
  most 0.98 ps (A12) and 2.07 ps (B14) more hold slack than sign-off at
  the 200 worst hold ends, inside the ECO's 3.5 ps. Shift mode was not
  compared.
* Revision B's global route was tried only with the M6 reserve removed
  after B14a. Other ways to clear the edge (moving the channel's drivers,
  a blockage at the bank face) were not tried.
* The short RTL simulation that read the edges after the release of
  ``rst_n`` was not kept, and no bench run checks those edge counts.
