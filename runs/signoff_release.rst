.. ==========================================================================
.. signoff_release.rst  Sign-off of both revisions
.. ==========================================================================

=====================================================
Runs S6 to S12: Sign-off of Revisions A and B
=====================================================

1 Runs
======

Revision A (layout A8) and revision B (layouts B8 and B9, the ECO on A8)
were taken through the whole sign-off command, first with ``--record``
and then with ``--release`` from a clean checkout by ``make signoff``. The
runs are listed below. Excerpts of each are in ``runs/signoff_s6.txt`` to
``runs/signoff_s12.txt``. S11 and S12 repeat the release runs with
``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=8`` on a new machine
with an empty build folder, from commit c8bfa80, which is release 1.0.

=====  ========  =======  ==========  ===================================
Run    Layout    Commit   Options     Verdict
=====  ========  =======  ==========  ===================================
S6     A8        dc7d1eb  --record    SIGNOFF PASS, 28 passed
S7     B8        c7488dd  --record    SIGNOFF FAIL, electrical
S8     B9        c5b7e1d  --record    SIGNOFF PASS, 29 passed
S9     A8        65469d7  --release   SIGNOFF PASS, 29 passed
S10    B9        65469d7  --release   SIGNOFF PASS, 30 passed
S11    A8        c8bfa80  --release   SIGNOFF PASS, 29 passed
S12    B9        c8bfa80  --release   SIGNOFF PASS, 30 passed
=====  ========  =======  ==========  ===================================

S11 and S12 rebuilt layouts A8 and B9 with the same final DEF and netlist
checksums as S9 and S10 (those of the hand-off manifests of release 1.0,
since replaced by those of release 1.1), and their checks passed with the same items,
notes and figures; only the order in which the checks finished differs.
The GDS files differ in their checksums, because a GDS carries the time it
was written in its library and cell headers; they were not compared with
those fields left out, since the GDS of S9 and S10 was not kept. The
views that ``make views`` and ``make revb-views`` wrote after S11 and S12
have the Liberty and LEF checksums of S9's and S10's hand-off sets.

Before S6, two items stood open. The report latency goal was met by the
rebuilt grid (run record "Runs S1 to S5: Full Sign-off of the Routed
Revision A"), and revision B's layout checks on B7 failed shift-mode setup
by 4.6 ps (run record "Runs B3 to B9: Revision B ECO", section 4), which
layout B8 closed with the shift patch stage.

2 Violations and their causes
=============================

S7 failed one class, slew, at the loads of one scan_en trunk net of
revision B. The figures are given below.

=============  ===========  ============  ===========================
Corner         Pins over    Worst (ps)    Pin
=============  ===========  ============  ===========================
SS             3            328.6         ``scan_en_mid_100/A``
TT             3            329.3         ``scan_en_mid_100/A``
FF             8            340.3         ``scan_en_mid_100/A``
=============  ===========  ============  ===========================

The net ``scan_en_upper_9_net`` runs across a 96 um tile of revision B's
shorter core to 13 middle buffers. The flow's extraction read it at
315.7 ps, under the 320 ps limit, and the tree's nets are fixed, so no
repair touched it. Layout B9 gives the net a twin driver for its farther
7 loads in revision B's shift patch stage, which now keeps 10% of the
slew limit in hand on the scan_en tree. In S8 the worst slew of either
mode is 264.6 ps (``scan_en_mid_44/A``, FF), and the other figures moved
by under 0.2 ps. Revision A's tree passed the same check in S6.

3 Figures
=========

The main figures of S6 and S8, which ``--record`` wrote to
``runs/signoff.csv``, are given below.

=======================  ===========  ===========
Figure                   S6 (A8)      S8 (B9)
=======================  ===========  ===========
Setup slack, SS          +9.6 ps      +6.7 ps
Hold slack, FF           +4.8 ps      +5.8 ps
Die area                 50,003 um2   46,573 um2
Cell area                20,214 um2   20,328 um2
Wire length              1.032 m      1.097 m
Power, TT                139.4 mW     140.1 mW
Report latency           64,926       64,926
Timed endpoints          96,098       96,098
=======================  ===========  ===========

Both runs leave the same notes: paths through the macros, power and IR
drop are estimates because the macros have typical views only; the DRC
deck ran on 105 of 522 windows (A) and 99 of 493 (B); the ``rtl`` check rests 1,764 (A) and 1,765 (B) of 71,232
compare points on random cycles; and the four mutant survivors of the run
record "Runs S1 to S5: Full Sign-off of the Routed Revision A", section 7,
stand with their arguments.
