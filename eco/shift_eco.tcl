# ==========================================================================
# shift_eco.tcl  Scan shift setup patch on the routed revision B
# ==========================================================================

# The ECO stage before this one repairs function mode alone. Its hold
# buffers can lengthen a reset-bypass path, which in scan shift runs from
# rst_n to a register's data pin under the 667 ps bound of the shift
# constraints: run B7 missed it by 4.6 ps at rst_n to
# u_mac_array.fd_wr_data[10], through three hold buffers. This stage times
# the routed layout in shift mode and, where setup misses, only grows
# cells on the late paths. It adds and removes no cell and moves none, so
# no function-mode hold buffer goes and no placement changes; a grown cell
# is faster in function mode too, and function-mode hold is judged again
# by sign-off.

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

set block [ord::get_db_block]
set grown 0
if {$setup_slack < 0} {
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  global_route -start_incremental
  # Larger cells of the same threshold flavour only: no buffer is added
  # or taken out, and no cell gets smaller.
  repair_timing -setup -setup_margin 4 -sequence size -skip_size_down

  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]} {
      puts "grown: $name [dict get $masters $name] -> [[$inst getMaster] getName]"
      incr grown
    }
  }

  # A grown cell may overlap its neighbour: only grown cells move.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" &&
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
}
puts "shift patch: $grown cells grown"

set summary [open $reports/shift_eco_summary.txt w]
puts $summary [format "%-28s %6d" "cells grown" $grown]
puts $summary [format "%-28s %6d" "router DRC markers" [count_markers $reports/shift_eco_drc.rpt]]
close $summary

write_db $results/11_shift.odb

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/11_shift.spef
foreach corner $corner_names {
  read_spef -corner $corner $results/11_shift.spef
}
write_slack_report $reports/shift_eco_slack.txt
