.. ==========================================================================
.. signoff_a7.rst  Full sign-off runs S1 to S5 and their fixes
.. ==========================================================================

=====================================================
Runs S1 to S5: Full Sign-off of the Routed Revision A
=====================================================

1 Runs
======

Each run is a whole ``signoff run signoff/tortona_csi.toml`` at four jobs on
the routed revision A layout (``BEAMS`` = 1), from a clean build of the
commit named. The verdicts are given below.

====  =======  ======  ===========  =============================================
Run   Commit   Layout  Verdict      Checks that failed
====  =======  ======  ===========  =============================================
S1    89d05dc  A3      FAIL         crossings, electrical, ir, record
S2    b6c82aa  A4      stopped      ir, electrical, slack (stopped after
                                    corners, once the fixes were known)
S3    8c55488  A5      stopped      stopped at the start, once the ECO below
                                    was known
S4    e1ca1f6  A6      stopped      clocks (stopped after 2,745 s, once the
                                    fix was known)
S5    c3d8422  A7      OPEN         none; the report latency goal is open as
                                    listed
====  =======  ======  ===========  =============================================

S5 passed all 27 checks that apply and ended SIGNOFF OPEN, with only the
listed report latency goal open (``runs/signoff_s5.txt`` holds its check
lines and figures).

In S1 every other check passed: lock, size, structure, design, placement,
equiv, grid, bench, coverage, lvs, parasitics, slack, corners, routing,
gatesim, drc and mutants. The goal ``bench_report_cycles`` stood open as
listed. S2 passed crossings, equiv, rtl, grid, coverage, bench, lvs, power,
parasitics and corners before it was stopped.

2 Crossings
===========

S1 found 557 crossings without an entry and the raw ``rst_n`` reaching
1,400 registers and clock gates. The unlisted crossings were the report
FIFO's Gray pointers, its reply toggles, the reset states seen across the
domains and the FIFO words. They now stand in the configuration as
synchronizers and as words qualified by the synchronized write pointer.

The reset path was a synthesis artefact. The scan bypass
``test_mode ? ~rst_n : stage3`` was mapped to one OA222 cell whose
consensus term ``(~rst_n | stage3)`` is redundant but not cut by case
analysis on ``test_mode``, so the timing graph joined the pin to the logic.
The bypass is now a pair of AO22 cells per synchronizer, kept through
synthesis, and S2 passed crossings with 6 of 6 items.

3 Static drop
=============

S1 read 7.84% on VDD and 8.01% on VSS against 3%, at 284 mW. The power by
group of the workload, from the sign-off power check, is given below.

=================================  =========  =========
Group                              S1 (mW)    S5 (mW)
=================================  =========  =========
Macros, Liberty power              166.7      20.3
Macros, planned figures added      56.0       56.0
Flip-flops                         30.1       30.5
Buffers and inverters              21.4       22.3
Other logic and clock gates        9.9        10.0
Total                              284.2      139.0
=================================  =========  =========

Two causes stood out. Every macro was clocked in every cycle and drew about
4.2 mW on clock edges, whether or not it was accessed. The grid also
carried the centre band's current north and south on M9 straps that
covered 15% of the layer for each net, and the grid stage had judged the
drop with only M8 and M9 given a resistance, which read 0.74% for the
macros alone.

The fixes were a clock gate in front of each macro, enabled by its chip
enable, and a grid with 1.8 um M8 and M9 straps at 5.6 um and M5 straps at
4.05 um. The grid stage now reads the drop with the platform's sheet and
via resistances and states the logic power that 3% allows. The results
before and after are given below.

==========================  ==========  ==========
Figure                      S1          S5
==========================  ==========  ==========
Grid stage, macros alone    0.74%       0.49%
Logic power allowed         not stated  173 mW
Sign-off drop, VDD          7.84%       1.56%
Sign-off drop, VSS          8.01%       1.51%
==========================  ==========  ==========

The sign-off drop adds the planned macro powers on top of the macros' own
Liberty power, so S5 counts the macros at 76 mW where the requirements give
them 56 mW in all. The drop meets the limit with that margin.

4 Slew on scan_en
=================

S1 found 84 pins over the 320 ps slew limit at the slow corner. The scan
enable tree had one root driving 46 middle buffers across the die (2.1 ns)
and leaves of 40 enables on a BUFx4 (374 ps). S2, with leaves of 24 and a
further upper level, still found 14 pins over: the root drove nine upper
buffers up to 140 um away (387 ps), and the macros' clock gates drove the
macro pins at up to 327 ps. The tree now has one branch buffer in each
quarter of the die, and each macro's clock gate is an ICGx3.

5 Hold in shift mode
====================

S2 missed hold in shift mode at the fast corner by 6.1 ps on two chain
heads fed from ``scan_in[5]``. The shift stage repaired them with 10 ps of
margin on placement estimates, and no later stage times shift mode. The
margin is now 25 ps.

6 Last setup paths
==================

Layout A5 came out of the ECO at -5.5 ps on 40 endpoints, all in one cone
of the array sequencer that ends on the counter ``cnt_gbuf``. The path has
22 stages, all of them SLVT already, and its capture clock arrived 57 ps
after its launch clock. The counter's own outputs had 40 ps to spare and
its inputs held with 20 ps. The ECO now gives such registers one more
clock buffer, which put 25 buffers into A6 and took the flow's slow-corner
setup slack to +2.4 ps with fast hold at +9.2 ps.

S4 then found 16 of the 141 ``chn_``/``sb_`` port registers up to 48 ps
after the mean clock arrival at the slow corner, against the 33 ps
port-skew bar, because the ECO had delayed the clocks of port registers
that missed setup. Port registers are now left out. A7 has 18 such
buffers, slow setup +0.9 ps and fast hold +9.2 ps, and its ``chn_`` port
registers lie 1.8 to 23.7 ps after the mean.

The bank leaves aim 25 ps ahead of the register mean, but the clock gate
in front of each macro now adds its own delay, so on A7 the macro clock
pins land between 8.5 ps ahead of the mean and 34.9 ps after it at the
slow corner. The read paths out of the macros meet timing with that, and hold
into the macros has more room than before.

7 Mutants that survive
======================

The mutant check passes its bars (27 of 30 over all modules, 18 of 20 in
control logic, in S1 and in the CI run on A7), and five mutants survive.
Each was traced in a copy of the RTL with monitors added, and none has a
legal input that shows it at the ports within the bench's 40 s, as listed
below. The bench was left as it was, and the five stand as known
survivors.

=====================================  =========================================
Mutant                                 Why no run shows it
=====================================  =========================================
``csi_quantizer`` line 226,            Bank 3 is read only with four points,
``fd_wr_point == n`` stuck at 1        and point 3's own write to each address
                                       comes last, so the bank ends correct.
``csi_chan_store`` line 178, bit 13    The effective channels written there
of the cross write data stuck at 1     are never read back: the Gram terms
                                       come from the array's own copy.
``csi_regs`` line 77, bit 3 of the     Needs 65,520 dropped reports, about
``DROPS`` saturation value inverted    7 x 10^7 cycles, far beyond the bench.
``csi_search`` line 514, the           Differs only when point 3 is the
amplitude-offset condition stuck at 1  reference, where the value written is
                                       0 either way.
``csi_chan_store`` line 158,           The bank is clocked in reset, and no
``bank_ce`` reset value stuck at 1     read made then is ever used.
=====================================  =========================================

The five were taken up again after S5, as listed below. Where a legal
input can show a survivor at the ports, a run was added. Where none can,
the argument is given in full. The mutant check run on the RTL of commit
dc1a652 (sign-off run of lock, design, bench, mutants and coverage at
commit 25d5567) caught 28 of 30 and 18 of 20 in control logic. Its four
survivors are the ``csi_quantizer``, ``csi_regs``, ``csi_search`` and
``bank_ce`` mutants below. The same run measured 97.9% of lines and 94.9% of
branches.

* ``csi_quantizer``, ``fd_wr_point == n`` stuck at 1. The frequency-domain
  writes run rounds outermost, then layer, row and lane, and each lane's
  point and slot come from its combination index (round x lanes + lane),
  split by Mv, so point 3 always holds the highest combinations. Those fall
  in the last round for every Mv from 1 to 4 and every ``BEAMS`` setting,
  so for every address point 3's write is the last of its report. Every
  point writes the same addresses, and those are exactly what the
  quantizer and packer read. The next report's frequency-domain phase
  waits until the previous report has been packed or discarded, so no
  write meets a read of bank 3. No legal input shows the mutant. The bench
  case ``four_points`` (run ``shapes``) drives every write order that bank
  3 can see (Mv 1 to 4, L 2 and 4, rank 1 and 2), and passes with the
  mutant in place. A probe in a scratch copy found no read of bank 3 whose
  data came from another point in ``stalls``, ``shapes``, ``config`` and
  ``workload`` at ``BEAMS`` = 1, 2 and 3, while on bank 0 the same probe
  found 280.
* ``csi_chan_store``, bit 13 of the cross write data stuck at 1. The
  effective channels that this bit carried were never read back, and the
  writes were removed at commit dc1a652 because no output depends on them.
  The cross write now carries only Gram terms, which the search reads, so
  the mutant now reaches the report.
* ``csi_regs``, bit 3 of the ``DROPS`` saturation value inverted. The value
  differs only once 65,520 reports have been dropped. Each drop needs a
  whole report to be taken in and processed, several hundred core cycles
  at the least, so the mutant shows after more than 3 x 10^7 cycles. The
  simulator runs the bench at about 94,000 cycles a second (``workload``,
  755,000 cycles in 8 s), so such a run takes about six minutes, beyond
  the bench's 40 s a run. No run shows it within the limit.
* ``csi_search``, the amplitude-offset condition stuck at 1. The separate
  reset of the amplitude code for a zero shift was removed at commit
  dc1a652 because it wrote the value that the shift already gives. The
  remaining term (the point is not the reference) is needed: when every
  strength is 0 the computed code would be 7 where the reference must give
  0. The case ``zero_strength`` (run ``stalls``) holds two such reports,
  four weak plane waves whose covariance is not 0 but whose Gram terms are
  (NP = 4, N3 = 2), and an all-zero channel (NP = 1, N3 = 1). With that
  term held at 1 in a scratch copy of the RTL, ``stalls`` fails on both
  reports, as shown below.

  ::

    ERROR cycle 100416: stalls zero_strength: report 0 word 1: expected 0_000800000000060b got 0_000870000000060b
    ERROR cycle 100946: stalls zero_strength: report 1 word 1: expected 0_0000000000000080 got 0_0000700000000080
    BENCH FAIL 2 errors in stalls

  The mutant that the check draws is narrower. It holds the whole
  condition at 1 in the copy of the loop body for point 3 alone, which then
  writes point 3's code at every issue of the code phase. The last issue
  is that of point NP - 1 at shift 7, so below NP = 4 only the code of an
  absent point changes. At NP = 4 the last value written is the one the
  design writes for point 3, unless point 3 is the reference. It is then
  7 if the reference strength shifted by 7 still fits, which needs a
  strength of 0, and otherwise the last shift that fitted, which is 0. A
  reference strength of 0 means that every strength is 0, and the
  reference is then point 0, the lowest on a tie. No legal input therefore
  shows this mutant. The sign-off run of lock, design, bench, mutants and
  coverage on the bench of this change caught 28 of 30 and 18 of 20 in
  control logic, with this mutant (number 93 of that run) among the same
  four survivors, and measured 97.9% of lines and 95.1% of branches. With
  mutant 93 on, ``stalls`` passes, ``zero_strength`` included.
* ``csi_chan_store``, ``bank_ce`` reset value stuck at 1. During reset the
  bank clock is forced on, so the mutant makes each bank read one word
  while in reset, and the first edge after reset raises ``read_done`` once
  from that value. The trace made for S5 found that no unit takes a read
  that it did not request, so the word is never used. That trace was not
  repeated on the RTL of commit dc1a652, and no run shows the mutant.

8 Figures of S5
===============

The worst slacks of S5 by mode and corner, from its timing reports, are
given below.

======  ======  ==========  ==========
Mode    Corner  Setup (ps)  Hold (ps)
======  ======  ==========  ==========
func    SS      +5.3        +27.8
func    TT      +64.0       +15.3
func    FF      +92.6       +11.0
shift   SS      +53.1       +27.8
shift   TT      +234.6      +15.3
shift   FF      +334.1      +11.0
======  ======  ==========  ==========

Static drop was 1.56% on VDD and 1.51% on VSS at 139 mW. The final layout
holds 148,318 standard cells (3.08% SLVT) and 9,200 taps at 68.7%
utilization on a core of 280.152 x 174.960 um.

9 Not run
=========

Revision B has no sign-off configuration of its own, and B2 was a routing
trial only. The scan shift and four-state reset simulations run at zero
delay, so shift hold rests on the timing checks alone. The SDC sets no slew
limit on clock paths, so no clock slew is measured beyond the sign-off
command's own clock checks, and the block is one flat level, so there is
no flat timing across a hierarchy. S2 to S4 were stopped once their fixes
were known, so their later checks did not run.
