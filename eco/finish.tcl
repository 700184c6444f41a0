# ==========================================================================
# finish.tcl  Fill and final views of revision B
# ==========================================================================

source [file join [file dirname [info script]] .. flow finish.tcl]
