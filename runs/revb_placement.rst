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
channels were 13% full. ``scripts/region_density.py`` gives the cell area
(cells and taps, without fillers and decaps) over the free area of each
region, with the macros taken out. The north and south bands reach from
the core edge to the inner edge of their macros, and the centre band lies
between them. "Bands" is the width of the macro bands, which end at
x = 232.56 um, and "east" the part beyond them. The script is run as
``python3 scripts/region_density.py --def build/a/pnr/7_placed.def``.

The densities of layout A7's placed DEF are given below. The figures first
quoted here, for an earlier revision A placement and for B1, came from a
script that was not kept, and the one above does not reproduce them (it
agrees within 0.8 points on the north and centre bands but differs by 7 to
16 points elsewhere), so they have been taken out. B1's placed DEF no
longer exists.

==============  ============
Region          A7
==============  ============
North, bands    29.9%
North, east     18.2%
Centre, bands   56.1%
Centre, east    51.0%
South, bands    33.5%
South, east     46.0%
==============  ============

3 Not done
==========

Revision B has no sign-off configuration of its own yet. A first routed
trial (run B2, see the table of runs) kept every pin but missed slow-corner
setup by 24.4 ps at 77.3% utilization. The region densities of revision B
were not measured again with the script on the final revision A netlist,
because no revision B placement of that netlist has been kept.
