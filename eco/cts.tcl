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

source [file join [file dirname [info script]] .. flow cts.tcl]
