.. ==========================================================================
.. spec.rst  Tortona-CSI block specification
.. ==========================================================================

=====================================
Tortona-CSI Specification
=====================================

1 Overview
==========

Tortona-CSI computes the enhanced Type II codebook report for coherent joint
transmission from up to four transmission points. Channel estimates arrive on
a 128-bit stream at the west edge and are written into one half of a
ping-pong field of 32 channel banks. A complex multiply-accumulate array
projects each point onto its oversampled beam grid, forms per frequency unit
the beam-domain covariance, finds one or two eigenvectors by power iteration,
and forms the effective channels and the inter-point Gram terms. A sorter
selects beams and frequency-domain bases, a quantizer sets amplitudes,
phases and inter-point offsets, and a search scores every point subset and
co-phasing candidate. A packer sends the report on a 64-bit stream at the
east edge in the report clock domain.

The block is one flat level, ``tortona_csi``, in ASAP7, with 36
``fakeram7_256x32`` and 4 ``fakeram7_64x28`` macros. Ports, packets,
registers and the report format are in the interface specification
(Tortona-CSI Interface, all sections). The customer requirements
(Tortona-CSI requirements) bind wherever this document is silent.

1.1 Fixed dimensions
--------------------

The codebook dimensions are fixed for this design, as given below.

======================================  =====================================
Item                                    Value
======================================  =====================================
Transmission points (NP)                1 to 4
CSI-RS ports per point                  16 (2 polarizations, N1 = 4, N2 = 2)
Oversampling                            O1 = O2 = 4, 128 grid beams
Receive antennas                        4
Frequency units (N3)                    1 to 13
Selected beams per point (L)            2 or 4, giving 2L beam rows
Layers (rank)                           1 or 2
Frequency-domain bases (Mv)             1 to 4, at most N3
Power iterations per layer              4
Sample format                           16-bit I and 16-bit Q
======================================  =====================================

1.2 Sizing parameter
--------------------

``BEAMS`` is the number of beam slots. Each slot has four lanes, one per
receive antenna, and serves one b1 of the grid in a pass. It is a parameter
of the top level, 1 to 3. Results do not depend on it, only cycle counts
do. The block is built at ``BEAMS`` = 1, where the array synthesizes to
76,869 cells (13,647 flops) and the whole block to 112,569 cells
(23,141 flops), macros not counted. A full four-point report takes
38,930 cycles, under the 65,000-cycle goal (section 3.2).

2 Arithmetic
============

All arithmetic is on two's-complement integers. ``x >>> s`` is an
arithmetic shift right (rounding towards minus infinity) and is applied to
the I and Q parts of a complex value separately. ``conj`` negates Q. A
complex product is formed exactly before any shift. The reference model
(``model/``) is the executable form of this section and is bit-exact with
the RTL.

2.1 Tables
----------

The spatial phase table has 16 entries, ``W16[k] = (C, S)`` with
``C = round(1024 cos(2 pi k / 16))`` and ``S = round(1024 sin(2 pi k / 16))``:

====  ======  ======  ====  ======  ======
k     C       S       k     C       S
====  ======  ======  ====  ======  ======
0     1024    0       8     -1024   0
1     946     392     9     -946    -392
2     724     724     10    -724    -724
3     392     946     11    -392    -946
4     0       1024    12    0       -1024
5     -392    946     13    392     -946
6     -724    724     14    724     -724
7     -946    392     15    946     -392
====  ======  ======  ====  ======  ======

The frequency-domain table has 91 entries, ``F[N3][m]`` for N3 = 1 to 13
and m = 0 to N3 - 1, with ``C = round(1024 cos(2 pi m / N3))`` and
``S = round(1024 sin(2 pi m / N3))``, rounded to the nearest integer. Entry
``(N3, m)`` lies at index ``N3 (N3 - 1) / 2 + m``.

The log table has 16 entries, ``LF[m] = round(16 log2(1 + m / 16))``:
0, 1, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13, 14, 15, 15.

2.2 Common operations
---------------------

``mulc(a, w)`` multiplies a sample by the conjugate of a table phasor:
``I = aI C + aQ S`` and ``Q = aQ C - aI S``.

``norm(u)`` block-normalizes a complex vector. Let ``mx`` be the largest
of ``|uI[r]|`` and ``|uQ[r]|`` over all entries. If ``mx = 0`` the vector
is returned unchanged. Otherwise ``e = floor(log2 mx)``; for ``e >= 13``
every part is shifted ``>>> (e - 13)``, and for ``e < 13`` it is shifted
left by ``13 - e``. The result has its largest part between 8192 and 16383
in magnitude and fits 16 bits.

``psk16(x)`` is the 16-PSK code of a complex value: the ``k`` in 0..15
that maximizes ``xI C[k] + xQ S[k]`` with the spatial table, the lowest
``k`` on a tie.

``ampcode(p, pmax)`` for powers ``0 <= p <= pmax`` is the largest ``j`` in
0..7 with ``p * 2^j <= pmax``.

``logcap(x)`` for ``x >= 1``: ``e = floor(log2 x)``,
``m = ((x << 4) >> e) & 15``, and the value is ``16 e + LF[m]``.

2.3 Channel words
-----------------

``h[n][p][a][f]`` is the sample of point n, port p (0..15), receive antenna
a (0..3) and frequency unit f, as a 16-bit I and a 16-bit Q. Port p
belongs to polarization ``pol = p / 8`` and has ``i1 = p % 4`` and
``i2 = (p / 4) % 2``.

2.4 Grid projection and beam power
----------------------------------

Grid beam ``b`` (0..127) has ``b1 = b / 8`` (0..15) and ``b2 = b % 8``
(0..7). Its phase index at port p is ``k = (b1 i1 + 2 b2 i2) % 16``. For
each point, beam, polarization, antenna and frequency unit::

    acc = sum over the 8 ports of pol of mulc(h[n][p][a][f], W16[k])
    y[n][b][pol][a][f] = acc >>> 14          (16-bit I and Q)

The beam power is ``P[n][b][pol] = (sum over a and f of yI^2 + yQ^2) >> 4``
(32 bits, unsigned), and the beam metric is
``E[n][b] = P[n][b][0] + P[n][b][1]`` (33 bits).

The widths hold at full-scale samples. Each part of ``acc`` is at most
8 x 32,768 x 1,448 = 379,584,512 in magnitude (30 bits signed), and the
port with i1 = i2 = 0 always takes phase 0, so no beam reaches more than
0.889 of that. The magnitude of y is at most about 23,170, so the power sum
over 4 antennas and 13 frequency units stays under 2^35, and P fits its 32
bits after the shift by 4. The bench case ``full_scale`` drives every
sample part to -32,768 or 32,767.

2.5 Beam selection
------------------

For each point, the sorter selects the L beams with the largest metric E,
in descending order, the lower beam index first on a tie. Selected beam l
(0..L-1) gives rows ``r = l`` (polarization 0) and ``r = L + l``
(polarization 1).

2.6 Per frequency unit eigen problem
------------------------------------

For each point n and frequency unit f the array solves one problem.

Selected-beam projection, for each row r and antenna a, is ``z[r][a]``,
computed as ``y`` in section 2.4 with the row's beam and polarization.

Covariance, for rows r and s::

    R[r][s] = (sum over a of z[r][a] conj(z[s][a])) >>> 17   (16-bit I and Q)

Layer 0 starts from ``v[r] = 8192`` (Q = 0) for every row and iterates four
times::

    u[r] = sum over s of R[r][s] v[s]
    v    = norm(u)

The result is ``v0``. For rank 2, layer 1 first forms
``n1 = (sum over r of |v0[r]|^2) >> 16``, starts from ``v[r] = 8192`` for
even r and ``-8192`` for odd r, and iterates four times::

    t    = norm(R v)
    d    = (sum over r of conj(v0[r]) t[r]) >>> 16
    v    = norm(n1 t - v0 d)

The result is ``v1``. The eigenvector coefficients ``v[n][l][r][f]`` are
``v0`` and ``v1``.

Effective channels, for each layer and antenna::

    g[n][l][a][f] = (sum over r of conj(v_l[r]) z[r][a]) >>> 18   (16-bit I and Q)

2.7 Gram terms and inter-point offsets
--------------------------------------

For each pair of present points ``n <= m``, layer and frequency unit::

    G[n][m][l][f] = (sum over a of conj(g[n][l][a][f]) g[m][l][a][f]) >>> 17

``G[n][n]`` is real. For ``n > m``, ``G[n][m] = conj(G[m][n])``.

The point strength is ``s[n] = sum over f of G[n][n][0][f]``. The
reference point ``ref`` has the largest strength, the lowest n on a tie.
Each point's amplitude offset code is ``ampcode(s[n], s[ref])``. Its phase
offset code is ``psk16(conj(D[n]))`` with
``D[n] = sum over f of G[ref][n][0][f]``. The reference point has both
codes 0.

2.8 Subset and co-phasing search
--------------------------------

A candidate is a non-empty subset S of the present points and a rotation
``rho[n]`` in 0..3 for each member but the lowest. The phase of a member is
``phi[n] = (poff[n] + 4 rho[n]) % 16``, with ``rho = 0`` for the lowest
member. Subsets are taken by ascending mask (bit n for point n), and inside a
subset the rotations count in base 4 with the highest member as the least
significant digit. Four points give 15 subsets and 156 candidates.

For each layer l below the rank and each frequency unit f::

    q = sum over n in S of GI[n][n][l][f]
      + sum over n < m in S of (C[d] GI[n][m][l][f] - S[d] GQ[n][m][l][f]) >>> 9
    with d = (phi[m] - phi[n]) % 16, and q = 0 where the sum is negative

The candidate's score is the sum of ``logcap(q + 1)`` over every layer and
frequency unit. The best candidate has the highest score, the earliest on a
tie.

2.9 Frequency-domain projection and basis selection
---------------------------------------------------

For each point, layer, row and basis m (0..N3-1)::

    c[r][m] = (sum over f of mulc(v[l][r][f], F[N3][(m f) % N3])) >>> 16   (14-bit I and Q)

The basis energy ``B[m]`` is the sum of ``cI^2 + cQ^2`` over the layers and
rows of one point. The sorter selects the Mv bases with the largest energy,
in descending order, the lower index first on a tie. Only the coefficients
of the selected bases are stored, as slot k = 0..Mv-1.

2.10 Coefficient quantization
-----------------------------

For each point and layer, the strongest coefficient is the largest
``|c|^2`` over the rows and selected slots, scanned row by row and slot by
slot, the first on a tie. Each coefficient gets the amplitude code
``ampcode(|c|^2, |c_strongest|^2)`` and the phase code ``psk16(c)``.

3 Data flow and phases
======================

3.1 Halves and configuration
----------------------------

Each channel half is free, filling, full or busy. The ingest fills one half
at a time, starting with half 0. When the first channel header of a report
is taken into a free half, even a malformed one, the staging configuration
and the header's report number are copied into that half. A well-formed
channel header clears its point's bit in the half's mask, and only the
well-formed end of that packet sets it, so a point counts as arrived only
while the banks hold the beats of its last packet and that packet was
well-formed. When every point below NP has arrived, the
half is full, its last beat is the report's last input beat, and the ingest
turns to the other half. A channel header that needs a half that is not
free waits with ``chn_ready`` low, and so does everything behind it.

The array takes full halves in order of completion. When it starts a report,
it copies the half's configuration into the report context, which the
frequency-domain projection, the quantizer and the packer use until the
report's last word has been sent or the report has been discarded. The half
itself is released when the search has read the last Gram term, and only
then can the ingest fill it again.

3.2 Phases of a report
----------------------

Every phase of a report works on the report context. The grid phase
reads, for one point, the four antenna banks at one address every cycle,
and broadcasts each antenna's sample to that antenna's lane in every beam
slot. Once the point's beams are selected, the eigenvector
coefficients of every frequency unit and layer (208 words at most) are
written into the point's beam-domain bank. The Gram terms are written into
the processed half's channel banks over words that have already been read.
The effective channels stay in the array, so no memory holds the
selected-beam coefficients of a whole point.

A grid pass serves one b1 in each slot, slot s taking b1 = pass x
``BEAMS`` + s, so a point takes ceil(16 / ``BEAMS``) passes. For each
frequency unit and polarization the lanes form three four-port sums: ``s0``
over the i2 = 0 ports with ``W16[b1 i1]``, ``se`` over the i2 = 1 ports
with the same phases, and ``so`` over the same i2 = 1 words read again with
the phase index advanced by 2. That is 24 lane cycles per frequency unit and
312 at N3 = 13. Because ``W16[k + 4]`` is ``W16[k]`` turned a quarter, which
is exact, ``y(b2) = (s0 + t) >>> 14``, where t is ``se`` (even b2) or
``so`` (odd b2) turned ``b2 / 2`` times clockwise, (I, Q) to (Q, -I),
since ``mulc`` takes the conjugate of the phasor. The shift follows the
add. This is the result of section 2.4
bit for bit. Only ``s0`` is held. Each of ``se`` and ``so`` stays in the
lane result for four cycles while its four beams are formed. Each of these
steps squares all four antennas (eight squarers per slot), sums over the
antennas and adds the result into a 16-entry power shift register, which
moves one place per step. At the end of a pass the 8 metrics of each slot
(E = P0 + P1) are loaded into a serializer of 8 x ``BEAMS`` entries, which
feeds ``csi_sorter`` one metric a cycle in ascending b = 8 b1 + b2. Slots
past b1 = 15 in the last pass are not inserted.

The shortest pass is 24 cycles, at N3 = 1. Every slot has its own squarers
and accumulator and makes one power step a cycle at most, so its 16 steps
of a pass (8 beams in each polarization) fit at every ``BEAMS``. The
serializer sends its 8 x ``BEAMS`` metrics in as many cycles, at most 24,
so it is empty when the next pass loads it. At ``BEAMS`` = 3 its 24
entries fill the pass exactly, and a load takes precedence over a shift in
the same cycle.

The phases of one report alone were measured at the built setting
(``BEAMS`` = 1, four points, N3 = 13, L = 4, rank 2, Mv = 4) in the
``workload`` bench run, as given below. Gram terms are issued between the
eigen steps, so their row counts the array cycles spent on them, and the
two pipeline drains are gathered in the last row.

=========================  ==================================================  ======
Phase                      Work                                                Cycles
=========================  ==================================================  ======
Grid and beam power        3 cycles from the last beat to the first pass,      19,971
                           then 16 passes of 312 cycles for each point
Beam selection             the last point's metrics sorted, array pipeline         30
                           empty
Eigen problems             52 problems on two working sets, 567 cycles with    14,608
                           nothing issued
Gram terms                 26 issues (13 frequency units, 2 layers) of           260
                           10 point pairs each
Offsets                    hand-over to the frequency-domain passes and the         2
                           search
Frequency-domain passes    first pass 2,704, second pass 832                    3,536
Tail                       quantization 209, packing 270, crossing 13             492
Pipeline drain             after the eigen problems 16, after the second           31
                           frequency-domain pass 15
Total                      last input beat to last report beat                 38,930
=========================  ==================================================  ======

The search reads the Gram terms back, forms the point strengths and offsets
and scores the candidates. It starts with the first frequency-domain pass
and ends 1,184 cycles later, before the passes do at every ``BEAMS``, so the
offsets add only the hand-over to the latency. At ``BEAMS`` = 2 and 3 a
point takes 8 and 6 passes, so the grid row falls to 9,987 and 7,491
cycles, and the eigen problems, the Gram terms and the frequency-domain
passes also shorten. A report alone then measures 20,481 to 20,484 and
17,403 to 17,405 cycles. The spread, also 38,928 to 38,930 cycles at
``BEAMS`` = 1, comes from the phase of the report clock at the crossing.

The latency of a report is counted in core cycles from its last input beat
to its last report beat. At the built setting it is at most 65,000 cycles
for a report whose last beat arrives when at most 26,000 cycles of the
previous report's array work remain. This minimum report interval is a
fixed figure, set as 65,000 less the worst latency of a report alone
(38,930 cycles), rounded down to a multiple of 100 cycles. The
``workload`` bench run releases each last beat with exactly 26,000 cycles
of the previous report's array work left and measures a worst latency of
64,926 cycles. A source that sends each report at its first chance sees
78,948 cycles at the built setting. At ``BEAMS`` = 2 and 3 a report's
array work (19,994 and 16,916 cycles) is shorter than the interval, so
every last beat goes in at its first chance, and the run measures 40,395
and 33,829 cycles. At ``BEAMS`` = 2 the requirement of 65,000 cycles from
the last input beat applies at first chance, and the bench holds the
figure to it there.

3.3 Result banks and report release
-----------------------------------

A processed report holds its point's frequency-domain bank (coefficients,
then codes) and its report context until its last word has been written to
the report FIFO. A report is sent only when a request is pending
(``sb_report_req``). The next report's frequency-domain phase waits while
the previous report is requested and not yet sent. If it is not requested
when the next report reaches its frequency-domain phase, the older report
is discarded and counted in ``DROPS``. A long ``rpt_ready`` stall so holds
the array, then the ingest, and never overwrites an unsent report.

4 Clocks, resets and modes
==========================

4.1 Clocks
----------

The clocks are listed below.

=========  ==========  ==============  ========================================
Clock      Port        Period          Domain
=========  ==========  ==============  ========================================
clk        clk         0.667 ns        Everything but the report output side
clk_rpt    clk_rpt     2.034 ns        FIFO read side, ``rpt_*`` registers
shift      both        5.0 ns          Scan shift, every chain
=========  ==========  ==============  ========================================

The two functional clocks are asynchronous. The only data crossing is
``csi_rpt_fifo`` (Gray pointers, two-flop synchronizers). The reset states
and the reply acknowledge cross through ``csi_sync``.

4.2 Resets
----------

``rst_n`` resets the core domain and ``rst_rpt_n`` the report domain, both
active low. Each enters ``csi_reset_sync``, a chain of two synchronizer
flops and a third stage, so that both assertion and release are
synchronous to the domain's clock. The second stage clears the port
registers (``chn_ready``, ``rpt_valid``), and the third stage resets the
logic behind them one cycle later. A port therefore changes only on its
own clock edge and never accepts a transfer while the logic behind it is in
reset. Past the synchronizer every register resets synchronously, because
ASAP7's scan flops have no reset pin, and every ``csi_clock_gate`` is
forced open while its domain's reset is asserted. The exception is the 40
macro clock gates in the memory wrappers, which follow the macro's chip
enable alone.

Counting rising ``clk`` edges from the release of ``rst_n``, a strobe on
``sb_slot`` or ``sb_report_req`` at the first two edges is ignored and one
at the third is taken. ``chn_ready`` is 1 from the fourth edge, so the first
beat can move at the fifth. Each figure can be one edge later, because the
first synchronizer stage may miss the edge nearest the release.

Each domain also sees the other's reset through a ``csi_sync``.

* A core reset alone clears the ingest, the array, both halves and the
  packer. The report side closes a report that is open on ``rpt_*`` with one
  abort word carrying ``rpt_last``, then drops every other word in the
  FIFO. The FIFO write pointer is not cleared by the core reset, so the
  report side never sees a pointer move that the reset caused. Every read
  reply that has not been sent is dropped, so a read taken shortly before
  ``rst_n`` falls can lose its reply.
* A report reset alone drops the words in the FIFO and the rest of the
  report being sent, which counts in ``DROPS``. A report packed while the
  report side is in reset is dropped and counted in ``DROPS`` in the same
  way. A read reply is kept in the
  packer until the report side has sent it, and is sent again after a
  report reset that flushed it.
* Both resets together return the block to its reset state.

Each reset must be held low for at least 8 ``clk`` cycles and 4 ``clk_rpt``
cycles, whichever is longer (8.2 ns in function mode). This covers two
synchronizer stages, the port stage and the logic stage in its own domain,
the gate enable, and two synchronizer stages and the flush stage of the
other domain. The two sides leave reset up to 4 ``clk`` cycles or 3
``clk_rpt`` cycles apart.

4.3 Modes
---------

In ``func`` both clocks run at their periods. In ``shift``, ``scan_en`` and
``test_mode`` are 1 and both clocks run at 5.0 ns. All flops are scan flops.
Chains never cross a clock domain: seven core chains and one report chain,
on ``scan_in[7:0]`` and ``scan_out[7:0]``, and no chain ends on a
synchronizer's first stage. Every clock gate is an ``ICGx*`` cell behind
``csi_clock_gate``, with its test enable on ``scan_en``, except the 40
macro clock gates, which have no test enable and follow the macro's chip
enable alone. Gating is by unit and by lane slot.

5 Floorplan
===========

The outline is the die, 1.6 times as wide as it is high, and it is fixed
at RTL freeze for 57% planned utilization. It was set at the second RTL
freeze (commit dc1a652), and the third freeze (commit ae7f4bb) keeps it.
Planned utilization is one count, used for both revisions and in every
document: the project's utilization script on revision A's grid stage, which
holds the synthesized cells before the scan swap, the taps and the macros,
over the core. It is the basis because it holds the taps that the macro
field really leaves, and any later run can measure it again on the same
stage. The floorplan stage of release 1.1 estimated the taps instead and
overcounted them by 61 um2, which gave its 59.69% where this count gives
59.56%.

The count for the netlist of the third freeze is 15,871.5 um2 of cells,
12,991.4 um2 of macros and 277.6 um2 of taps (9,520 at 661 rows), 29,140.5
um2 in all (29,203.1 um2 at the second freeze). The
floorplan stage tries one outline a row, each with its macro field and taps,
with the die 1.6 times its height to the nearest site after the 1.08 um core
margins, and keeps the outline nearest 57.0%. It takes no outline as a
ceiling. The outlines of the two releases are given below.

=========================  ========================  ========================
Figure                     Release 1.1               Release 2.0
=========================  ========================  ========================
Rows x sites               648 x 5,188               661 x 5,312
Core (um)                  280.152 x 174.960         286.848 x 178.470
Die (um)                   282.312 x 177.120         289.008 x 180.630
Die area (um2)             50,003.1                  52,203.5
Die aspect                 1.594                     1.600
Planned utilization        59.56%                    57.04%
=========================  ========================  ========================

The third freeze's count gives the same outline as release 2.0's, at
56.92%.

Revision A's sign-off configuration holds the die between 52,042 and
52,223 um2, the areas of a 1.6 to 1 die that plans the third freeze's count
at 57.1% and 56.9%. The floorplan check fails when the planned utilization lies outside
56.9% to 57.1% or the die is more than one row off 1.6 to 1, and it fails on
release 1.1's outline on all three counts.

* The north band holds the 16 half-0 channel banks and the south band the 16
  half-1 banks, flush with the north and south core edges and starting at the
  west edge. From west to east each band holds points 0 to 3, each as two
  facing pairs (antennas 0 and 1, then 2 and 3) with a 9 um channel, and ends
  with one facing pair of beam-domain banks (points 0 and 1 north, 2 and 3
  south). A band is 9 x 25.72 = 231.5 um wide.
* Macros are in R0 or MY only, so that their M4 pins face a channel.
* Each pair channel holds its banks' write and read registers and that
  point's share of the distribution and read pipeline.
* The west end of the centre band holds the ``chn_*`` pin registers, skid
  buffer and parser, with the search unit east of them. The centre band
  holds the write distribution, the read multiplexers and the MAC array at
  mid-width, with the sorter and the four ``fakeram7_64x28`` banks east of
  the array.
* The strip east of the bands holds the rest of the report path. Its west
  half holds the quantizer, beside its frequency-domain banks. Its east half
  holds the packer, ``csi_rpt_fifo`` with the ``rpt_*`` registers and the
  report reset synchronizer, level with the ``rpt_*`` pins.
* West pins lie inside revision B's centre band, on M4 and M6. East pins
  (``rpt_*`` and ``clk_rpt``) lie below 85% of the base core height. North
  pins are the ``sb_*`` sideband alone, east of the north band. South pins
  are the clock, both resets and scan. ``clk``, ``rst_n``, ``scan_en`` and
  ``test_mode`` lie near mid-width over pair channel 5, where the clock root
  is. Each core chain's ``scan_in`` and ``scan_out`` share one pair channel
  (chains 0 to 3 over channels 1 to 4, chains 4 to 6 over channels 6 to 8),
  and ``scan_in[7]``, ``rst_rpt_n`` and ``scan_out[7]`` lie east of the
  south band, below the report region. The first and last flops of every
  chain are placed within 10 um of its ``scan_in`` and ``scan_out`` pins
  (Manhattan distance from cell centre to pin centre).

Signals route on M1 to M7, and M8 and M9 carry power. The grid has rails on
M1 and M2, straps on M5 to M7 and wide M8 and M9 straps, fed from bumps
50 um apart in one row centred on each macro band. Each bump feeds the M9
straps of its net that pass under its 16 um pad.

The centre band lies far from both bump rows, so the drop is set by
how well the grid carries current north and south. The grid in the table
below meets the 3% limit with the macros at their planned powers (1.5 mW
for each ``fakeram7_256x32`` and 0.5 mW for each ``fakeram7_64x28``, 56 mW
in all) and up to 162.2 mW of further power spread over the core (VSS; VDD
carries 207.3 mW), by the grid stage's drop analysis on the outline above.
That 162 mW is the logic power budget, and it also covers the macros' own
clock and access power beyond the planned figures. On the outline of the
first freeze the same grid carried 173 mW. Every macro clock is gated by its chip
enable, so an idle macro draws no clock power.

=====  ===========  ============  ======================================
Layer  Width (um)   Pitch (um)    Use
=====  ===========  ============  ======================================
M1     0.018        row           rails
M2     0.018        row           rails
M5     0.120        4.05          vertical straps, one pair a pitch
M6     0.288        5.4           horizontal straps
M7     0.544        10.8          vertical straps
M8     1.800        5.6           horizontal straps, power only
M9     1.800        5.6           vertical straps, power only
=====  ===========  ============  ======================================

5.1 Revision B
--------------

Revision B takes a full-width strip off the north edge, so that the same
count as revision A's (29,140.5 um2 of cells, taps and macros on revision
A's grid stage) fills 64% of the core. The strip is whole rows: 588 of 661
rows stay, 73 rows (19.71 um) come off, and the core is 286.848 x
158.760 um in a die of 289.008 x 160.920 um (46,507.2 um2, 63.99%). At
the second freeze's count the strip was 72 rows (19.44 um, 64.02%).
Revision B's configuration holds its die between 46,428 and 46,571 um2,
the dies at revision A's width that plan the count at 64.1% and 63.9%.
Revision B keeps revision A's netlist, scan chains and port registers and
changes only buffers and cell sizes. The west, east
and south pins keep their exact coordinates, and the north pins keep their
order and x positions on the new edge.

Both macro bands keep their width and stay flush with the north and south
core edges, because the west and south pins and the sideband pins east of
the north band are fixed. The strip
therefore comes out of the centre band alone, which falls from 94.4 um to
74.7 um (21%) while the core loses 11.0%. When revision B was first placed with
revision A's floorplan compressed, the centre band held 60.0% cell density
and the regions east of the bands 60 to 65%, against 56.7% and 29 to 58% in
revision A, while the pair channels were 41% full (on the outline of the
first freeze). The first routed trial missed setup by 24 ps and
overflowed 1,774 global-route edges.

The frequency-domain banks are therefore taken out of the centre band.
In revision A they stand as a 42 um column at the east end of the band, which
in revision B would leave 15 um passages above and below it between the
array and the quantizer, search and packer. Each point's bank now lies
against the band that holds its beam-domain bank. Points 0 and 1 abut the
north band from below. Points 2 and 3 stand one halo (1.08 um) above the
south band, because the small banks' lowest pins lie at their bottom edge
and the router met the band banks there when they abutted. Each is centred under
the seam between two bank pairs (pairs 6 and 7, and pairs 7 and 8), where
no pair channel opens into the centre band. The centre band is then free
over its whole height from the MAC array to the east region, and the banks
lie between the sorter and the quantizer that writes them.

The macro positions are given below, as lower left corners.

========================  ======  ==================  =======  ======
Macros                    Points  x (um)              y (um)   Orient
========================  ======  ==================  =======  ======
North band, half 0        0 to 3  1.080 by pairs      117.840  MY, R0
South band, half 1        0 to 3  1.080 by pairs      1.104    MY, R0
Beam-domain, north        0, 1    206.840             117.840  MY, R0
Beam-domain, south        2, 3    206.840             1.104    MY, R0
Frequency-domain, north   0, 1    173.826, 199.530    111.840  R0
Frequency-domain, south   2, 3    173.826, 199.530    44.208   R0
========================  ======  ==================  =======  ======

The band pairs step by 25.72 um from the west core edge, as in revision A.
The y positions are those of the 588-row core.

Revision A's clock tree, scan_en tree, hold and repair buffers are removed
at the new outline, and all cells are placed again with a target density of
0.62, against 0.65 in revision A, so that the logic spreads into the pair
channels and the east corners before the centre band fills. On the outline
of the second freeze that filled the pair channels to 48%, against 27% to
32% in revision A, and global routing overflowed at the bank edges in them,
so global placement puts a partial blockage of 55% over each pair channel,
removed before legalization. The placer counts a blockage's density on top
of its own target, which it raises to about 0.70 outside the regions, so
the channels end 31% full, within revision A's range (a blockage of 40%
left them 24% full). The centre band is then 65% full and the corners east
of the bands 70%, against 57% and 36% in revision A. The clock tree,
the scan_en tree and the repairs are then built again as in revision A.

The tree and the repairs after placement add about 9% to the placed cells'
area, and with placement filling the routes to capacity they left single
gcell edges a track over at global route. Revision B's placement therefore
aims its routes at 90% of capacity. Its repairs at the tree stage and at
global route keep only buffering and sizing, and may spend twice the area
of revision A's for the same share of the period. On the netlist of
release 2.1 the tree stage's repair at revision A's price stopped at
-49.7 ps with half the cells' area free (trial B13a), so the tree stage
takes the doubled price as well. Frozen logic leaves revision B's deep
cones (the search's dot products, the quantizer's amplitude code) to
sizing alone, so its setup repairs at the tree stage and at global route
may take SLVT cells, as the ECO of both revisions does, and its recovery
turns back those that the final timing does not need. Revision B starts
from revision A's cells as revision A's ECO left them: the outline undoes
every swap of revision A's recovery. Each frequency-domain bank brings its
signal pins onto M4 along its 6 um west edge, which stands a micron east
of a pair channel's mouth, and trials left one gcell edge over at the
south bank of point 3, at its pin face (B13b) or its north-west corner
(B13a, and B13e with the face alone kept free). A box reaching 4 um on
either side of each bank's pin face and 4 um past both ends is therefore
kept free of cells through global placement.
Revision B pads shift paths to the 5 ps of revision A's shift stage and
gives the chain heads alone, which take ``scan_in`` from the pins, 15 ps
more.

The grid is that of revision A. Its bump rows stay centred on the two macro
bands, so the north row moves down with the north band by the 19.71 um
strip, to a centre at 138.84 um (points at 130.84, 138.84 and 146.84 um).
The grid-stage drop analysis leaves 150.3 mW of logic power within the 3%
limit on revision B (VSS, against 162.2 mW on revision A), which is
revision B's logic power budget.

5.2 Unit placement
------------------

The nets between the units follow the data flow. They were counted on
layout A8 by the project's unit report, which follows nets through the
buffers and inverters that the flow and synthesis add and leaves out clock,
scan and nets that reach more than eight units. The largest counts of the
back end are listed below.

====================  ====================  ====  ==========================================
Unit                  Unit                  Nets  Signals
====================  ====================  ====  ==========================================
``u_packer``          ``u_rpt_fifo``        454   FIFO write data, space and report state
``u_chan_store``      ``u_search``          267   search read of the channel banks
``u_mac_array``       ``u_packer``          177   selected beams and bases
``u_packer``          ``u_regs``            104   register read reply, drop and report counts
``u_rpt_fifo``        ``rpt_*`` pins        67    report stream
``u_packer``          ``u_quantizer``       64    strongest coefficients, code read port
``u_packer``          ``u_search``          57    search result
``u_mac_array``       ``u_quantizer``       37    frequency-domain bank writes
``u_quantizer``       ``u_search``          1     none of the data path
====================  ====================  ====  ==========================================

The search therefore takes no data from the quantizer. It reads the
channel banks at 512 bits a cycle and passes 57 bits on, so it belongs by
the bank field and not east of the bands, where the read bus would cross
the die. It lies in the centre band between the ingest and the MAC array.
The quantizer and the packer take their data from the east end of the
array, and the packer feeds the report FIFO, whose read side drives the
east pins. The packer, the FIFO and the report registers are therefore kept
together at the east edge, and the quantizer between them and its banks.
The register read reply and the search result (161 nets) then cross the
die to the packer. The search result is register to register. The reply
starts at the ingest's address register and passes the register file's
read multiplexer, about eight levels of logic, on its way across.

Global placement holds each of these units in a region of its own. Each
region is sized to hold its cells at the
revision's placement target (0.65 in revision A, 0.62 in revision B), so
that the placer meets its target inside the region and the rest of the
core keeps its own density. Each is derived from the floorplan in both
revisions. Logic at the top level joins a region only when every cell it
connects to lies in that region, and the frequency-domain bank wrappers
stay free, by their banks.

The placer keeps other cells out of a region only by counting the region as
full, so cells that their nets pull in stay there until the placement's
density overflow falls. At the placer's default end of 10% overflow, 391
free cells of A9 lay inside the regions and legalization moved them up to
25.7 um, which cost 60 ps of setup. Both placements of each revision
therefore run to 2% overflow, and the free cells that placement and repair
leave inside a region then join it. In revision A a cell joins only when
all that it connects to lies in the region too, so that no cone is split
across the edge. In revision B every free cell inside joins, because the
narrower rule left free the search cells that also reach a cell outside,
and legalization moved them to the edge (placed setup -110.8 ps against
-22.8 ps). Revision A keeps the narrower rule because its layout closed with
it, while with every cell joined its tree stage ended at -84.2 ps against
-26.9 ps from the same placed slack (+14.2 and +14.1 ps), a spread that
comes from repair and not from placement.

=========  ==============================================  ==========================================
Region     Members                                         Box
=========  ==============================================  ==========================================
report     ``u_packer``, ``u_rpt_fifo``, ``u_rst_rpt``     east half of the strip east of the bands,
                                                           centred on the ``rpt_*`` pins
quantize   ``u_quantizer``                                 west half of that strip, centred likewise
search     ``u_search``                                    centre band, from 16 um east of the west
                                                           core edge
=========  ==============================================  ==========================================

5.3 Clock trees
---------------

The ``clk`` tree is rooted at the ``clk`` pin on the south edge, over pair
channel 5, and drives the 23,046 register clock pins and the clock gates of
the 40 banks. The ``clk_rpt`` tree is rooted at its pin on the east edge and
drives the 95 registers of the report domain. Both are built in the clock
tree stage from the placed database. Insertion below is taken midway
between the early and the late arrival of a rising edge with the derates
off, which is how the tree stage aims its leaves.

The pin drives one wire north through pair channel 5 to the root buffer
(BUFx24), which the tree builder places at the centroid of the sinks in the
centre band. The root splits the tree into west and east halves, which
branch along the centre band and turn north and south into the pair
channels and east into the report region. The tree is built from BUFx8,
BUFx12 and BUFx16f. BUFx4 is not used, because on A9 a BUFx4 branch that
drove nine or ten buffers cost 55 to 70 ps a stage and made the late tail
of the array and the search. A leaf drives at most 24 registers within
30 um, and most registers lie behind one unit or slot clock gate. The tree
builder is given a skew bound of 40 ps, which it meets by delaying the early
branches.

Two kinds of sink are skewed on purpose, and no other sink is tuned.

* Each bank is aimed 25 ps ahead of the mean of the registers. The banks
  hold their inputs 50 ps past the clock and their write paths have
  hundreds of picoseconds to spare, so the lead saves hold buffers on about
  1,600 bank inputs and helps the read paths. A bank's clock gate leaves the
  tree and gets a leaf of its own beside the buffer that feeds it. The feed
  (the parent net of the nearest register leaf or one of the four nets above
  it) and the leaf size are those that bring the macro clock pin nearest its
  aim at every corner. On A9 the leaves were judged by the slew behind the
  bank's gate, which no leaf could change, so every bank ran 21 to 74 ps late
  and the tree stage added 14,110 hold buffers.
* The port registers of each interface get leaves of their own, at most 16
  registers within 20 um, tuned in the same way to their clock's mean, which
  the port budgets count from.

A register that still misses setup after repair at global route or in the
ECO takes its clock through one more buffer when its outputs have 25 ps to
spare and its inputs 15 ps of hold. Port registers never do.

The sink groups, the plan's window for each about the mean of its clock's
registers and its skew bound at the slow and fast corners are listed
below, with what layouts A10 and B12 reach (``make clock-groups``,
``make revb-clock-groups``, extracted parasitics, derates off). The
windows come from the tree-stage trials on A9's placement. The register
means of A10 are 274.7 ps at slow and 167.5 ps at fast for ``clk``, and
129.9 ps and 77.5 ps for ``clk_rpt``; those of B12 are 282.3, 170.7, 132.1
and 78.7 ps.

=============================  ======  =================  ===========  =================  ===========  ===========  ===========
Group                          Sinks   Plan, SS (ps)      A10, SS      Plan, FF (ps)      A10, FF      B12, SS      B12, FF
=============================  ======  =================  ===========  =================  ===========  ===========  ===========
``clk`` registers              23,046  skew 45            57.5         skew 35            40.1         61.2         39.1
``chn_*`` port registers       131     -15 to +15         -12 to +2    -10 to +10         -10 to +2    -7 to +3     -5 to +1
``sb_*`` port registers        10      -10 to +10         -3 to +1     -10 to +10         -5 to -3     -6 to +2     -2 to +2
Channel banks                  32      -35 to -10         -54 to +50   -30 to -10         -35 to +24   -53 to -5    -41 to -5
Frequency-domain banks         4       -35 to -10         -32 to -29   -30 to -10         -30 to -26   -39 to -35   -33 to -29
Beam-domain banks              4       -15 to +25         -29 to +58   -15 to +15         -25 to +29   -27 to -23   -20 to -19
MAC array                      13,647  -15 to +35         -15 to +33   -15 to +25         -9 to +16    -15 to +33   -12 to +23
Search                         3,599   -15 to +35         -15 to +43   -15 to +25         -9 to +30    -16 to +42   -12 to +24
Channel store                  3,086   -15 to +35         -8 to +24    -15 to +25         -8 to +17    -14 to +31   -9 to +22
Quantizer, packer, FIFO        2,098   -15 to +35         -10 to +27   -15 to +25         -9 to +18    -12 to +45   -5 to +27
``clk_rpt`` registers          95      skew 15            13.8         skew 12            8.3          16.0         9.4
``rpt_*`` port registers       73      -10 to +10         -3 to +3     -8 to +8           -2 to +2     -3 to +2     -2 to +1
=============================  ======  =================  ===========  =================  ===========  ===========  ===========

The port registers, the array, the channel store, the report units, the
frequency-domain banks and the report clock meet the plan. Three groups
miss it on A10. The channel and beam-domain banks spread from 54 ps ahead
to 58 ps behind the mean, because the bank leaves of the north band and
the pair channels find no tree net near them early enough, and 22 of them
end more than 30 ps off their aim. The late banks' inputs are then held by
buffers. The search reaches 43 ps behind the mean at slow, against 35, and
with it the register skew is 57.5 ps against 45. A branch of its own for
each band would give the banks their lead, and it was not tried.

On B12 every bank leads the registers, but the channel banks spread from
53 to 5 ps ahead at slow against 35 to 10, the frequency-domain banks lead
by up to 4 ps more than the plan allows and the beam-domain banks by up to
12 ps more. The search (+42 ps) and the report units (+45 ps at slow,
+27 ps at fast) end late, so the register skew is 61.2 ps at slow and
39.1 ps at fast against 45 and 35, and ``clk_rpt`` reaches 16.0 ps against
15 at slow. The port registers, the array and the channel store meet the
plan.

Release 2.1's layouts A12 and B14 (third freeze) were judged against the
same windows. On A12 the ``clk`` register skew is 41.1 ps at slow and
32.4 ps at fast, within the plan, and the means are 268.3 and 162.5 ps.
The channel banks spread from 39 ps ahead to 25 ps behind at slow, the
beam-domain banks lead by 20 to 31 ps against at most 15, and the array's
earliest register is 17 ps ahead against 15. Every other group meets the
plan. On B14 the register skew is 51.6 ps at slow and 44.4 ps at fast,
because the channel banks spread from 47 ps ahead to 46 ps behind and a
beam-domain bank and the search end late (+68 and +36 ps at slow), and
the frequency-domain banks lead by 2 ps more than the plan allows at fast.
The port registers, the array, the channel store, the report units and
the report clock meet it.

The mean insertion stays near 300 ps at the slow corner, 45% of the period.
The branches are placed at the centroids of their sinks, and a register's
clock path is 1.4 to 1.9 times the distance from the pin. Without the skew
bound the tree reaches the registers about 30 ps sooner, but then no feed
is early enough to put the banks ahead of the registers. A shorter tree
needs a trunk placed along the centre band and the pair channels.

Release 2.1 tried such a trunk: a root at the pin, a head on the centre
band's axis and one tap at each pair channel and one for the report
region, with the tree builder below the taps and every gated net, and
the large gates fed from the trunk. A trunk stage costs 38 to 45 ps at
the slow corner with its wire, the builder's separate trees below the
taps did not balance, and the array gate's own tree leaves about 265 ps
as a floor for the mean. The best trial reached 270.8 ps of mean and
60.2 ps of skew at slow on A10's placement, against 278.0 and 45.0 ps for
this tree measured the same way, so release 2.1 keeps this tree and the
plan's target of at most 240 ps of mean insertion stands missed (run
record "Runs A11 and B13: Power and Area Recovery", sections 4 and 5,
which give every group of A11 and B13 at the slow and fast corners).

5.4 Hold repair and the flow's margins
--------------------------------------

The SDC's hold uncertainty of 8 ps is the specification's margin, and a
sign-off hold slack of 0 or more meets it. The flow's own hold margins
cover only what its estimates read above sign-off. They were set from the
flow's fast-corner slack beside sign-off's own per-endpoint report at the
200 worst hold ends of A10 and B12 (run record "Layouts A10 and B12:
Added Cells, Power and the Flow's Margins", section 5), as listed below.

================  ==================================  ========  ===========
Stage             Flow above sign-off, A10 / B12       Margin    Before
================  ==================================  ========  ===========
Tree              4.5 / 3.6 ps (95th percentile)       5.0 ps    5 ps
Shift             as the tree stage                    5.0 ps    5 / 10 ps
Global route      4.0 / 5.4 ps (95th percentile)       5.5 ps    5 ps
ECO, routed       2.0 / 3.2 ps (largest)               3.5 ps    4 ps
Recovery          as the ECO                           3.5 ps    -
================  ==================================  ========  ===========

Hold repair takes the RVT delay cells ``HB1xp67`` to ``HB4xp67`` and the
RVT ``BUFx2`` alone. An ``HB4xp67`` in RVT gives about 34 ps at the fast
corner for 0.102 um2, where an LVT ``BUFx2`` gives about 11 ps for
0.073 um2, at a tenth of its leakage. Every other repair keeps to LVT, so
RVT cells come from hold repair and from the threshold recovery alone.

5.5 Threshold recovery
----------------------

After the timing ECO, a recovery stage on the routed database swaps
SLVT cells to LVT and then LVT cells to RVT. A swap keeps the footprint
and the pins, so no wire changes. A cell is swapped one step where its
worst path keeps 10 ps of setup at the slow corner and 3.5 ps of hold at
the fast corner in function mode, and where its worst shift-mode setup
slack before the swap is at least 200 ps. That floor only sorts out the
cells of tight shift paths: an LVT to RVT step slows a cell by up to 43%
at the slow corner in the kit's tables, so the shift check after the
recovery is the guard. An RVT register needs up to 24.5 ps more hold at
the fast corner, so a register whose shift hold is lower than its
function hold must keep that much more. Cells are taken in bands of
falling setup headroom (320 ps down to 5 ps); after each band, swaps on
paths that fell below a margin are given back, largest delay first.

Clock buffers, clock gates, the tuned bank and port leaves and dont_touch
cells keep their flavour, because their delay moves every sink below
them. The port registers keep theirs, because their arcs are handed to
the top. XOR2 and XNOR2 stay LVT: the kit's fast RVT view of them has
arcs that its slow view lacks, which a session of three corners drops,
so the flow's fast hold through them would read optimistic.

The ECO sessions read the function-mode SDC alone, and the shift reset
bypass failed after function-mode changes before (B7 by 4.6 ps, B12 at
-19.7 ps before its shift patch). So a shift check follows the recovery
on both revisions. It times scan shift on the recovered database, gives
back recovered cells on any path that misses, and repairs and routes
again only if that is not enough, to 3.5 ps of hold as well.
