# ==========================================================================
# eco.tcl  Timing ECO on the routed database
# ==========================================================================

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_figures.tcl]

read_db $results/10_route.odb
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
if {$setup_slack < 0 || $hold_slack < 0 || $slew_misses > 0} {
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
    repair_design
  }
  # The last paths are long control cones that already run on SLVT, where
  # repair stopped at -8 ps because each step cost more area than the
  # default trade allows. The patch touches a few hundred cells, so the
  # area counts for little here.
  set_opt_config -area_per_period 20
  if {[worst_slack -max] < 0} {
    repair_timing -setup -setup_margin 6
  }

  # A register that still misses setup takes its clock through one more
  # buffer, where its own outputs have time to spare and its inputs hold
  # with room, unless it is a port register. On A5 the sequencer's
  # counters were clocked 57 ps after the counters that feed them, and
  # their outputs had 40 ps to spare.
  set late_clocks {}
  set seen {}

  # Port registers keep the tree's balanced leaves for the port-skew bar
  foreach {group clock} $port_clocks {
    foreach pin [port_register_pins $group] {
      dict set seen [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  foreach path_end [find_timing_paths -path_delay max -group_path_count 100 -slack_max 0.0] {
    set cell [get_cells -of_objects [get_property $path_end endpoint]]
    set name [get_full_name $cell]
    if {[dict exists $seen $name] || ![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
      continue
    }
    set outputs [get_pins -of_objects $cell -filter "direction == output"]
    set inputs  [get_pins -of_objects $cell -filter "direction == input"]
    set spare_setup [tcl::mathfunc::min {*}[lmap pin $outputs { get_property $pin slack_max }]]
    set spare_hold  [tcl::mathfunc::min {*}[lmap pin $inputs { get_property $pin slack_min }]]
    if {$spare_setup > 25.0 && $spare_hold > 15.0} {
      set clock_pin [get_pins -of_objects $cell -filter "is_clock"]
      dict lappend late_clocks [get_full_name [get_nets -of_objects $clock_pin]] $clock_pin
    }
    dict set seen $name 1
  }
  set index 0
  dict for {net pins} $late_clocks {
    insert_buffer -load_pins $pins -buffer_cell BUFx2_ASAP7_75t_L \
      -buffer_name eco_skew_$index -net_name eco_skew_${index}_net
    incr index
  }
  puts "late capture clocks: $index buffers"
  if {$index > 0 && [worst_slack -max] < 0} {
    repair_timing -setup -setup_margin 6
  }

  if {[worst_slack -min] < 0} {
    repair_timing -hold -hold_margin 4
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
