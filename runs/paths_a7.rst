.. ==========================================================================
.. paths_a7.rst  Worst setup endpoints of layout A7
.. ==========================================================================

=========================================
Layout A7: Worst Setup Endpoints
=========================================

1 Method
========

The final database of A7 was timed with the flow's own extraction of the
ECO stage at the slow corner alone, in function mode, with the corner
libraries and derates of the flow and the clocks propagated. The SDC was
read after the parasitics, as the sign-off command reads it, so that the
port budgets count from the routed mean clock arrival. One path was taken
for each endpoint over all path groups. The script is
``scripts/worst_paths.tcl``, run as a flow stage with ``PATHS_DB``,
``PATHS_SPEF`` and ``PATHS_FILE`` set.

Launch latency is the late arrival at the launch register's clock pin and
capture latency the early arrival at the capture register's clock pin, as
the setup check uses them. The mean latency of the register tree, midway
between early and late, is 272.8 ps for ``clk`` and 96.1 ps for
``clk_rpt``. The column "at mean" gives the slack that the path would have
if its capture register were clocked at that mean. Stages are the cells
between the two registers, buffers included.

2 Result
========

The worst setup slack is +2.9 ps with no failing endpoint, and the 30 worst
endpoints lie between +2.9 and +4.0 ps. This is a wall of paths that repair
pushed just past its margin, not a few outliers. The 22 worst endpoints are
given below (latencies in ps, SLVT as a share of the stages).

====  =======  =======  ======  ====  ======  =======  ==================================================
Rank  Slack    At mean  Stages  SLVT  Launch  Capture  Endpoint (start)
====  =======  =======  ======  ====  ======  =======  ==================================================
1     +2.9     +5.2     17      6%    291.1   250.3    lane[0] ``pp_ii_lo[18]`` (``op_b_i[2]``)
2     +3.0     +8.2     18      44%   287.1   248.0    quantizer ``g_fd[1].square_q[26]`` (``lane_coef[0]``)
3     +3.2     +5.4     17      12%   290.8   250.8    lane[2] ``pp_ii_hi[23]`` (``op_b_i[11]``)
4     +3.2     +15.0    15      7%    287.1   242.5    quantizer ``wb_code[0][5]`` (``g_fd[0].lane_pmax[6]``)
5     +3.2     +5.4     17      12%   290.8   250.9    lane[2] ``pp_ii_hi[22]`` (``op_b_i[11]``)
6     +3.3     +1.3     16      31%   286.7   254.6    regs ``reports[15]`` (``u_rpt_fifo.u_sync_status.q[0]``)
7     +3.4     +7.3     14      21%   308.5   252.2    array bank ``g_bd[1]`` ``wd_in[25]`` (``ew_ws``)
8     +3.4     +6.9     20      25%   291.4   249.3    lane[2] ``pp_iq_lo[23]`` (``op_b_q[2]``)
9     +3.4     +6.3     19      21%   290.9   250.1    lane[2] ``pp_qq_hi[22]`` (``op_b_q[11]``)
10    +3.4     +4.4     16      38%   296.7   251.8    lane[1] ``pp_ii_hi[21]`` (``op_b_i[12]``)
11    +3.5     +5.7     17      29%   298.2   250.7    lane[1] ``pp_qi_lo[23]`` (``op_b_i[5]``)
12    +3.5     +6.5     20      35%   290.1   250.0    lane[2] ``pp_qq_hi[19]`` (``op_b_q[10]``)
13    +3.5     +5.8     18      6%    291.1   250.3    lane[0] ``pp_ii_lo[15]`` (``op_b_i[2]``)
14    +3.5     +12.2    19      37%   290.6   245.8    array ``srt_clear`` (``ser_step[2]``)
15    +3.6     +3.2     16      19%   293.4   253.4    lane[3] ``res_q[24]`` (``pp_iq_lo[11]``)
16    +3.6     +10.2    20      30%   286.3   248.1    search ``m2_dot[30]`` (``m1_low2[0]``)
17    +3.6     +6.4     16      38%   292.5   250.2    lane[2] ``pp_qq_lo[22]`` (``op_b_q[3]``)
18    +3.7     -0.3     22      64%   289.5   257.4    search ``sum_i[2][19]`` (``gram_i[2][0]``)
19    +3.7     +2.3     18      22%   294.1   253.8    lane[0] ``pp_iq_lo[15]`` (``op_b_q[1]``)
20    +3.7     +6.4     21      100%  310.1   251.7    sequencer ``cnt_gbuf[5]`` (``cnt_va[0][6]``)
21    +3.7     +3.5     19      16%   292.2   252.5    lane[0] ``pp_qq_hi[21]`` (``op_b_q[10]``)
22    +3.7     +6.3     18      28%   292.5   250.3    lane[2] ``pp_qq_lo[23]`` (``op_b_q[3]``)
====  =======  =======  ======  ====  ======  =======  ==================================================

A lane is ``u_mac_array.g_slot[0].g_lane[N].u_lane``. Only slot 0 exists at
``BEAMS`` = 1.

3 Cones
=======

The 30 endpoints fall into the cones below.

==========================================  =========  =======  ======  ==========
Cone                                        Endpoints  Worst    Stages  SLVT
==========================================  =========  =======  ======  ==========
Lane multiplier, ``op_b`` to ``pp_*``       15         +2.9     16-20   6 to 47%
Lane product sum, ``pp_*`` to ``res_*``     4          +3.6     14-17   7 to 24%
Quantizer squarer, code write-back, fold    3          +3.0     15-20   0 to 44%
Array control (sorter clear, decode)        2          +3.5     19      37 to 63%
Array bank write data from ``ew_ws``        2          +3.4     14      21%
Search dot products and sums                2          +3.6     20-22   30 to 64%
Sequencer counter ``cnt_gbuf``              1          +3.7     21      100%
Register block report count                 1          +3.3     16      31%
==========================================  =========  =======  ======  ==========

The lane multipliers hold half of the list. Their partial products run 16
to 20 stages from the ``op_b`` operand registers, mostly in LVT, so they are
limited by depth rather than by threshold. The quantizer and search cones
are of the same kind. The bank write data fans out from one enable register
(``ew_ws``) to every bit of both beam-domain banks, and the report count in
``u_regs`` takes a synchronizer output through a 16-stage increment.

The sequencer counter ``cnt_gbuf`` is the one cone that repair cannot mend.
Its 21 to 23 stages are already 90 to 100% SLVT, and it passes only because
the ECO clocks it late (section 4). It misses by 26.6 ps at global route in
the flow.

4 Late capture clocks
=====================

The ECO hung 22 endpoints on 18 extra clock buffers (``eco_skew_*``), each
of which makes the capture clock about 20 ps later than the mean. Measured
at the mean, 14 of these 22 paths fail. The worst are given below.

===========================================  =======  =======  ======  ====
Endpoint                                     Slack    At mean  Stages  SLVT
===========================================  =======  =======  ======  ====
sequencer ``cnt_gbuf[0]``                    +7.4     -15.2    23      91%
sequencer ``cnt_gbuf[2]``                    +8.0     -14.6    23      91%
sequencer ``cnt_gbuf[3]``                    +6.4     -13.8    21      90%
sequencer ``cnt_gbuf[4]``                    +11.0    -11.5    21      90%
lane[3] ``pp_ii_hi[23]``                     +17.1    -8.9     17      24%
lane[3] ``pp_iq_hi[21]``                     +16.5    -7.8     19      37%
sequencer ``cnt_gbuf[1]``                    +13.2    -7.0     22      95%
lane[2] ``res_q[23]``                        +16.9    -3.4     17      18%
===========================================  =======  =======  ======  ====

The other late-clocked paths are lane multiplier and product sum paths
(-3.2 to +1.7 ps at the mean), the quantizer squarer and lane power
(-2.2 to +6.2 ps) and three control paths (+1.8 to +9.6 ps). The real
deficit of these cones is therefore up to 15 ps, hidden by skew.

5 Notes
=======

The port path from ``chn_data[101]`` to its ``u_ingest`` register holds
eight hold buffers. Its setup slack is +6.1 ps with the SDC read after the
parasitics, +0.9 ps in the ECO stage's report and -20.6 ps when the SDC is
read before any parasitics are loaded, because the port budgets count from
a reference pin that is chosen from the latencies in force when the SDC is
read. The ECO stage reads its SDC before its parasitics, so its port slacks
are not the sign-off figures. The sign-off run S5 read +5.3 ps against the
+2.9 ps here, from its own extraction.
