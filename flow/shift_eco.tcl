# ==========================================================================
# shift_eco.tcl  Scan shift check and patch after threshold recovery
# ==========================================================================

# The recovery times function mode alone and keeps scan shift by a floor
# on each cell's shift slack before its swaps. This stage times shift on
# the recovered database. Recovered cells that can move a shift path under
# the recovery's margins go back to their own flavour first, which needs
# no routing. Only a miss that remains after that is repaired, as revision
# B's shift patch does: slew by repair_design, setup by growing cells of
# the same flavour, then the new and grown cells are legalized alone and
# the touched nets routed again.

set results $::env(RESULTS_DIR)
set stage_in   [expr {[info exists ::env(SHIFT_IN)]   ? $::env(SHIFT_IN)   : "12_recovery"}]
set parasitics [expr {[info exists ::env(SHIFT_SPEF)] ? $::env(SHIFT_SPEF) : "11_eco"}]
set stage_out  [expr {[info exists ::env(SHIFT_OUT)]  ? $::env(SHIFT_OUT)  : "12_shift"}]
set started [clock seconds]

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_figures.tcl]
source [file join [file dirname [info script]] threshold.tcl]
read_db $results/$stage_in.odb
read_rvt_masters

set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC_FILE)
source $platform/setRC.tcl
foreach corner $corner_names {
  read_spef -corner $corner $results/$parasitics.spef
}
set_max_transition $slew_aim [current_design]
set_routing_layers -signal M2-M7 -clock M4-M7

set figures $reports/${stage_out}_figures.txt
file delete $figures
write_figures $figures "shift mode, $stage_in"
write_slack_report $reports/${stage_out}_slack_before.txt
lassign [reset_slack rst_n] reset_before

# --------------------------------------------------------------------------
# Recovered cells back
# --------------------------------------------------------------------------

set swapped [dict create]
set sta_cell [dict create]
set handle [open $results/${stage_in}_swaps.txt]
while {[gets $handle line] >= 0} {
  lassign [split $line " "] name from to
  dict set swapped $name $from
  dict set sta_cell $name [sta::find_instance $name]
}
close $handle
set recovered [dict size $swapped]

set given_back 0
for {set round 1} {$round <= 10} {incr round} {
  set undo {}
  if {[worst_slack -max -scene slow] < $setup_margin} {
    foreach path [find_timing_paths -path_delay max -scenes slow -slack_max $setup_margin \
                    -group_path_count 500 -endpoint_path_count 4] {
      lappend undo {*}[touching_swaps $path]
    }
  }
  if {[worst_slack -min -scene fast] < $hold_margin} {
    foreach path [find_timing_paths -path_delay min -scenes fast -slack_max $hold_margin \
                    -group_path_count 500 -endpoint_path_count 4] {
      lappend undo {*}[touching_swaps $path]
    }
  }
  set undo [lsort -unique $undo]
  if {[llength $undo] == 0} {
    break
  }
  foreach name $undo {
    puts "given back: $name [get_property [dict get $sta_cell $name] ref_name] -> [dict get $swapped $name]"
    revert_cell $name
  }
  incr given_back [llength $undo]
}
puts "recovered cells given back: $given_back of $recovered"

# --------------------------------------------------------------------------
# Repair
# --------------------------------------------------------------------------

set setup_slack [worst_slack -max]
set slew_misses [sta::max_slew_violation_count]
puts [format "shift after give-back: setup %.1f ps, hold %.1f ps, %d slew misses" \
  $setup_slack [worst_slack -min] $slew_misses]

set block [ord::get_db_block]
set grown 0
set added 0
file delete -force $reports/${stage_out}_drc.rpt
set hold_slack  [worst_slack -min]
if {$setup_slack < 0 || $slew_misses > 0 || $hold_slack < $hold_margin} {
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  global_route -start_incremental
  if {$slew_misses > 0} {
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  }
  if {[worst_slack -max] < 0} {
    repair_timing -setup -setup_margin 4 -sequence size -skip_size_down
  }
  # A chain head takes scan_in straight from its pin, and no earlier
  # routed stage times shift hold.
  if {[worst_slack -min] < $hold_margin} {
    repair_hold -hold_margin $hold_margin -skip_size_down
  }

  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
      puts "added: $name [[$inst getMaster] getName]"
      incr added
    } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
      puts "grown: $name [dict get $masters $name] -> [[$inst getMaster] getName]"
      incr grown
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
  global_route -end_incremental
  detailed_route \
    -output_drc           $reports/${stage_out}_drc.rpt \
    -bottom_routing_layer M2 \
    -top_routing_layer    M7 \
    -droute_end_iter      64 \
    -verbose              1
}
puts "shift patch: $given_back given back, $grown cells grown, $added added"

# --------------------------------------------------------------------------
# Results
# --------------------------------------------------------------------------

set out [open $results/${stage_out}_swaps.txt w]
foreach name [lsort [dict keys $swapped]] {
  puts $out "$name [dict get $swapped $name] [get_property [dict get $sta_cell $name] ref_name]"
}
close $out

# Extraction drops the router's patches from the session, so the database
# is written first. Flavour swaps alone leave every wire as it was.
write_db $results/$stage_out.odb
if {$grown + $added > 0} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $results/$stage_out.spef
  foreach corner $corner_names {
    read_spef -corner $corner $results/$stage_out.spef
  }
} else {
  # A copy keeps the source's date, which would leave the make target
  # older than its stamp.
  file copy -force $results/$parasitics.spef $results/$stage_out.spef
  file mtime $results/$stage_out.spef [clock seconds]
}

write_figures $figures "shift mode, $stage_out"
write_slack_report $reports/${stage_out}_slack.txt
lassign [reset_slack rst_n] reset_after

set summary [open $reports/${stage_out}_summary.txt w]
puts $summary [format "%-28s %s" "input" $stage_in]
puts $summary [format "%-28s %d of %d" "recovered cells given back" $given_back $recovered]
puts $summary [format "%-28s %6d" "cells grown" $grown]
puts $summary [format "%-28s %6d" "cells added" $added]
puts $summary [format "%-28s %6d" "router DRC markers" [count_markers $reports/${stage_out}_drc.rpt]]
puts $summary [format "%-28s %.2f -> %.2f ps" "rst_n bypass slack at SS" $reset_before $reset_after]
puts $summary [format "%-28s %s" "flavours" [flavour_shares [flavour_counts]]]
puts $summary [format "%-28s %d s" "run time" [expr {[clock seconds] - $started}]]
close $summary
