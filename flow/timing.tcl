# ==========================================================================
# timing.tcl  Slow-corner setup report after a placement stage
# ==========================================================================
#
# Sourced with stage set to the stage's name.

estimate_parasitics -placement

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $reports/${stage}_setup.txt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/${stage}_hold.txt

# Worst setup slack by the unit that holds the endpoint
set units [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
  set slack [get_property $path slack]
  set endpoint [get_full_name [get_property $path endpoint]]
  set inst [file dirname $endpoint]
  if {$inst eq "."} {
    set unit ports
  } elseif {[string first . $inst] < 0} {
    set unit top
  } else {
    set unit [lindex [split $inst .] 0]
  }
  if {![dict exists $units $unit]} {
    dict set units $unit [list $slack 0 $endpoint]
  }
  if {$slack < 0} {
    dict set units $unit [lreplace [dict get $units $unit] 1 1 [expr {[lindex [dict get $units $unit] 1] + 1}]]
  }
}

set summary [open $reports/${stage}_summary.txt w]
puts $summary [format "%-16s %10.1f ps" "worst setup" [worst_slack -max]]
puts $summary [format "%-16s %10.1f ps" "total negative" [total_negative_slack -max]]
puts $summary [format "%-16s %10.1f ps" "worst hold" [worst_slack -min]]
puts $summary ""
puts $summary [format "%-16s %10s %8s  %s" unit "slack ps" failing "worst endpoint"]
foreach unit [lsort [dict keys $units]] {
  lassign [dict get $units $unit] slack failing endpoint
  puts $summary [format "%-16s %10.1f %8d  %s" $unit $slack $failing $endpoint]
}
close $summary
