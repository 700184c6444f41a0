# ==========================================================================
# pdn.tcl  Taps, grid and bumps of revision B
# ==========================================================================

# Revision A's grid stage places its bump rows on the macro bands from the
# core it reads, so it serves the revision B outline unchanged.
source [file join [file dirname [info script]] .. flow pdn.tcl]
