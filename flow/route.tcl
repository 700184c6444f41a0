# ==========================================================================
# route.tcl  Detailed route, extraction and routed timing
# ==========================================================================

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_figures.tcl]

read_db $results/9_grt.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# The router's result follows the thread count, so it is pinned to keep
# runs repeatable, whatever the machine offers.
set_thread_count 8

# --------------------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------------------

detailed_route \
  -output_drc           $reports/route_drc.rpt \
  -bottom_routing_layer M2 \
  -top_routing_layer    M7 \
  -droute_end_iter      64 \
  -verbose              1

set summary [open $reports/route_summary.txt w]
puts $summary [format "%-28s %6d" "router DRC markers" [count_markers $reports/route_drc.rpt]]
close $summary

# Extraction drops the router's patches from the session, so the database
# is written first.
write_db $results/10_route.odb

# --------------------------------------------------------------------------
# Extraction, one file read per corner
# --------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/10_route.spef
foreach corner $corner_names {
  read_spef -corner $corner $results/10_route.spef
}

write_clock_report $reports/route_clock.txt
write_slack_report $reports/route_slack.txt
