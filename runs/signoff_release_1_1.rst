.. ==========================================================================
.. signoff_release_1_1.rst  Sign-off of release 1.1, layouts A9 and B10
.. ==========================================================================

=====================================================
Runs S13 to S16: Sign-off of Release 1.1
=====================================================

1 Runs
======

Layouts A9 and B10 (run record "Runs A9 and B10: South Scan Pins and
Report Path Regions") were taken through the whole sign-off command by
``make signoff``, first with ``--record`` and then with ``--release``
from a clean checkout. The runs are listed below, and excerpts of each are
kept beside this record (``signoff_s13.txt`` to ``signoff_s16.txt``).

=====  ========  =======  ==========  ===================================
Run    Layout    Commit   Options     Verdict
=====  ========  =======  ==========  ===================================
S13    A9        e3f8cc0  --record    SIGNOFF PASS, 28 passed
S14    B10       e3f8cc0  --record    SIGNOFF PASS, 29 passed
S15    A9        6b39ba6  --release   SIGNOFF PASS, 29 passed
S16    B10       6b39ba6  --release   SIGNOFF PASS, 30 passed
=====  ========  =======  ==========  ===================================

Commit 6b39ba6 differs from e3f8cc0 only in documents, run records and
the figures that S13 and S14 wrote to ``runs/signoff.csv``. The release
runs were made in a clean worktree of 6b39ba6 with its own build folder,
in which the flow had been built from commit a44dad1 (whose flow inputs
are those of e3f8cc0) while S14 ran, with ``NUM_THREADS`` = 8.
``make signoff`` found every stage up to date by content, so no stage was
built again. The final DEF and netlist of both layouts in that folder have
the checksums of the layouts of S13 and S14.

S15 and S16 passed every check that S13 and S14 passed, with the same
figures, and in addition ``record``, which compared 17 figures with those
that S13 and S14 wrote. Both give SIGNOFF PASS under the release bars,
with nothing open.

2 Figures
=========

The figures of the two recorded runs are given below. Slacks are the
worst over the three corners, and the paths through the macros rest on
their typical-only views, so they are estimates.

==============================  ===========================  ===========================
Figure                          S13, A9                      S14, B10
==============================  ===========================  ===========================
Setup, function mode            +3.8 ps, ``chn_data[68]``    +6.9 ps, lane 0 ``res_i[19]``
                                to its port register
Hold, function and shift        +6.6 ps, a quantizer scan    +6.9 ps, a report FIFO scan
                                hop                          hop
Setup, shift mode               +108.8 ps, ``rst_n`` bypass  +52.8 ps, ``rst_n`` bypass
Port register skew, ``clk``     17.5 ps of 33.4 ps           9.2 ps of 33.4 ps
Worst slew                      276.2 ps of 320 ps           316.8 ps of 320 ps
Static drop, VDD and VSS        1.73%, 1.63%                 1.22%, 1.29%
Power, ``workload`` at TT       140.0 mW                     141.4 mW
Compare points by random        1,763 of 71,232              1,773 of 71,232
cycles (``rtl``)
Mutants caught                  28 of 30, 18 of 20           28 of 30, 18 of 20
==============================  ===========================  ===========================

Against S6 and S8 on A8 and B9, revision A's setup slack fell from
+9.6 ps to +3.8 ps, and its worst setup endpoints are now the channel
stream's port registers, whose input paths hold 5 to 7 buffers from the
west pins to the ingest in the strip west of the search region. Hold rose
from +4.8 ps to +6.6 ps. Revision B's setup rose from +6.7 ps to +6.9 ps
and its hold from +5.8 ps to +6.9 ps, while its worst slew rose from
264.6 ps to 316.8 ps, at a scan enable pin of the array.

3 Unchecked
===========

``make revb-equivalence`` proved B10's final netlist equal to A9's,
register by register with the 40 macros compared at their pins, and equal
to the RTL in function mode, after S14. ``make handoff`` and ``make
revb-handoff`` built both hand-off sets in the release worktree after S15
and S16, and ``sha256sum -c MANIFEST`` passed on each (manifests in
``handoff_a.txt`` and ``handoff_b.txt``). The local CI run (``.ci/run``)
was not repeated for this release.
