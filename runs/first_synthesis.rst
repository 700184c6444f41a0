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
block is built at ``BEAMS`` = 1 from commit d703491 on. An earlier version
of this record gave 102,198 in this sentence, which the table does not
support.

The cells and flops by unit are given below. The unit rows add up to
133,884 and 102,113, 11 and 9 cells short of the totals. The rows leave out
the two reset synchronizers (``u_rst_core`` and ``u_rst_rpt``), which is
the likely difference. Those netlists were not kept, so this cannot be
checked again.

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
The goal stood open in the pending list until the array was rebuilt
(section 4).

4 Second synthesis
==================

The grid phase was rebuilt at commit dc1a652 to form all eight b2 beams of
a b1 from three four-port sums (Tortona-CSI Specification, section 3.2),
and the writes that nothing read were removed. The synthesis of that RTL at
``BEAMS`` = 1 is given below by unit (``scripts/netlist_stats.py`` on the
netlist of ``make synth``).

==============  ==========  ========
Unit            Cells B=1   Flops
==============  ==========  ========
u_mac_array     76,869      13,647
u_search        13,327      3,599
u_chan_store    8,555       3,086
u_quantizer     7,585       1,095
u_rpt_fifo      2,468       642
u_packer        1,192       453
top             1,011       0
u_ingest        998         467
u_regs          375         90
u_ctrl          169         56
u_rst_rpt       10          3
u_rst_core      10          3
Total           112,569     23,141
==============  ==========  ========

The array grew by about 8,900 cells over the first synthesis: eight
squarers per slot, the power shift register and the metric adders came in,
the registers that cut the deepest cones added stages, and the beam-power
and effective-channel write paths went out. ``BEAMS`` = 1 stays the
setting nearest the planned 80,000 placed instances. ``BEAMS`` = 2 and 3
were not synthesized again. A full report now takes 38,930 cycles alone at
``BEAMS`` = 1 (bench run ``workload``).
