# ==========================================================================
# detail_place.tcl  Legal placement of revision B
# ==========================================================================

# Revision A's stage legalizes, times and writes the placed DEF from the
# global placement in the results folder, whichever revision it holds.
source [file join [file dirname [info script]] keep_logic.tcl]
source [file join [file dirname [info script]] .. flow detail_place.tcl]
