# ==========================================================================
# global_route.tcl  Global routes, repair on routed estimates
# ==========================================================================

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_figures.tcl]

read_db $results/8_shift.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# --------------------------------------------------------------------------
# Layers
# --------------------------------------------------------------------------

# M8 and M9 carry the power grid alone. M1 holds the cells' pins and rails,
# so signals start on M2, and clocks on M4 to keep their resistance low.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# --------------------------------------------------------------------------
# Global route
# --------------------------------------------------------------------------

global_route \
  -congestion_iterations    100 \
  -congestion_report_file   $reports/grt_congestion.rpt \
  -verbose

estimate_parasitics -global_routing
write_clock_report $reports/grt_clock_before.txt
write_slack_report $reports/grt_slack_before.txt

# --------------------------------------------------------------------------
# Repair on routed estimates
# --------------------------------------------------------------------------

# Estimates from global routes run some picoseconds behind extraction on
# this kit, so setup gets no margin here and hold keeps the tree's 5 ps.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_final.rpt

check_placement
estimate_parasitics -global_routing
write_clock_report $reports/grt_clock.txt
write_slack_report $reports/grt_slack.txt

set summary [open $reports/grt_summary.txt w]
puts $summary [format "%-28s %6d" "overflow gcell edges, first" [count_markers $reports/grt_congestion.rpt]]
puts $summary [format "%-28s %6d" "overflow gcell edges, final" [count_markers $reports/grt_congestion_final.rpt]]
close $summary

# The ASAP7 technology LEF carries no antenna rules, so there is nothing
# for an antenna repair to do.

write_db $results/9_grt.odb
