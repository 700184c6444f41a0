# ==========================================================================
# base_def.tcl  Revision A floorplan written out as DEF
# ==========================================================================

# The grid stage holds the frozen netlist, its taps and its macros over
# revision A's core, which is what the utilization of the outline counts.
read_db $::env(BASE_DB)
write_def $::env(BASE_DEF)
