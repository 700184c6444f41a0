.. ==========================================================================
.. first_synthesis.rst  Trial synthesis and the choice of BEAMS
.. ==========================================================================

=====================================
Run A1: Trial Synthesis and BEAMS
=====================================

1 Result
========

The first full synthesis at the slow corner (commit 07dab49, run A1-b2)
gave 133,895 cells at ``BEAMS`` = 2, and the placed design held 146,316 cells
and 9,914 taps at 62.3% utilization. The plan counted about 80,000 placed
instances, and sign-off fits about 110,000 synthesized cells in one level on
ASAP7. The same RTL at ``BEAMS`` = 1 (run A1-b1) gave 102,198 cells, so the
block is built at ``BEAMS`` = 1 from commit d703491 on.

The cells and flops by unit are given below.

==============  ==========  ========  ==========  ========
Unit            Cells B=2   Flops     Cells B=1   Flops
==============  ==========  ========  ==========  ========
u_mac_array     99,687      14,900    67,937      11,668
u_search        13,393      3,599     13,204      3,599
u_chan_store    8,138       3,086     8,355       3,086
u_quantizer     6,976       869       6,975       869
u_rpt_fifo      2,161       642       2,056       642
u_packer        1,130       453       1,147       453
u_ingest        978         467       965         467
top             858         0         903         0
u_regs          377         90        383         90
u_ctrl          186         56        188         56
Total           133,895     24,168    102,122     20,936
==============  ==========  ========  ==========  ========

2 Cause
=======

The array is the bulk at either size. Each beam slot adds about 31,700
cells (four lanes with their multipliers, squarers and the antenna adder),
and the shared part, the two eigen working sets with their covariance and
vector registers, the normalizer and the sequencer, holds about 36,000
cells and 9,000 flops. The plan's estimate of 15,000 um2 of cells held for
area (14,505 um2 at ``BEAMS`` = 1) but not for the count, because most of the
cells are small gates of the multipliers and the working-set multiplexers.
The flop count per unit stands against the plan's first review finding:
only one (point, FU) problem per working set is held, so no unit holds the
selected-beam coefficients of a whole point.

3 Consequence
=============

At ``BEAMS`` = 1 the workload measures 125,443 cycles per full report (bench
run ``workload``), against the 65,000-cycle goal stated for ``BEAMS`` = 2.
The goal stays open in the pending list. A leaner array that brings
``BEAMS`` = 2 under the sign-off size is the way to close it.
