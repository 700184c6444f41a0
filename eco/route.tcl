# ==========================================================================
# route.tcl  Detailed route and extraction of revision B
# ==========================================================================

source [file join [file dirname [info script]] threads.tcl]
source [file join [file dirname [info script]] .. flow route.tcl]
