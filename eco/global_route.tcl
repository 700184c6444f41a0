# ==========================================================================
# global_route.tcl  Global routes and repair of revision B
# ==========================================================================

source [file join [file dirname [info script]] keep_logic.tcl]
source [file join [file dirname [info script]] .. flow global_route.tcl]

# The early sign-off run and the pictures read DEF.
write_def $results/9_grt.def
