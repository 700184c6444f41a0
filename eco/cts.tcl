# ==========================================================================
# cts.tcl  Clock trees of revision B
# ==========================================================================

# Revision A's clock stage builds the trees, the port and bank leaves and
# the repair after them on the placement in the results folder. The clock
# buffers of revision A came out with the outline.
source [file join [file dirname [info script]] keep_logic.tcl]

# With buffering and sizing alone the repair here stopped on its price at
# -49.7 ps with half the cells' area free (RSZ-9933), and global route then
# began 31 ps short. Revision B's tree stage takes the price of its global
# route.
set tree_area_per_period 40

# Revision B's repairs may not rebuild logic, so the deep cones that
# revision A closes by rebuilding (the search's dot products, the
# quantizer's amplitude code) are left to sizing. Its tree stage and global
# route may therefore take SLVT cells, as the ECOs of both revisions do;
# the recovery turns back those that the final timing does not need. With
# LVT alone the tree stage ended 34 to 42 ps short and global route 29 to
# 31 ps short on this release's netlist (trials B13c, B13d, B13f).
source [file join [file dirname [info script]] repair_slvt.tcl]

source [file join [file dirname [info script]] .. flow cts.tcl]
