# ==========================================================================
# eco.tcl  Timing patch on the routed revision B
# ==========================================================================

source [file join [file dirname [info script]] keep_logic.tcl]
source [file join [file dirname [info script]] threads.tcl]
source [file join [file dirname [info script]] .. flow eco.tcl]
