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
ASAP7. The same RTL at ``BEAMS`` = 1 (run A1-b1) gave 102,122 cells, so the
block is built at ``BEAMS`` = 1 from commit d703491 on. This record gave
102,198 for that run at first, a figure that the table below does not
support.

The cells and flops by unit are given below. The totals are the total line
of the unit report (``scripts/netlist_stats.py``), which counts every cell
but the macros. The rows leave out the two reset synchronizers
(``u_rst_core`` and ``u_rst_rpt``), so they add up to 133,884 and 102,113
cells, 11 and 9 short of the totals, and to 24,162 and 20,930 flops, 6
short in both. The flop difference is exactly the three flops of each
synchronizer in the RTL. The cell difference cannot be checked, because the
netlists of run A1 were not kept. The synchronizers hold 10 cells each in
the second synthesis, where their bypass cells are kept as written.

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

At ``BEAMS`` = 1 the workload measured 125,443 cycles per full report (bench
run ``workload``), against the 65,000-cycle goal. The goal stood open in the
pending list until the grid phase was rebuilt (section 4).

4 Second synthesis
==================

Commit dc1a652 rebuilt the grid phase to form all eight b2 beams of a b1
from three four-port sums (Tortona-CSI Specification, section 3.2). It also
registered the deepest cones of layout A7 and removed the beam-power and
effective-channel writes, which nothing read. That RTL was synthesized by
``make synth`` at ``BEAMS`` = 1 for the flow, and at 2 and 3 in a separate
output folder for this comparison. The cells and flops by unit are given
below, with the same unit report as in section 1.

==============  ========  ======  ========  ======  ========  ======
Unit            Cells     Flops   Cells     Flops   Cells     Flops
                B=1       B=1     B=2       B=2     B=3       B=3
==============  ========  ======  ========  ======  ========  ======
u_mac_array     76,869    13,647  115,942   18,174  166,271   22,677
u_search        13,327    3,599   13,327    3,599   13,378    3,599
u_chan_store    8,555     3,086   8,426     3,086   8,652     3,086
u_quantizer     7,585     1,095   7,604     1,095   7,702     1,095
u_rpt_fifo      2,468     642     2,497     642     2,489     642
u_packer        1,192     453     1,208     453     1,135     453
top             1,011     0       953       0       1,063     0
u_ingest        998       467     985       467     999       467
u_regs          375       90      393       90      411       90
u_ctrl          169       56      162       56      159       56
u_rst_rpt       10        3       10        3       10        3
u_rst_core      10        3       10        3       10        3
Total           112,569   23,141  151,517   27,668  202,279   32,171
==============  ========  ======  ========  ======  ========  ======

At ``BEAMS`` = 1 the array grew from 67,937 to 76,869 cells (8,932 more)
and from 11,668 to 13,647 flops. The eight squarers of the slot, the
16-entry power shift register, the metric adders and the added cone
registers came in, and the removed write paths went out. The quantizer
gained 226 flops from its registered fold. Each further slot now adds
about 39,000 to 50,000 array cells, against about 31,700 in the first
synthesis. ``BEAMS`` = 1 stays the setting nearest the planned 80,000
placed instances, and a full report takes 38,930 cycles alone there (bench
run ``workload``).

The netlists at ``BEAMS`` = 2 and 3 were not placed, and their timing was
not examined.
