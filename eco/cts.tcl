# ==========================================================================
# cts.tcl  Clock trees of revision B
# ==========================================================================

# Revision A's clock stage builds the trees, the port and bank leaves and
# the repair after them on the placement in the results folder. The clock
# buffers of revision A came out with the outline.
source [file join [file dirname [info script]] keep_logic.tcl]
source [file join [file dirname [info script]] .. flow cts.tcl]
