# ==========================================================================
# recovery.tcl  Threshold recovery on the routed database
# ==========================================================================

set results $::env(RESULTS_DIR)
set stage_in  [expr {[info exists ::env(RECOVERY_IN)]  ? $::env(RECOVERY_IN)  : "11_eco"}]
set stage_out [expr {[info exists ::env(RECOVERY_OUT)] ? $::env(RECOVERY_OUT) : "12_recovery"}]
set started [clock seconds]

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_figures.tcl]
source [file join [file dirname [info script]] threshold.tcl]
read_db $results/$stage_in.odb
read_rvt_masters

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
foreach corner $corner_names {
  read_spef -corner $corner $results/$stage_in.spef
}
set_max_transition $slew_aim [current_design]

# No repair runs in this session, so every cell is opened to replace_cell,
# which warns at each one under dont_use, the scan flops among them.
unset_dont_use *_ASAP7_75t_*

# --------------------------------------------------------------------------
# Margins
# --------------------------------------------------------------------------

# In shift, rst_n reaches the registers through the bypass under 667 ps,
# which this session does not time. An LVT to RVT step slows a cell by up
# to 43% at SS in the kit's tables, so a floor of 200 ps of shift slack
# keeps all but the longest bypass paths met even where every cell swaps.
# The shift check after this stage times shift in full and gives back
# what misses.
set shift_setup_floor 200.0

# RVT registers need up to 24.5 ps more hold than LVT at FF in the kit's
# tables. Function mode times every scan hop as shift does, but not
# scan_in to the chain heads.
set register_hold_guard 24.5

# Swaps go in batches of falling setup headroom above the margin. Below
# 5 ps no step fits: the smallest, INVx2 to RVT, adds 5.5 ps at SS.
set bands {320 160 80 40 20 10 5}

# --------------------------------------------------------------------------
# Input figures
# --------------------------------------------------------------------------

write_figures $reports/recovery_figures.txt "function mode, $stage_in"
write_slack_report $reports/recovery_slack_before.txt

set input_setup [worst_slack -max -scene slow]
set input_hold  [worst_slack -min -scene fast]
set setup_floor [expr {min($setup_margin, $input_setup)}]
set hold_floor  [expr {min($hold_margin, $input_hold)}]
set input_slews [sta::max_slew_violation_count]

set leakage_before [dict create]
foreach corner {slow typical} {
  dict set leakage_before $corner [leakage $corner]
}
set counts_before [flavour_counts]
puts "flavours before: [flavour_shares $counts_before]"

# --------------------------------------------------------------------------
# Candidates
# --------------------------------------------------------------------------

set shift_slack [dict create]
set handle [open $results/${stage_out}_shift_slack.txt]
while {[gets $handle line] >= 0} {
  lassign [split $line " "] name setup hold
  dict set shift_slack $name [list $setup $hold]
}
close $handle

set cells [recoverable_cells]
set candidates [dict create SL {} L {}]
set held_by_shift 0
foreach name $cells {
  set cell [dict get $sta_cell $name]
  set tag [flavour [get_property $cell ref_name]]
  if {![dict exists $candidates $tag] || ![dict exists $shift_slack $name]} {
    continue
  }
  lassign [dict get $shift_slack $name] shift_setup shift_hold
  lassign [cell_slack $cell] setup hold
  set hold_need $hold_margin
  if {[get_property $cell is_sequential] && $shift_hold < $hold - 0.5} {
    set hold_need [expr {$hold_margin + $register_hold_guard}]
  }
  if {$shift_setup < $shift_setup_floor || $shift_hold < $hold_need} {
    incr held_by_shift
    continue
  }
  # The kit's fast RVT view of XOR2 and XNOR2 has arcs that the slow view
  # lacks, which a session of three corners drops (STA-1122), so their
  # fast hold would read optimistic. They stay LVT.
  if {$tag eq "L" && [regexp {^XN?OR2x} [get_property $cell ref_name]]} {
    continue
  }
  dict lappend candidates $tag $name
}
puts [format "recoverable cells %d: SL %d, L %d candidates, %d held by shift slack" [llength $cells] \
  [llength [dict get $candidates SL]] [llength [dict get $candidates L]] $held_by_shift]

# --------------------------------------------------------------------------
# Swaps
# --------------------------------------------------------------------------

set swapped [dict create]

# One flavour step for the named cells, a band at a time. A batch is the
# cells whose headroom is at least the band's, taken again after the band
# before. After a batch, a swapped cell misses when its worst path falls
# below the margin, or when the worst path through the cells it drives
# falls below the margin or below its own slack before the batch. Missing
# cells are grouped by the slack of the path they miss on, which the cells
# of one path share, and each group gives back its largest delay increases
# until the deficit is covered. Hold or slew misses give back the cell at
# once.
proc recover {names from tag} {
  global sta_cell swapped setup_margin hold_margin slew_aim bands
  set open $names
  set kept 0
  foreach band $bands {
    set batch {}
    set waiting {}
    foreach name $open {
      lassign [cell_slack [dict get $sta_cell $name]] setup hold
      set headroom [expr {$setup - $setup_margin}]
      if {$headroom < [lindex $bands end] || $hold < $hold_margin} {
        continue
      }
      if {$headroom >= $band} {
        lappend batch [list $name $setup]
      } else {
        lappend waiting $name
      }
    }
    set open $waiting
    if {[llength $batch] == 0} {
      continue
    }
    set batch [lmap item [lsort -real -decreasing -index 1 [lsort -index 0 $batch]] { lindex $item 0 }]

    set slew_before    [dict create]
    set delay_before   [dict create]
    set fanout_before  [dict create]
    foreach name $batch {
      set cell [dict get $sta_cell $name]
      dict set slew_before   $name [driven_slew $cell]
      dict set delay_before  $name [stage_delay $cell]
      dict set fanout_before $name [expr {min($setup_margin, [fanout_slack $cell])}]
    }
    foreach name $batch {
      swap_cell $name $tag
    }

    set live $batch
    set given_back 0
    for {set round 1} {$round <= 12} {incr round} {
      set undo {}
      set groups [dict create]
      set deficits [dict create]
      foreach name $live {
        set cell [dict get $sta_cell $name]
        lassign [cell_slack $cell] setup hold
        if {$hold < $hold_margin || [driven_slew $cell] > max($slew_aim, [dict get $slew_before $name])} {
          lappend undo $name
          continue
        }
        set delta [expr {[stage_delay $cell] - [dict get $delay_before $name]}]
        if {$setup < $setup_margin} {
          dict lappend groups [format %.3f $setup] [list $name $delta]
          dict set deficits [format %.3f $setup] [expr {$setup_margin - $setup}]
          continue
        }
        set fanout [fanout_slack $cell]
        if {$fanout < [dict get $fanout_before $name]} {
          dict lappend groups [format %.3f $fanout] [list $name $delta]
          dict set deficits [format %.3f $fanout] [expr {[dict get $fanout_before $name] - $fanout}]
        }
      }
      dict for {slack members} $groups {
        set deficit [dict get $deficits $slack]
        set regained 0.0
        foreach member [lsort -real -decreasing -index 1 [lsort -index 0 $members]] {
          lassign $member name delta
          lappend undo $name
          set regained [expr {$regained + max($delta, 0.5)}]
          if {$regained >= $deficit && $round < 12} {
            break
          }
        }
      }
      if {[llength $undo] == 0} {
        break
      }
      foreach name $undo {
        revert_cell $name
      }
      incr given_back [llength $undo]
      set live [lmap name $live {
        if {![dict exists $swapped $name]} {
          continue
        }
        set name
      }]
    }
    incr kept [llength $live]
    puts [format "  %-5s band %3d ps: %6d swapped, %5d given back in %d rounds, %6d kept" \
      "$from-$tag" $band [llength $batch] $given_back [expr {min($round, 12)}] [llength $live]]
  }
  return $kept
}

set pass_started [clock seconds]
set kept_sl [recover [dict get $candidates SL] SL L]
puts "SL to L: $kept_sl cells, [expr {[clock seconds] - $pass_started}] s"
set pass_started [clock seconds]
set kept_l [recover [dict get $candidates L] L R]
puts "L to R: $kept_l cells, [expr {[clock seconds] - $pass_started}] s"

# --------------------------------------------------------------------------
# Final check
# --------------------------------------------------------------------------

# Worst setup at SS and hold at FF must be no worse than the margins, or
# than the input where it was already below them. The paths that miss
# give back the swaps that can move them.
for {set round 1} {$round <= 10} {incr round} {
  set undo {}
  if {[worst_slack -max -scene slow] < $setup_floor} {
    foreach path [find_timing_paths -path_delay max -scenes slow -slack_max $setup_floor \
                    -group_path_count 500 -endpoint_path_count 4] {
      lappend undo {*}[touching_swaps $path]
    }
  }
  if {[worst_slack -min -scene fast] < $hold_floor} {
    foreach path [find_timing_paths -path_delay min -scenes fast -slack_max $hold_floor \
                    -group_path_count 500 -endpoint_path_count 4] {
      lappend undo {*}[touching_swaps $path]
    }
  }
  set undo [lsort -unique $undo]
  if {[llength $undo] == 0} {
    break
  }
  foreach name $undo {
    revert_cell $name
  }
  puts "final check, round $round: [llength $undo] given back"
}

set final_setup [worst_slack -max -scene slow]
set final_hold  [worst_slack -min -scene fast]
if {$final_setup < $setup_floor || $final_hold < $hold_floor} {
  puts [format "WARNING: setup %.2f ps against %.2f, hold %.2f ps against %.2f, after the give-back" \
    $final_setup $setup_floor $final_hold $hold_floor]
}

# --------------------------------------------------------------------------
# Results
# --------------------------------------------------------------------------

write_figures $reports/recovery_figures.txt "function mode, $stage_out"
write_slack_report $reports/recovery_slack.txt

set leakage_after [dict create]
foreach corner {slow typical} {
  dict set leakage_after $corner [leakage $corner]
}
set counts_after [flavour_counts]

set steps [dict create SL-L 0 L-R 0]
set out [open $results/${stage_out}_swaps.txt w]
foreach name [lsort [dict keys $swapped]] {
  set from [dict get $swapped $name]
  set to [get_property [dict get $sta_cell $name] ref_name]
  dict incr steps "[flavour $from]-[flavour $to]"
  puts $out "$name $from $to"
}
close $out

set summary [open $reports/recovery_summary.txt w]
puts $summary [format "%-34s %s" "input" $stage_in]
puts $summary [format "%-34s %.1f ps setup at SS, %.1f ps hold at FF" "margins" $setup_margin $hold_margin]
puts $summary [format "%-34s %.1f ps" "shift setup floor" $shift_setup_floor]
puts $summary [format "%-34s %d" "recoverable cells" [llength $cells]]
puts $summary [format "%-34s %d" "held by shift slack" $held_by_shift]
puts $summary [format "%-34s %d of %d" "SL to L" [dict get $steps SL-L] [llength [dict get $candidates SL]]]
puts $summary [format "%-34s %d of %d" "L to R" [dict get $steps L-R] [llength [dict get $candidates L]]]
puts $summary [format "%-34s %s" "flavours before" [flavour_shares $counts_before]]
puts $summary [format "%-34s %s" "flavours after" [flavour_shares $counts_after]]
foreach corner {slow typical} {
  lassign [dict get $leakage_before $corner] cells_before macros_before total_before
  lassign [dict get $leakage_after $corner]  cells_after  macros_after  total_after
  puts $summary [format "%-34s %.4f -> %.4f mW (%+.1f%%)" "leakage $corner, standard cells" \
    $cells_before $cells_after [expr {100.0 * ($cells_after - $cells_before) / $cells_before}]]
  puts $summary [format "%-34s %.4f -> %.4f mW" "leakage $corner, macros" $macros_before $macros_after]
  puts $summary [format "%-34s %.4f -> %.4f mW (%+.1f%%)" "leakage $corner, total" \
    $total_before $total_after [expr {100.0 * ($total_after - $total_before) / $total_before}]]
}
puts $summary [format "%-34s %.2f -> %.2f ps (floor %.2f)" "setup at SS" $input_setup $final_setup $setup_floor]
puts $summary [format "%-34s %.2f -> %.2f ps (floor %.2f)" "hold at FF" $input_hold $final_hold $hold_floor]
puts $summary [format "%-34s %d -> %d" "slew misses at the aim" $input_slews [sta::max_slew_violation_count]]
puts $summary [format "%-34s %d s" "run time" [expr {[clock seconds] - $started}]]
close $summary
set handle [open $reports/recovery_summary.txt]
puts [read $handle]
close $handle

write_db $results/$stage_out.odb
