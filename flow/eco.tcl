# ==========================================================================
# eco.tcl  Timing ECO on the routed database
# ==========================================================================

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_figures.tcl]
source [file join [file dirname [info script]] late_clocks.tcl]

read_db $results/10_route.odb
read_rvt_masters
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
foreach corner $corner_names {
  read_spef -corner $corner $results/10_route.spef
}

set_routing_layers -signal M2-M7 -clock M4-M7
set_thread_count 8

# --------------------------------------------------------------------------
# Violations left by the route
# --------------------------------------------------------------------------

# Slews count, and are repaired, against the flow's aim inside the cells'
# limit.
set_max_transition $slew_aim [current_design]
set_max_fanout $max_fanout [current_design]
set setup_slack [worst_slack -max]
set hold_slack  [worst_slack -min]
set slew_misses [sta::max_slew_violation_count]
puts [format "routed: setup %.1f ps, hold %.1f ps, %d slew misses" $setup_slack $hold_slack $slew_misses]
write_slack_report $reports/eco_slack_before.txt
file delete -force $reports/eco_drc.rpt

# --------------------------------------------------------------------------
# Patch
# --------------------------------------------------------------------------

# A clean route passes through unchanged. Otherwise the cells already in
# place are locked around the legalization, so that only new and resized
# cells move, and the touched nets are routed again from their old wires.
# Setup is repaired 6 ps past zero, because a patch repaired to 2 ps came
# back at -0.3 ps once it was routed and extracted.
# Routed and extracted, the flow read at most 2.0 ps (A10) and 3.2 ps
# (B12) more hold slack than sign-off at the 200 worst hold ends, so hold
# is patched below that margin, not below 0.
set eco_hold_margin 3.5
if {$setup_slack < 0 || $hold_slack < $eco_hold_margin || $slew_misses > 0} {
  set block [ord::get_db_block]
  set masters {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
  }

  # The last setup paths already run on the largest LVT cells. The ECO may
  # take SLVT for them, since the share stands near 10% against a cap of
  # 28% and a patch changes some dozens of cells.
  unset_dont_use *_ASAP7_75t_SL
  set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* SDF* *x1p*_ASAP7* *xp*_ASAP7*}

  global_route -start_incremental

  # Long nets that placement's estimates passed, such as the scan_en trunk,
  # can miss the slew limit once routed and extracted.
  if {$slew_misses > 0} {
    repair_design -cap_margin $cap_margin
  }
  # The last paths are long control cones that already run on SLVT, where
  # repair stopped at -8 ps because each step cost more area than the
  # default trade allows. The patch touches a few hundred cells, so the
  # area counts for little here.
  set_opt_config -area_per_period 20
  if {[worst_slack -max] < 0} {
    repair_timing -setup -setup_margin 6
  }

  set index [late_capture_clocks eco_skew_]
  puts "late capture clocks: $index buffers"
  if {$index > 0 && [worst_slack -max] < 0} {
    repair_timing -setup -setup_margin 6
  }

  if {[worst_slack -min] < $eco_hold_margin} {
    repair_hold -hold_margin $eco_hold_margin
  }

  # Repair may have removed some of the cells, so they are found by name.
  set locked {}
  dict for {name master} $masters {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst getMaster] getName] eq $master} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental

  detailed_route \
    -output_drc           $reports/eco_drc.rpt \
    -bottom_routing_layer M2 \
    -top_routing_layer    M7 \
    -droute_end_iter      64 \
    -verbose              1
}

set summary [open $reports/eco_summary.txt w]
puts $summary [format "%-28s %6d" "router DRC markers" [count_markers $reports/eco_drc.rpt]]
close $summary

# Extraction drops the router's patches from the session, so the database
# is written first.
write_db $results/11_eco.odb

# --------------------------------------------------------------------------
# Extraction and reports
# --------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/11_eco.spef
foreach corner $corner_names {
  read_spef -corner $corner $results/11_eco.spef
}

write_clock_report $reports/eco_clock.txt
write_slack_report $reports/eco_slack.txt
