# ==========================================================================
# route.tcl  Detailed route, extraction and routed timing
# ==========================================================================

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_figures.tcl]

read_db $results/9_grt.odb
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# --------------------------------------------------------------------------
# Entry from global route
# --------------------------------------------------------------------------

# Detailed routing starts only from a global route with no overflow and a
# slow-corner setup slack no worse than 3% of the core period (-20 ps). The
# ECO closed A9 from -17.5 ps and B7 from -9.8 ps there. B10 went on from
# -84.7 ps and 341 overflowed edges, which only a long ECO closed.
set min_grt_setup [expr {-0.03 * [get_property [get_clocks clk] period]}]
set block [ord::get_db_block]
set overflow_property [odb::dbIntProperty_find    $block grt_overflow]
set setup_property    [odb::dbDoubleProperty_find $block grt_setup_ps]
if {$overflow_property eq "NULL" || $setup_property eq "NULL"} {
  error "9_grt.odb holds no global-route overflow or slack figure"
}
set grt_overflow [$overflow_property getValue]
set grt_setup    [$setup_property getValue]
puts [format "global route: %d overflowed edges, slow setup %.1f ps, bound %.1f ps" $grt_overflow $grt_setup $min_grt_setup]
if {$grt_overflow > 0} {
  error "global route left $grt_overflow overflowed edges; detailed routing not started"
}
if {$grt_setup < $min_grt_setup} {
  error [format "slow setup after global route is %.1f ps, below %.1f ps; detailed routing not started" $grt_setup $min_grt_setup]
}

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
