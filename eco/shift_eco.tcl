# ==========================================================================
# shift_eco.tcl  Scan shift setup and slew patch, revision B
# ==========================================================================

# The ECO stage before this one repairs function mode alone. Its hold
# buffers can lengthen a reset-bypass path, which in scan shift runs from
# rst_n to a register's data pin under the 667 ps bound of the shift
# constraints: run B7 missed it by 4.6 ps at rst_n to
# u_mac_array.fd_wr_data[10], through three hold buffers. This stage times
# the routed layout in shift mode and, where setup misses, only grows
# cells on the late paths, so no function-mode hold buffer goes. It also
# repairs slew with a margin (below), then legalizes the new and grown
# cells alone and routes the touched nets. Function-mode timing is judged
# again by sign-off.

source [file join [file dirname [info script]] .. flow corners.tcl]
source [file join [file dirname [info script]] .. flow clock_figures.tcl]
source [file join [file dirname [info script]] keep_logic.tcl]
source [file join [file dirname [info script]] threads.tcl]

read_db $results/11_eco.odb
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC_FILE)
source $platform/setRC.tcl
foreach corner $corner_names {
  read_spef -corner $corner $results/11_eco.spef
}

set_routing_layers -signal M2-M7 -clock M4-M7
set_thread_count 8

set setup_slack [worst_slack -max]
set hold_slack  [worst_slack -min]
puts [format "shift, routed: setup %.1f ps, hold %.1f ps" $setup_slack $hold_slack]
write_slack_report $reports/shift_eco_slack_before.txt
file delete -force $reports/shift_eco_drc.rpt

# Run B8 passed the cells' 320 ps limit here at 315.7 ps on
# scan_en_upper_9_net, a scan_en trunk net across a 96 um tile to 13
# buffers, which sign-off read at 328.6 and 340.3 ps. Nets are repaired to
# the flow's aim (flow/repair_targets.tcl).
set slew_misses [sta::max_slew_violation_count]
puts "slew misses at the limit: $slew_misses"

set block [ord::get_db_block]
set grown 0
set added 0
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental

repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# Scan enable tree
# Its buffers and nets are fixed, so repair_design leaves them. A net
# whose slowest load passes the aim gets a twin of its driver, fed from
# the same net and placed among the farther half of the loads, which it
# takes over. The tree keeps its depth.
set split 0
foreach inst [$block getInsts] {
  if {![string match scan_en_* [$inst getName]] || ![dict exists $masters [$inst getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }
  set loads {}
  set worst 0.0
  set driver_x [[$inst getBBox] xMin]
  set driver_y [[$inst getBBox] yMin]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    set pin [get_pins [$load getName]/[[$iterm getMTerm] getName]]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
    set box [$load getBBox]
    set distance [expr {abs([$box xMin] - $driver_x) + abs([$box yMin] - $driver_y)}]
    lappend loads [list $distance [$box xMin] [$box yMin] $iterm]
  }
  if {$worst <= $slew_aim || [llength $loads] < 2} {
    continue
  }
  set loads [lsort -integer -index 0 $loads]
  set far [lrange $loads [expr {[llength $loads] / 2}] end]
  set name [$inst getName]_split
  set twin [odb::dbInst_create $block [$inst getMaster] $name]
  set twin_net [odb::dbNet_create $block ${name}_net]
  set feed [[$inst findITerm A] getNet]
  $feed setDoNotTouch 0
  $net setDoNotTouch 0
  [$twin findITerm A] connect $feed
  [$twin findITerm Y] connect $twin_net
  set sum_x 0
  set sum_y 0
  foreach member $far {
    lassign $member distance x y iterm
    set load [$iterm getInst]
    set fixed_load [$load isDoNotTouch]
    $load setDoNotTouch 0
    $iterm disconnect
    $iterm connect $twin_net
    $load setDoNotTouch $fixed_load
    incr sum_x $x
    incr sum_y $y
  }
  $twin setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
  $twin setPlacementStatus PLACED
  foreach fixed [list $feed $net $twin_net] {
    $fixed setDoNotTouch 1
  }
  $twin setDoNotTouch 1
  puts [format "split: %s, slowest load %.1f ps, %d of %d loads to %s" [$net getName] $worst [llength $far] [llength $loads] $name]
  incr split
}
puts "scan_en nets split: $split"

if {[worst_slack -max] < 0} {
  # Larger cells of the same threshold flavour only: no buffer is added
  # or taken out, and no cell gets smaller.
  repair_timing -setup -setup_margin 4 -sequence size -skip_size_down
}

foreach inst [$block getInsts] {
  if {![dict exists $masters [$inst getName]]} {
    puts "added: [$inst getName] [[$inst getMaster] getName]"
    incr added
  }
}

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
    puts "grown: $name [dict get $masters $name] -> [[$inst getMaster] getName]"
    incr grown
  }
}

if {$added + $grown > 0} {
  # A new or grown cell may overlap its neighbour: only those move.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters [$inst getName]] &&
        [dict get $masters [$inst getName]] eq [[$inst getMaster] getName]} {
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
    -output_drc           $reports/shift_eco_drc.rpt \
    -bottom_routing_layer M2 \
    -top_routing_layer    M7 \
    -droute_end_iter      64 \
    -verbose              1
} else {
  global_route -end_incremental
}
puts "shift patch: $grown cells grown, $added added"

set summary [open $reports/shift_eco_summary.txt w]
puts $summary [format "%-28s %6d" "cells grown" $grown]
puts $summary [format "%-28s %6d" "cells added" $added]
puts $summary [format "%-28s %6d" "router DRC markers" [count_markers $reports/shift_eco_drc.rpt]]
close $summary

write_db $results/11_shift.odb

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/11_shift.spef
foreach corner $corner_names {
  read_spef -corner $corner $results/11_shift.spef
}
write_slack_report $reports/shift_eco_slack.txt
