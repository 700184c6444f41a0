.. ==========================================================================
.. revb_placement.rst  Revision B placement against revision A
.. ==========================================================================

=====================================
Run B1: Revision B Placement
=====================================

1 Result
========

Revision B was placed from the frozen revision A netlist (commit c240ffd,
``BEAMS`` = 1, run B1) on a core of 279.8 x 155.8 um, which is revision A's
core height times 57/64. Placement met setup at the slow corner with
+9.0 ps and hold with +7.4 ps, at 69.6% placed utilization and an SLVT share
of 12.4%. The pin comparison kept all 232 pins: west, east and south at
their exact coordinates, north in their order and x positions.

2 Region densities
==================

The plan's review found revision B's centre band 72% full while the pair
channels were 13% full. The cell area over the free area of each region,
with macros taken out, is given below for both revisions. "Bands" is the
width of the macro bands and "east" the part beyond them.

==============  ==========  ==========
Region          Rev A       Rev B
==============  ==========  ==========
North, bands    29.1%       40.8%
North, east     29.3%       60.2%
Centre, bands   56.7%       60.0%
Centre, east    58.3%       64.1%
South, bands    23.6%       41.9%
South, east     30.6%       65.3%
==============  ==========  ==========

The centre band of revision B holds 60.0%, and the pair channels take 41%
where revision A's take 24 to 29%, so the distribution and read stages do
sit in the channels and the centre band keeps room for legalization. The
figures come from the placed DEF files with a one-off script, which is
not part of the repository.

3 Not done
==========

Revision B has no sign-off configuration of its own yet. A first routed
trial (run B2, see the table of runs) kept every pin but missed slow-corner
setup by 24.4 ps at 77.3% utilization, so the region densities above were
not measured again on the final revision A netlist.
