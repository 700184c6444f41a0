# ==========================================================================
# mode_sdc.tcl  Constraints of one mode on the final layout
# ==========================================================================

# The port budgets name a reference register, which the layout decides,
# so the mode's SDC is read on the final database and written back with
# that register's clock pin in place of the at_mean_arrival call. The
# typical corner alone is loaded, as in the typical view.
set corner_names typical
source [file join [file dirname [info script]] corners.tcl]

read_db $::env(MODE_DB)

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)

write_sdc -no_timestamp $::env(MODE_OUT)
