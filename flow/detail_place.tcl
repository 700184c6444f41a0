# ==========================================================================
# detail_place.tcl  Legal placement, timing and congestion
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]

read_db $results/6_global.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_placement
optimize_mirroring
check_placement -verbose

set stage 7_placed
source [file join [file dirname [info script]] timing.tcl]

write_db $results/7_placed.odb
write_def $results/7_placed.def

# --------------------------------------------------------------------------
# Congestion
# --------------------------------------------------------------------------

# A trial global route of the placed design, before the clock tree, for
# its overflow map. It is not saved.
global_route -verbose -allow_congestion -congestion_report_file $reports/congestion.rpt
