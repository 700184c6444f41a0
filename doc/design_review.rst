.. ==========================================================================
.. design_review.rst  Review findings, fixes and the runs that show them
.. ==========================================================================

=====================================
Tortona-CSI Design Review
=====================================

1 Findings
==========

The plan was reviewed against the requirements by readers who had no part
in it, in two rounds. Each finding below gives the failing case, its
severity, the fix now in the specification, and the bench run, flow run or
sign-off check that shows it. Bench runs are named by their ``+test``
argument. No requirement was eased.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Shown by
   * - R1
     - At L = 4 one point's selected-beam pass gives 416 words that the
       covariance needs after the channel half is released, and no memory
       holds them.
     - High
     - One (point, FU) problem at a time in register working sets. Only
       eigenvectors (beam-domain bank), effective channels (over consumed
       channel words) and Gram terms (spare channel words) leave it. The half
       is held until the search has read the Gram terms.
     - Flop count per unit at the first synthesis (runs/). An assertion in
       the RTL that no channel read hits a released half.
   * - R2
     - Back-to-back reports took about 124,600 cycles, since the array was
       still busy with the previous report.
     - High
     - The specification states a minimum report interval (at most 1,350
       cycles of the previous report's array work left at the last beat).
     - ``workload`` prints the largest ``report_cycles``.
   * - R3
     - Power iterations were counted without dependency waits, and at the
       smallest sizes an issue without a wait reads the old vector.
     - Medium
     - Two interleaved working sets and an operand scoreboard in
       ``csi_beam_seq``. The eigen row is a ceiling of 8,000 cycles.
     - ``stalls`` (smallest and two-point cases) at ``BEAMS`` = 2, and the
       same bench built at ``BEAMS`` = 1 and 3 outside sign-off.
   * - R4
     - Projecting onto all 13 bases gives 208 coefficients per point, and the
       frequency-domain bank holds 64.
     - Medium
     - Two passes: basis energies first, then only the Mv selected bases.
     - ``stalls`` with the case whose strongest bases are 9 to 12.
   * - R5
     - One configuration set served two reports in flight, so report k+1 ran
       with a later configuration.
     - High
     - A staging copy, captured by each half with its first channel header.
     - ``config`` (N3 13 to 6 and back, points 4 to 2, L 4 to 2).
   * - R6
     - The 16-entry phase table cannot form the DFT for most N3.
     - High
     - A 91-entry table of 2 pi m / N3 for N3 from 1 to 13.
     - ``shapes`` (N3 = 13, 12, 7 and 3, one basis per row).
   * - R7
     - A clock gate whose enable resets to 0 hid registers from reset, and
       ``chn_ready`` took a beat in the first reset edge.
     - High
     - Gates forced open in reset, port registers cleared by the
       synchronizer, and a minimum reset length per clock.
     - ``first_edge``, ``reset_min``, the sign-off gate-level simulation of
       every run on the synthesized and the final netlist from three random
       starts and from all ones, and the four-state reset run on the final
       netlist with both resets at their minimum length (``make reset-x``).
   * - R8
     - A read accepted just after ``rst_rpt_n`` rose lost its reply.
     - Medium
     - A reply waits in the packer until the report side has sent it.
     - ``reset_rpt`` (a read in each cycle from 4 before to 16 after the
       rise).
   * - R9
     - A long ``rpt_ready`` stall let the next report overwrite an unsent one.
     - Medium
     - The next report's frequency-domain phase waits for the previous
       report's release.
     - ``rpt_stall`` (60,000 cycles).
   * - R10
     - With 16-PSK co-phasing the search did not fit the cycles left.
     - High
     - Four rotations on each quantized offset (156 candidates), four terms
       per cycle, in parallel with the frequency-domain passes.
     - ``workload`` ``report_cycles``, and the model's candidate count.
   * - R11
     - One feed point per bump put static drop over 3%.
     - High
     - Each bump is the M9 strap points under its 16 um pad, one bump row
       centred on each macro band. Wide M8 and M9 straps and M5 straps at
       4.05 um carry the centre band, and every macro clock is gated.
     - Grid analysis at the grid stage with the macro powers and a trial
       logic load, then the sign-off ``ir`` check at the workload's power.
   * - R12
     - The macro bands left 2 um of core width and did not fit at
       ``BEAMS`` = 1.
     - High
     - Bands start at the west edge with 9 um channels (231.5 um), and the
       floorplan script checks band against core width.
     - Floorplan stage and floorplan check.
   * - R13
     - Revision B's centre band was 72% full while the channels were 13%
       full.
     - Medium
     - Each point's distribution and read stages sit in its pair channels,
       and the floorplan check holds each region to a density limit.
     - Revision B global placement compared with revision A.
   * - S1
     - The next report's first header replaced the configuration copy of a
       half whose report was still in its frequency-domain phase, quantizer
       or packer.
     - High
     - The array copies the half's configuration into a report context when
       it starts the report, and every later unit uses that context.
     - ``config`` with ``rpt_ready`` stalled while the next report's header
       arrives.
   * - S2
     - A report arriving as the previous one entered its frequency-domain
       phase took 65,522 cycles.
     - Medium
     - The minimum report interval counts at most 1,350 cycles of the
       previous report's array work left at the last beat.
     - ``workload``.
   * - S3
     - A report reset alone lost a read reply that was already in the FIFO.
     - Medium
     - The packer keeps the reply until the report side acknowledges its
       transfer. The acknowledge is held in a flop that ``rst_rpt_n`` does not
       clear, and a flushed reply is sent again.
     - ``reset_rpt``.
   * - S4
     - A complete report that was never requested blocked the ingest or the
       next report.
     - Medium
     - The last beat starts the array. An unrequested processed report is
       discarded when the next report needs the frequency-domain banks.
     - ``discard``.
   * - S5
     - Clearing the FIFO write pointer in a core reset could present a stale
       word as valid to the report side.
     - High
     - The core reset does not clear the write pointer. The report side
       closes an open report with an abort word and flushes.
     - ``reset_min`` (a reset in each cycle of a word's transfer) and
       ``reset_core``.
   * - S6
     - The asynchronous reset changed ``chn_ready`` and ``rpt_valid`` inside
       the neighbours' setup window.
     - Medium
     - Reset assertion is synchronized too. The second synchronizer stage
       clears the port registers and the third resets the logic a cycle
       later.
     - ``first_edge``, and the port paths in timing sign-off.

   * - G1
     - At ``BEAMS`` = 1 the grid took 106,496 of the 125,443 cycles of a
       full report, because each beam was a full 8-port inner product.
     - High
     - Three four-port sums per b1 give all eight b2 beams by exact quarter
       turns (Specification 3.2). A report alone takes 38,930 cycles.
     - ``workload`` (sign-off bench at commit f362aa8), ``make bench-beams``.
   * - G2
     - Beam powers were written to the beam-domain bank, and nothing read
       them.
     - Low
     - The write path is removed.
     - Every bench run, with results unchanged.
   * - G3
     - Effective channels were written to the channel banks, and nothing
       read them, since the Gram terms come from the array's own copy.
     - Low
     - The writes are removed. Only Gram terms go to the channel banks.
     - Every bench run, with results unchanged.
   * - G4
     - The minimum report interval (1,350 cycles at ``BEAMS`` = 2) was
       assumed, not measured. With the earlier array it gave 65,073 cycles,
       and the phase budget added up to 63,670, not its stated 63,650.
     - Medium
     - The interval is set as 65,000 less the worst latency of a report
       alone, 26,000 cycles, and Specification 3.2 states it as a fixed
       figure. The ``workload`` run releases each last beat with exactly
       that much of the previous report's array work left, so a slower
       report fails the goal.
     - ``workload``: 64,926 cycles with the wait.
   * - G5
     - The amplitude-offset code had a separate reset for a zero shift that
       wrote the value the shift already gives.
     - Low
     - The branch is removed.
     - ``config``, ``stalls``, ``shapes``, with results unchanged.
   * - G6
     - The strongest beam at an odd b2, at b1 = 0 and 15, equal metrics in
       different slots and N3 = 1 at every ``BEAMS`` setting had no case.
     - Medium
     - Cases ``beam_edges``, ``beam_ties`` and ``n3_one``.
     - ``stalls``, at ``BEAMS`` = 1, 2 and 3.
   * - T1
     - ``make bench-beams`` fails its ``workload`` run at ``BEAMS`` = 2 and
       3. The bench takes the interval as 65,000 less the latency of a report
       alone (44,500 and 47,500 cycles), which is longer than the whole array
       work of a report (19,994 and 16,916), so no last beat can be held back
       that far. The last beats are taken with 19,158 and 19,916 cycles of
       work left at ``BEAMS`` = 2 and with 16,080 and 16,425 at ``BEAMS`` = 3,
       the run fails its own interval check, and ``make ci`` stops at its
       second step. The worst latencies with the wait, 40,395 and 33,829
       cycles, are within the goal.
     - High
     - Where the interval exceeds a report's array work, the bench takes
       each last beat at its first chance and still checks the latency
       against 65,000 cycles (interval at most, not exactly). Specification
       3.2 states that the interval binds only at ``BEAMS`` = 1, and that
       the first-chance latency is held to 65,000 cycles at ``BEAMS`` = 2.
     - ``make bench-beams`` (``workload`` at ``BEAMS`` = 2 and 3).
   * - T2
     - The specification says that ``se`` and ``so`` are turned ``b2 / 2``
       quarter turns but not in which direction. Because ``mulc`` takes the
       conjugate of the phasor, a step of 4 in k turns the product clockwise,
       from (I, Q) to (Q, -I). The identity is exact only because every entry
       of the spatial table has ``W16[(k + 4) % 16] = (-S[k], C[k])``. The RTL
       turns clockwise and shifts by 14 after the add, and its beam metrics
       match the model's bit for bit at every ``BEAMS`` setting.
     - Low
     - Specification 2.1 must state the table property, and the grid text
       the direction of the turn and that the shift follows the add.
     - ``stalls`` (case ``beam_edges``, whose target beams 3, 7 and 127
       move to b2 = 7 and 3 if the turn is reversed).
   * - T3
     - Section 2 gives no width for the grid sums. The array holds the
       four-port sums and ``s0 + t`` in 30 bits and the power sum in 36. The
       bounds are 8 x 32,768 x 1,448 = 379,584,512 for the sum (30 bits
       signed), 23,168 for the magnitude of y, and 55,822,647,296 (36 bits)
       for the power sum of 4 antennas and 13 frequency units, so P fits its
       32 bits after the shift by 4. The case generator scales every case to
       a sample peak of 28,000, so no run shows the widths at these bounds.
     - Low
     - Specification 2.4 must state the bounds. A case with samples at the
       corners of their range, aligned to a beam and at N3 = 13, must be
       added.
     - ``stalls`` (case ``full_scale``).
   * - T4
     - A core reset in the grid phase has no run. ``reset_core`` resets while
       a report is on the output, long after its grid. By reading, the reset
       clears the grid counters, the step control and the serializer, and the
       power register and ``s0`` are written before they are read, so no state
       of the aborted report reaches the next one.
     - Medium
     - A run that resets the core at several points of the grid phase (inside
       a pass, while the serializer runs, at a change of point), at N3 = 1
       and 13, and then checks the following reports.
     - ``reset_core`` (case ``grid_reset``).
   * - T5
     - No case has three points. The grid's point loop, the hand-over of the
       last point's metrics, six point pairs of Gram terms and the seven
       subsets of the search are not run at NP = 3.
     - Low
     - A case at NP = 3 with N3 = 13 and N3 = 1, with the points sent out
       of order.
     - ``stalls`` (case ``three_points``).

The rebuilt grid (commit dc1a652) was reviewed by a reader who had no part
in it, through the cases of each ``BEAMS`` setting, N3 = 1 and 13, L = 2
and 4, rank 1 and 2, one to four points, reports back to back at the
minimum interval, a configuration change between reports and a reset in
the grid phase. The beam metrics matched the model bit for bit at every
setting. Its findings are T1 to T5.

The cases of T3 to T5 are now in the sign-off bench, and every report
matched the model in the sign-off run of lock, design, bench, mutants and
coverage on the bench of this change. ``stalls`` with the new cases also
passes at ``BEAMS`` = 2 and 3, built as ``make bench-beams`` builds it.
In ``full_scale`` every sample part is -32,768 or 32,767. The case
generator finds that one part of a grid sum reaches 337,375,458 (0.889 of
its bound) and one part of y reaches 20,592. The power sum reaches 27,915,583,540, half of its
bound, because the magnitude of y is at most about 23,170
(8 x 32,768 x 1,448 / 2^14), so its two parts never reach 23,168 together.
The power sum therefore fits 35 bits. The stated bound of the grid sum
cannot be reached either, because the port with i1 = i2 = 0 always takes
phase 0. Over all 128 beams one part reaches at most 0.889 of it, which
``full_scale`` attains. With the beam sum held in 29 bits in a scratch copy
of the RTL, ``full_scale`` fails and the other cases of ``stalls`` pass.

``three_points`` sends the points of a report at N3 = 13 in the order 2, 0,
1 and of a report at N3 = 1 in the order 1, 2, 0, both at L = 4 and rank 2.
In both the reference is point 1 and the best candidate holds all three
points, so the six pairs of Gram terms and the seven subsets are used.

``reset_core`` resets the core at 31 points of the grid phase, and of the
beam selection that ends it, in reports with full-scale samples of two
points at N3 = 13 and of four points at N3 = 1. The points are inside a
pass, while the serializer sends a pass, at the first issue of the next
point, while the last metrics of a point and of the last point are sorted,
and every second cycle across the change from point 1 to point 2 at
N3 = 1. After each reset the next report, whose beams differ and whose
largest metric is less than half as large, must match. The points are
timed from the last input beat by the phase rows of Specification 3.2. The
17 cycles from the last issue of a pass to the serializer load are not in
the specification and were measured in a scratch copy of the bench, which
also showed that the first reset of ``reset_core`` already falls in the
grid phase of the second ``r3_two_points`` report. With the reset made to
leave the sequencer in the grid phase, the RTL's own assertion on released
halves stops the run, and without that assertion the reports after the
resets time out or differ.

2 Checked without a fault
=========================

The switch between function and scan-shift modes, the channel bank
occupancy (208 of 256 words), the 64-word frequency-domain bank, the grid
row of 53,248 cycles (of the first array), the macro area, the report stream rate (37 words for
the largest report), the west and north port timing and the SRAM read path
into the bank register showed no fault.

3 Pin edges and unit regions
============================

The move of the scan pins and ``rst_rpt_n`` to the south edge and the
placement regions of the report path (Specification 5 and 5.2) were
reviewed by a reader who had no part in them, with the requirements, the
specification, the pin and region scripts and the placed and routed trial
layouts. The reader worked the chain heads' hold from the south pins, the
shift-mode reset bypass from ``rst_rpt_n``, the report path's worst setup
paths, the regions on revision B's shorter core and the north pins of
revision B. The faults found are listed below. Runs are those of the run
record "Runs A9 and B10: South Scan Pins and Report Path Regions".

.. list-table:: Review findings of the pin and region change
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Shown by
   * - P1
     - On trial B10b a top-level flow-control gate of the ingest
       (``_3700_``) joined the report region by a majority of its nets. The
       skid enable ran from ``u_ingest.skid_count[0]`` at x = 111 um to the
       region edge at x = 257 um and back to the write distribution's clock
       gate at x = 16 um (-87.6 ps at global route).
     - High
     - Top-level logic joins a region only when every cell it connects to
       lies in that region and it touches no port and no free cell.
     - B10 places at +14.9 ps before legalization, and ``_3700_`` and its
       driver are free in A9 and B10. Setup in sign-off runs S13 and S14.
   * - P2
     - Specification 5.2 called the register read reply register to
       register. It starts at the ingest's address register and passes the
       register file's read multiplexer, eight levels of logic over about
       254 um (+50.3 ps on trial A9a).
     - Medium
     - Specification 5.2 corrected. The RTL stays frozen, so the path is
       closed by buffering and sizing.
     - Setup in sign-off runs S13 and S14, where no reply path is among the
       worst endpoints (run record "Layouts A9 and B10: Worst Endpoints").
   * - P3
     - The quantize region took the frequency-domain bank wrappers (clock
       gates, address and data multiplexers), which revision B moves next
       to the bands. On trial B10b all four clock gates sat on the region
       edge at x = 233.6 um, 34 to 60 um from their banks, and the bank
       write slack fell from 73.0 ps to 36.7 ps.
     - Medium
     - The bank wrappers stay out of the region, by their banks.
     - B10, bank write paths in sign-off run S14.
   * - P4
     - Regions held at 60% left the rest of revision B's core at 62.58%,
       above its 0.62 target, which the placer then raised to 0.63. The
       pair channels ended 81% full (59% and 62% in revision A).
     - Low
     - Each region holds its cells at the revision's own placement target
       (0.65 in A, 0.62 in B).
     - Placement trials on B10c's outline: +13.7 ps at 0.62 against
       -13.8 ps at 0.60.
   * - P5
     - Each core chain's pins share one pair channel, but its flops are an
       equal share of the core flops by x, so a head or tail can lie far
       from its pins (chain 6 of A9 lies east of x = 242 um, its pins at
       218.7 and 220.7 um; a tail of B10 is 147 um from ``scan_out[0]``).
     - Low
     - None. The shift clock and the 1.0 ns scan port budget cover the
       distance. The chain heads held by 19.8 ps or more on the trials, and
       shift-mode hold holds by +6.6 ps (A9) and +6.9 ps (B10) over every
       path.
     - Shift-mode setup and hold in sign-off runs S13 and S14,
       ``make scan-shift`` and ``make revb-scan-shift``.
   * - P6
     - Specification 5.1 gave the centre band as falling from 91.0 to
       71.5 um while the core loses 11%, figures of the 576-row trials.
     - Low
     - Corrected to 90.9 to 78.8 um and 6.9% for 603 rows.
     - Specification 5.1.

The reader found no fault in the other cases. Each chain head holds by
25.0 to 38.0 ps on trial A9a and 19.8 to 33.7 ps on the revision B trial,
the thinnest being the report chain head, 73 um from ``scan_in[7]``. The
shift-mode bypass from ``rst_rpt_n`` reaches its farthest report-domain
register (99.3 um away on A9a) at 362.9 ps against the 667 ps bound. The
bypass from ``rst_n`` under the same bound is thinner (+33.8 ps on A9a,
+0.65 ps on the revision B trial). All three regions lie inside revision
B's core, at least 18.4 um from the moved frequency-domain banks. Revision
B differs from revision A only in the ten ``sb_*`` pins, which move down by
the 12.15 um strip with their order and x kept, and no scan or reset pin
lies on the north edge of either revision.

4 Outline at the second freeze
==============================

The plan to fix the outline again for 57% at the second RTL freeze, with
revision B's strip re-sized for 64%, was reviewed before the work by one
reader, by hand and with no run (findings O1 to O5). The layouts built to
it (A10 and B11) were then reviewed by a second reader who had no part in
them, with the requirements, Specification 5 and the built databases. That
reader worked the outline's utilization from the netlist, revision B's row
count, an ingest beat from the west pins to its farthest bank, a
``chn_data`` input path, a chain head's hold from its south pin, the
clock tree's longest uncommon path at the slow corner and revision B's
strip against the north macro band (findings R1 to R4). Runs are those of
the run record "Runs A10 and B11: Outline at the Second Freeze".

.. list-table:: Review findings of the outline at the second freeze
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Shown by
   * - O1
     - The outline rested on the floorplan stage's estimate (59.69%) while
       revision B's strip rested on the grid-stage count (59.56%), so the
       two revisions were sized from different counts.
     - High
     - One count, the project's utilization script on revision A's grid
       stage, sizes both revisions and is used in every document. The
       floorplan stage computes it itself, with each trial outline's macro
       field and taps placed, so that it equals the grid stage's count
       (57.04% on A10).
     - ``build/a/reports/floorplan.txt`` against
       ``build/a/reports/planned_utilization.txt`` (both 57.04%), and the
       floorplan check of A10.
   * - O2
     - The floorplan stage made the core 1.6 to 1, not the die, which left
       release 1.1's die at 1.594 to 1, and a typed-in ceiling held the
       outline.
     - High
     - The die is 1.6 to 1 to the nearest site after the core margins, and
       the ceiling is gone. A10 is 289.008 x 180.630 um, exactly 1.6 to 1.
     - The floorplan check of A10 (aspect ratio), and the same check on
       release 1.1's A9, which fails 2.5 rows off.
   * - O3
     - The locked die limit holds only a maximum, so an outline that is too
       small passes it.
     - High
     - Revision A's configuration holds the die to the areas that plan
       the freeze's count at 56.9% to 57.1%, and the floorplan check fails
       when the planned utilization lies outside 56.9% to 57.1%. Revision
       B's goal holds its die to 63.9% to 64.1% of the same count.
     - The floorplan check fails on A9's outline (59.56%, 50,003.1 um2);
       ``make check-floorplan`` passes on A10.
   * - O4
     - Revision B keeps revision A's chains but places every cell again,
       so its chain ends landed up to 215 um from their pins on B10.
     - Medium
     - Revision A orders each chain from the flop nearest its ``scan_in``
       pin to the flop nearest its ``scan_out`` pin. Both revisions fence
       every first and last flop under its pins during global placement,
       and the stage stops when one lies more than 10 um from its pin. The
       floorplan check holds the placed layout to the same bound.
     - A10's ends lie within 5.8 um and B11's within 5.2 um of their pins
       (global placement logs), B12's within 5.1 um (floorplan check of
       B12), and the floorplan check fails on A9's ends (up to 104.8 um).
   * - O5
     - The testbench is locked, so a needed bench change had no way to a
       release, since a release run takes no open row.
     - Medium
     - Such an item is listed in ``signoff/pending`` and the release waits
       on a new lock. No bench change was needed for this work.
     - ``signoff/pending`` holds no row.
   * - R1
     - Revision B's sign-off bump points still came from the outline of
       release 1.1: 198 points with the north row at 142.89 um, where
       revision B's grid stage now gives 174 with the north row at
       139.11 um.
     - Medium
     - The configurations' lists are written by ``make power-sources`` and
       ``make revb-power-sources`` from the grid stages, and
       ``make signoff`` fails when a configuration does not hold its grid
       stage's list.
     - ``scripts/power_sources.py --check`` in ``make signoff`` on A10,
       and revision B's list written from B11's grid stage (174 points).
   * - R2
     - The banks miss the 25 ps lead of the clock plan. On A10 the channel
       banks lie 54 ps ahead to 50 ps behind the register mean at the slow
       corner, and 22 bank leaves end more than 30 ps off their aim, up to
       92 ps, because no tree net near the north band is early enough.
     - Medium
     - Open. Specification 5.3 gives the plan's windows and what A10 and
       B12 reach, and the hold of the late banks is repaired by buffers.
       On B12 every bank leads, but the channel banks lie 53 to 5 ps ahead
       at slow, outside the window. A branch of its own for each band is
       the fix, and it was not tried.
     - ``make clock-groups`` on A10, ``make revb-clock-groups`` on B12.
   * - R3
     - Specification 5 gave the 173 mW logic power budget of the first
       outline's grid. The grid stage now leaves 162.2 mW on revision A
       and 150.3 mW on revision B within the 3% limit.
     - Medium
     - Specification 5 and 5.1 give each revision's budget from its own
       grid stage.
     - ``build/a/reports/grid_drop.txt`` and
       ``build/b/reports/grid_drop.txt``.
   * - R4
     - Specification 5.1 still described the outline of the first freeze
       (603 of 648 rows, a 12.15 um strip, the north band at 121.872 um).
     - Low
     - Rewritten for 589 of 661 rows, the 19.44 um strip and the north
       band at 118.080 um.
     - Specification 5.1 against ``build/b/reports/outline.txt``.

The second reader found no fault in the other cases. The planned
utilization computes to 57.04% and only 661 rows fit revision A's goal.
Revision B needs 589.16 rows for 64%, so 589 rows give 64.02%. An ingest
beat reaches the farthest channel bank (``g_half[0].g_point[3].g_ant[3]``,
281 um from the mean ``chn_data`` pin) in four register stages with
+21.8, +133.2 and +114.7 ps of setup at the slow corner and 344 ps to the
macro pins. The worst ``chn_data`` input holds +20.7 ps of setup at slow
and +13.0 ps of hold at fast. Every chain head holds by 29.4 to 43.0 ps in
shift mode at the fast corner. The longest uncommon clock path at the slow
corner runs from a sequencer register to the array's unit clock gate on
the root net, 233 ps apart with 7.7 ps of pessimism removed, and keeps
+38.7 ps of slack. Revision B's strip is exactly 72 rows, its 18 north
macros move down by exactly 19.44 um, and no pin moves on the west, east or
south edge.

5 Power and area recovery
=========================

5.1 The plan
------------

The plan for release 2.1 (trunk, hold margins, threshold recovery, added
cells) was read before any change by a reader who had no part in it,
with the requirements and the records of release 2.0, and worked against
the budgets, limits and mode changes. Its findings, and the run or test
that shows how each stands, are given below.

.. list-table:: Review findings of the recovery plan
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Shown by
   * - W1
     - Clock gates at the trunk's taps leave gated branches of very
       different size unbalanced (a slot gate drives thousands of
       registers, a port gate one leaf), and a gated net left off the
       tree builder's list gets no tree.
     - High
     - The builder gets every gated net and each gate's feed point is
       tuned. Open: the trunk was built and tuned in two rounds, and its
       best skew was 60.2 ps at SS against the release tree's 45.0 ps on
       the same placement, so the release tree is kept.
     - Run record "Runs A11 and B13", section 5.1 (trials q1 to q6,
       t1 to t6).
   * - W2
     - A shorter insertion changes the clock latency that a top level
       balanced to release 2.0 sees.
     - High
     - Declared as a hand-off change, with each clock's insertion at every
       corner for both releases in the integration notes. The tree is
       release 2.0's, so the ``clk`` mean moves by 1.3 ps at SS (274.7 to
       273.4 ps).
     - ``make clock-tree`` and ``make port-arcs`` on A10, A11, B12 and
       B13 (Tortona-CSI Integration Notes, section 4.1).
   * - W3
     - Threshold swaps after the function-mode ECO can reopen the shift
       reset bypass.
     - Medium
     - The recovery holds cells with under 200 ps of shift slack, and a
       shift check follows it on both revisions.
     - ``rst_n`` bypass +32.70 ps before and after recovery on A11
       (``reports/12_shift_summary.txt``).
   * - W4
     - A +5 ps hold target at sign-off counts the margin twice.
     - Medium
     - The target at sign-off is 0 or more. The flow's margins are the
       measured difference to sign-off (Specification 5.4).
     - Run record "Layouts A10 and B12: Added Cells, Power and the
       Flow's Margins", section 5.
   * - W5
     - Looser slew and load aims would cross 320 ps at the fast corner.
     - Low
     - The aims stay 10% inside the limits.
     - ``flow/repair_targets.tcl`` unchanged.

5.2 The changes
---------------

The hold cells, the margins, the threshold recovery with its shift
check, and revision B's tree-stage price and pin-face strips were read by
a reader who had no part in them, with the requirements, Specification 5
and the built databases. The reader worked a ``chn_data`` input and a
``chn_ready`` output against the clock insertion, a bank's read and hold
paths, the slot gate's enable against the port registers, a scan hop
between two leaves, the shift reset bypass after recovery, the
recovery's exclusions and margins, the margins against the measured
flow-to-sign-off differences, and revision B's placement settings.

.. list-table:: Review findings of the recovery changes
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Shown by
   * - T1
     - The ECO repaired hold only when the routed flow read below 0 ps,
       while the routed flow reads up to 3.2 ps above sign-off (B12), so
       a layout at 0 to 3.2 ps passed unchanged.
     - Medium
     - The ECO patches and repairs hold below its 3.5 ps margin.
     - ``flow/eco.tcl``; sign-off hold of the recorded runs.
   * - T2
     - The margins come from A10 and B12, which had no RVT logic, and
       shift mode was never compared with sign-off (B12 shift hold 4.9 ps
       in the flow, 2.81 ps at sign-off).
     - Medium
     - Repeated in function mode on A11 (60% RVT): the routed flow reads
       at most 1.12 ps above sign-off at the 200 worst hold ends, inside
       the 3.5 ps margin. Open for shift mode and for B13.
     - Run record "Runs A11 and B13", section 7 (S21 against A11's
       routed flow).
   * - T3
     - The recovery turned 93 port registers to RVT, which changes the
       port arcs handed to the top, and the integration notes did not
       list the RVT views that a flat top needs.
     - Medium
     - Port registers keep their flavour. The integration notes name the
       RVT Liberty, LEF and GDS.
     - A11's recovery summary (136,863 cells recoverable, port registers
       out); ``make port-arcs``.
   * - T4
     - In a session of three corners the fast RVT view of XOR2 and XNOR2
       loses arcs that sign-off keeps, so the flow's fast hold through
       them reads optimistic.
     - Low
     - XOR2 and XNOR2 stay LVT in the recovery.
     - A11's recovery summary (116,527 LVT candidates against 121,117).
   * - T5
     - The shift floor rested on a 35% slowdown per cell and the register
       guard on 13 ps, where the kit gives up to 43% and 24.5 ps.
     - Low
     - The guard is 24.5 ps, and the floor is stated as a pre-filter
       with the shift check as the guard (Specification 5.5).
     - ``flow/recovery.tcl``; A11's shift check.
   * - T6
     - The shift check repaired setup and slew but not hold.
     - Low
     - It repairs shift hold below 3.5 ps too.
     - ``flow/shift_eco.tcl``.
   * - T7
     - Revision B's tree-stage price and pin-face strips had no
       derivation and no named run.
     - Low
     - Derived in Specification 5.1 with the trials of the run record
       "Runs A11 and B13", section 8.
     - Revision B's trials B13a to B13f and layout B13.

The reader found no fault in the other cases. On the recovered revision A
the ``clk`` mean moved from 274.7 to 273.7 ps at the slow corner, and the
``chn_*`` port registers lie at -9.8 to +3.2 ps of it. The slot gate's
enable keeps +15.0 ps of setup against the gate's early clock. ``rst_n``
keeps 32.70 ps in shift after recovery, and the worst fast hold is 6.17 ps
whether the fast corner is timed alone or with the others.

6 Third freeze
==============

A fault in the ingest was found after release 2.0, by a probe of the
malformed-packet rule against a point that had already arrived. The mend is the third RTL
freeze. It changes one register's next state and no unit, memory, clock
or floorplan, so it was not reviewed by a reader with no part in it. The
finding is given below.

.. list-table:: Finding of the third freeze
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Shown by
   * - F1
     - A channel packet of an arrived point, with a well-formed header and
       too few or too many data beats, wrote its beats over the point and
       left its mask bit set, so the report was computed from the beats of
       a packet that ``ERRORS`` counted as malformed.
     - High
     - A well-formed channel header clears its point's bit, and only the
       packet's well-formed end sets it again (Specification 3.1).
     - ``malformed`` run, case ``overwrite``, which fails on the RTL of
       the second freeze.
