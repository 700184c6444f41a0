.. ==========================================================================
.. releases.rst  Releases 1.0 to 2.0, sign-off runs and targets
.. ==========================================================================

=====================================================
Releases 1.0 to 2.0: Sign-off Runs and Targets
=====================================================

1 Releases
==========

Three releases came before release 2.1. Each signed off both revisions,
and each is given below by commit, layouts and sign-off runs.

=======  =======  ========  ==========
Release  Commit   Layouts   Runs
=======  =======  ========  ==========
1.0      c8bfa80  A8, B9    S9 to S12
1.1      6b39ba6  A9, B10   S13 to S16
2.0      5d098fa  A10, B12  S17 to S20
=======  =======  ========  ==========

Releases 2.0 and 1.1 stay buildable at their commits. The specification's
limits file has changed since release 1.1, so a sign-off run of commit
6b39ba6 now fails the lock check.

1.1 Release 2.0
---------------

Release 2.0 is commit 5d098fa. The outline was fixed again at the second
RTL freeze for 57% planned utilization, and revision B's strip was sized
again for 64%. Layout A10 (revision A) measures 289.008 x 180.630 um at
57.04% planned. Layout B12 (revision B) keeps 589 of 661 rows and measures
289.008 x 161.190 um at 64.02% planned. The recorded runs are S17 (A10)
and S18 (B12).

The release runs (S19 for revision A, S20 for revision B) were started as
``make signoff SIGNOFF_ARGS=--release`` in a clean worktree of commit
ce34ddb with an empty build folder, so every stage was built from committed
files, synthesis included. The ``record`` check of a release run compares
revision B against S18's figures in ``runs/signoff.csv``, which ce34ddb
did not yet hold. The worktree was therefore moved to 5d098fa after S19
had passed and before the sign-off of revision B began. That commit adds
only documents, run records and those figures
(``git diff --stat ce34ddb 5d098fa``), and no input of any stage differs.
Both runs gave SIGNOFF PASS with the ``record`` check, revision A with 29
checks passed and revision B with 30. The rebuilt A10 and B12 have the
final DEF files of S17 and S18 byte for byte.

The commits after 5d098fa up to dbecb7a change only documents, run records
and the hand-off manifests (``runs/handoff_a.txt``, ``runs/handoff_b.txt``),
which ``make handoff`` and ``make revb-handoff`` wrote in the release
worktree. The run record "Runs A10 and B11: Outline at the Second Freeze"
gives the trials of both revisions (A10a to A10f, B11a to B12), and
Specification 5 gives the outline, the regions and the clock plan.

1.2 Release 1.1
---------------

Release 1.1 is commit 6b39ba6, on which the release runs S15 and S16 gave
SIGNOFF PASS from a clean checkout. The commits after it up to c3d4ec6
change only documents, run records and pin tables. Its RTL is that of the
second freeze (commit dc1a652), and its layouts are A9 (revision A) and
B10 (revision B, the ECO on A9's routed database). It moves the scan pins
and ``rst_rpt_n`` to the south edge, so that the north edge holds the
``sb_*`` sideband alone. The units of the report path are held in
placement regions along its data flow, with the search in the centre band
by the channel banks (Specification 5.2 and the run record "Runs A9 and
B10: South Scan Pins and Report Path Regions").

The release runs were made in a clean worktree of 6b39ba6 whose flow
stages had been built beforehand from the same flow inputs, so
``make signoff`` built no stage again, and the final DEF files have the
checksums of S13 and S14. ``make handoff`` and ``make revb-handoff`` built
both hand-off sets there. Their manifests were committed as
``runs/handoff_a.txt`` and ``runs/handoff_b.txt`` at c3d4ec6 and were
replaced by those of release 2.0. The local CI run was not repeated for
release 1.1.

1.3 Release 1.0
---------------

Release 1.0 is commit c8bfa80, on layouts A8 and B9. Its release runs S11
and S12 were made on a new machine with an empty build folder.

2 Sign-off Runs
===============

Every whole sign-off run up to release 2.0 is listed below. The run
records "Runs S6 to S12: Sign-off of Revisions A and B", "Runs S13 to S16:
Sign-off of Release 1.1" and "Runs A10 and B11: Outline at the Second
Freeze" (S17 to S20) give their causes and figures, and excerpts of every
run are in ``runs/``.

===  ========  =======  ==========================================  ==================================================
Run  Layout    Commit   Command                                     Verdict
===  ========  =======  ==========================================  ==================================================
S6   A, A8     dc7d1eb  ``signoff run signoff/tortona_csi.toml      SIGNOFF PASS, 28 passed, 6 not applicable
                        --record``                                  (``runs/signoff_s6.txt``)
S7   B, B8     c7488dd  ``signoff run                               SIGNOFF FAIL on electrical, slew of one scan_en
                        signoff/tortona_csi_revb.toml --record``    net (``runs/signoff_s7.txt``)
S8   B, B9     c5b7e1d  ``signoff run                               SIGNOFF PASS, 29 passed, 5 not applicable
                        signoff/tortona_csi_revb.toml --record``    (``runs/signoff_s8.txt``)
S9   A, A8     65469d7  ``make signoff SIGNOFF_ARGS=--release``,    SIGNOFF PASS, 29 passed with ``record``, 5 not
                        clean checkout                              applicable (``runs/signoff_s9.txt``)
S10  B, B9     65469d7  the same run, revision B                    SIGNOFF PASS, 30 passed with ``record``, 4 not
                                                                    applicable (``runs/signoff_s10.txt``)
S11  A, A8     c8bfa80  ``make signoff SIGNOFF_ARGS=--release``,    SIGNOFF PASS, 29 passed with ``record``, 5 not
                        new machine, empty build folder             applicable (``runs/signoff_s11.txt``)
S12  B, B9     c8bfa80  the same run, revision B                    SIGNOFF PASS, 30 passed with ``record``, 4 not
                                                                    applicable (``runs/signoff_s12.txt``)
S13  A, A9     e3f8cc0  ``make signoff SIGNOFF_ARGS=--record``      SIGNOFF PASS, 28 passed, 6 not applicable
                                                                    (``runs/signoff_s13.txt``)
S14  B, B10    e3f8cc0  the same run, revision B                    SIGNOFF PASS, 29 passed, 5 not applicable
                                                                    (``runs/signoff_s14.txt``)
S15  A, A9     6b39ba6  ``make signoff SIGNOFF_ARGS=--release``,    SIGNOFF PASS, 29 passed with ``record``, 5 not
                        clean checkout                              applicable (``runs/signoff_s15.txt``)
S16  B, B10    6b39ba6  the same run, revision B                    SIGNOFF PASS, 30 passed with ``record``, 4 not
                                                                    applicable (``runs/signoff_s16.txt``)
S17  A, A10    8bce0a7  ``make signoff-a SIGNOFF_ARGS=--record``,   SIGNOFF PASS, 28 passed, 6 not applicable
                        outline of the second freeze                (``runs/signoff_s17.txt``)
S18  B, B12    3714b47  ``make signoff-b SIGNOFF_ARGS=--record``,   SIGNOFF PASS, 29 passed, 5 not applicable
                        outline of the second freeze                (``runs/signoff_s18.txt``)
S19  A, A10    ce34ddb  ``make signoff SIGNOFF_ARGS=--release``,    SIGNOFF PASS, 29 passed with ``record``, 5 not
                        clean checkout, empty build folder          applicable (``runs/signoff_s19.txt``)
S20  B, B12    5d098fa  the same run, revision B, after the         SIGNOFF PASS, 30 passed with ``record``, 4 not
                        worktree moved to 5d098fa                   applicable (``runs/signoff_s20.txt``)
===  ========  =======  ==========================================  ==================================================

``signoff/pending`` was empty at release 2.0.

3 Targets of Release 2.0
========================

Each target of the requirements is given below against the figures of
release 2.0's recorded runs S17 (revision A, layout A10, commit 8bce0a7)
and S18 (revision B, layout B12, commit 3714b47). The release runs S19 and
S20 rebuilt both layouts from committed files, with the same final DEF
files byte for byte and the same figures.

=================================================  ============================  =====================================  =====================================
Target                                             Limit                         Revision A, A10 (S17)                  Revision B, B12 (S18)
=================================================  ============================  =====================================  =====================================
Core clock at SS 0.63 V 100 C, 5% OCV              667 ps, setup slack >= 0      +9.2 ps                                +8.3 ps
Hold at FF, function and shift modes               slack >= 0                    +6.1 ps                                +2.8 ps (``chn_valid`` input)
Scan shift, reset-bypass bound                     667 ps                        +74.1 ps                               +31.9 ps
Report clock and port budgets (west, north, east)  2.034 ns; 433, 300, 814 ps    met                                    met
Port register skew, ``clk`` at SS                  at most 33.4 ps               12.1 ps                                5.7 ps
Slew and load                                      320 ps, Liberty load          met (worst 272.4 ps SS, 285.3 ps FF)   met (worst 286.7 ps SS, 299.8 ps FF)
SLVT share                                         at most 28% of instances      2.94% (4,178 of 142,004)               7.31% (10,374 of 141,832)
Static IR drop per rail                            at most 3%                    1.58% VDD, 1.76% VSS                   1.57% VDD, 1.49% VSS
Power, ``workload`` at TT (estimate)               no limit                      143.0 mW                               142.1 mW
Signal layers, router DRC, opens                   M1 to M7, none                met, 0, 0                              met, 0, 0
Pin edges                                          clock, reset, scan south;     met (``make check-floorplan``)         met (``make revb-check-floorplan``)
                                                   sideband north; stream west;
                                                   report east
Die                                                1.6 to 1, at most 52,450      289.008 x 180.630 um, 52,204 um2,      289.008 x 161.190 um, 46,585 um2
                                                   um2; goals A 52,153 to        1.600 to 1
                                                   52,335, B 46,526 to 46,670
                                                   um2
Utilization (cells, taps, macros over core)        57% planned (A), 64% (B)      57.04% planned, 66.28% final           64.02% planned, 74.09% final
Report latency, full four-point report             65,000 cycles                 64,926                                 64,926
Line and branch coverage                           90%                           97.9%, 95.1%                           97.9%, 95.1%
Mutants caught                                     26 of 30, 14 of 20            28 of 30, 18 of 20                     28 of 30, 18 of 20
Revision B pins                                    west, east, south kept;       not applicable                         232 of 232 kept (``make
                                                   north order and x kept                                               revb-compare-pins``)
Revision B ports and logic                         equal to revision A and the   not applicable                         ``frozen`` passed; ``make
                                                   RTL                                                                  revb-equivalence`` equivalent on B12
=================================================  ============================  =====================================  =====================================

Planned utilization is the grid-stage count of revision A over each
revision's core (Specification 5). Revision B's own grid stage counts
64.01%. Final utilization and the SLVT share come from
``scripts/utilization.py`` on the final DEF. Power, IR drop and the paths
through the macros rest on the macros' typical-only views and are
estimates. The figures of S17 and S18 are in ``runs/signoff.csv``, the
worst endpoints of both layouts in ``runs/worst_a10.txt`` and
``runs/worst_b12.txt``, and their clock figures in
``runs/clocks_2_0.txt`` and the integration notes (Tortona-CSI
Integration Notes, section 4.1).

4 Targets of Release 1.1
========================

Each target of the requirements is given below against the figures of the
recorded runs S13 (revision A, layout A9) and S14 (revision B, layout
B10), both made from commit e3f8cc0.

=================================================  ============================  =====================================  =====================================
Target                                             Limit                         Revision A, A9 (S13)                   Revision B, B10 (S14)
=================================================  ============================  =====================================  =====================================
Core clock at SS 0.63 V 100 C, 5% OCV              667 ps, setup slack >= 0      +3.8 ps                                +6.9 ps
Hold at FF, function and shift modes               slack >= 0                    +6.6 ps                                +6.9 ps
Scan shift, reset-bypass bound                     667 ps                        +108.8 ps                              +52.8 ps
Report clock and port budgets (west, north, east)  2.034 ns; 433, 300, 814 ps    met                                    met
Port register skew, ``clk`` at SS                  at most 33.4 ps               17.5 ps                                9.2 ps
Slew and load                                      320 ps, Liberty load          met (worst 276.2 ps)                   met (worst 316.8 ps)
SLVT share                                         at most 28% of instances      5.14% (7,427 of 144,375)               11.13% (16,122 of 144,830)
Static IR drop per rail                            at most 3%                    1.73% VDD, 1.63% VSS                   1.22% VDD, 1.29% VSS
Power, ``workload`` at TT (estimate)               no limit                      140.0 mW                               141.4 mW
Signal layers, router DRC, opens                   M1 to M7, none                met, 0, 0                              met, 0, 0
Pin edges                                          clock, reset, scan south;     met (``make check-floorplan``)         met (``make revb-check-floorplan``)
                                                   sideband north; stream west;
                                                   report east
Die                                                1.6 to 1, at most 50,004      282.312 x 177.120 um, 50,003 um2       282.312 x 164.970 um, 46,573 um2
                                                   um2; B 46,496 to 46,650 um2
Utilization (cells, taps, macros over core)        57% planned (A), 64% (B)      59.69% planned, 69.39% final           64% planned, 74.24% final
Report latency, full four-point report             65,000 cycles                 64,926 with the wait at a              64,926
                                                                                 26,000-cycle interval (38,930 alone)
Line and branch coverage                           90%                           97.9%, 95.1%                           97.9%, 95.1%
Mutants caught                                     26 of 30, 14 of 20            28 of 30, 18 of 20                     28 of 30, 18 of 20
Revision B pins                                    west, east, south kept;       not applicable                         232 of 232 kept
                                                   north order and x kept                                               (``runs/signoff_s14.txt``)
Revision B ports and logic                         equal to revision A and the   not applicable                         ``frozen`` passed; ``make
                                                   RTL                                                                  revb-equivalence`` equivalent on B10
=================================================  ============================  =====================================  =====================================

Utilization and the SLVT share come from ``scripts/utilization.py`` on the
final DEF, because the sign-off command's area figures count the bounding
box. Power, IR drop and the paths through the macros rest on the macros'
typical-only timing and power views and are estimates. The figures of S13
and S14 are in ``runs/signoff.csv``. The insertion delays and skews of the
clock trees, for a top level, are in the integration notes (Tortona-CSI
Integration Notes, section 4.1).

5 Open at Release 2.0
=====================

The items below stood open at release 2.0, with nothing in
``signoff/pending``.

* Revision B meets the route stage's entry check with little to spare.
  Its global route on B12 has no overflowed edge and -16.0 ps of setup
  against the -20.0 ps bound, and of the B12 trials only B12e, whose
  settings B12 took, met both. Repair at global route still leaves single
  edges a track over on most trials, and relief rounds that spread the
  cells around them did not clear them (run record "Runs A10 and B11:
  Outline at the Second Freeze").
* The hold slack of B12 at sign-off is +2.8 ps, at the ``chn_valid`` input
  (run S18), against +6.1 ps on A10.
* Four mutants survive (run record "Runs S1 to S5: Full Sign-off of the
  Routed Revision A", section 7). Three have a full argument that no legal
  input shows them. The ``DROPS`` saturation mutant needs the counter to
  saturate, about 65,500 dropped reports of a few hundred cycles each, so a
  few times 10^7 cycles of legal input. That is beyond the sign-off bench's
  time for a run, and the sign-off command's bench rules do not let a test
  preload the counter.
* The remaining deep cones (lane multipliers, search, quantizer squarers)
  are closed by sizing and buffering, not in the RTL. The register read
  reply crosses the die through the read multiplexer of the register file
  in one cycle, and the search result crosses it register to register.
* Release 1.1 (A9, B10) keeps its own weaknesses. The legalizer moved free
  cells out of the placement regions, B10 entered detailed routing at
  -84.7 ps with 341 overflowed edges, and the head or tail of a chain lay
  up to 215 um from its pin. Release 2.0 fixes all three (run record "Runs
  A10 and B11").
* A10 misses the clock plan (Specification 5.3) with the channel and
  beam-domain banks, which spread from 54 ps ahead to 58 ps behind the
  register mean instead of leading it by 25 ps, and with the search, which
  reaches 43 ps behind the mean against 35. On B12 every bank leads, but
  the channel banks lie 53 to 5 ps ahead at slow, and the search and the
  report units end 42 and 45 ps behind the mean, so the register skew is
  61.2 ps against 45. The mean insertion is still 275 to 282 ps at the
  slow corner. Review row R2 stays open.
* The setup repair of the tree stage varies widely with small changes of
  placement. The same placed slack ended at -26.9 ps on A10 and at
  -84.2 ps on trial A10f.
* The ports ``xw_ant[3]`` and ``xw_data[127:96]`` of the array are always 0.
* The sign-off ``rtl`` check compares 1,763 (A10) and 1,765 (B12) of
  71,232 points by 20,000 random cycles rather than by proof, as its note
  says.
* The timing models of the views leave out exceptions with ``-through`` or
  ``-to``, so they may be tighter than the block's constraints. The three
  SPEF files of a revision carry the same parasitics (one set of
  extraction rules).
* Every repair of release 2.0's flow aims 10% inside the slew and load
  limits, but sign-off reads slews at the fast corner up to 299.8 ps on
  B12 (6% inside the 320 ps limit, at ``scan_en_mid_51/A``) and 285.3 ps
  on A10, because the flow's extraction reads fast-corner slews lower than
  sign-off's. B10 of release 1.1 had 316.8 ps (run S14).
* The GDS is not byte for byte reproducible, because it carries the time
  it was written in its headers.

6 RTL Freeze
============

The RTL was first frozen at commit 7abdde8, with the outline that 57%
utilization gave, a die of 282.312 x 177.120 um (core 280.152 x 174.960
um). The RTL was reopened once, at commit dc1a652, for the reasons below.

* The grid phase took 106,496 of 125,443 cycles at ``BEAMS`` = 1 (review
  finding G1, ``workload`` run), so the report latency goal was missed.
* Beam powers and effective channels were written to banks that nothing
  read (findings G2 and G3).
* The deepest cones of layout A7 passed only with late capture clocks (run
  record "Layout A7: Worst Setup Endpoints"). The sequencer counts, the
  serializer, the frequency-domain decode, the bank write data and the
  quantizer fold now have registered decisions or precomputed compares.

Release 1.1 kept the first outline, which the new netlist fills to 59.56%
by the grid-stage count. The flow of release 2.0 fixes the outline again
from that count at 57.04% (Specification 5). The RTL is frozen again at
commit dc1a652, because that netlist, placed and globally routed on
revision B's outline (run B6, 603 of 648 rows), misses slow setup by
9.8 ps, within 2% of the period, with scan flops, clock gates, OCV and
uncertainty in, and 120 gcell edges of overflow, fewer than the 1,559 that
detailed routing cleared in run B5. Its worst path is the amplitude code
cone of the quantizer (``u_quantizer.g_code[0].c_amp``, 19 cells), which
sizing and buffering must close on revision B.
