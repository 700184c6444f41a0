# ==========================================================================
# port_paths.tcl  Input port paths of one bus: cells and slack
# ==========================================================================

set corner_names {slow fast}
source [file join [file dirname [info script]] .. flow corners.tcl]

read_db $::env(PATHS_DB)
source $platform/setRC.tcl
foreach corner $corner_names {
  read_spef -corner $corner $::env(PATHS_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# Cells between the pin and its register, by the step that added them
proc added_by {name} {
  foreach {pattern step} {^input port ^hold hold ^rebuffer repair ^split repair ^wire repair} {
    if {[regexp $pattern $name]} {
      return $step
    }
  }
  return other
}

set out [open $::env(PATHS_FILE) w]
puts $out [format "%-16s %8s %8s %6s %5s %5s %6s  %s" port setup_ps hold_ps cells port hold repair register]
foreach port [get_ports $::env(PATHS_PORTS) -filter "direction == input"] {
  set setup [find_timing_paths -from $port -path_delay max -scene slow]
  set hold  [find_timing_paths -from $port -path_delay min -scene fast]
  if {![llength $setup] || ![llength $hold]} {
    error "no timed path from [get_full_name $port]"
  }
  set counts [dict create port 0 hold 0 repair 0 other 0]
  set cells 0
  foreach point [get_property $setup points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
      set cell [get_cells -of_objects $pin]
      if {![string match "*DFF*" [get_property $cell ref_name]] && ![string match "SDF*" [get_property $cell ref_name]]} {
        dict incr counts [added_by [get_full_name $cell]]
        incr cells
      }
    }
  }
  set register [get_full_name [get_cells -of_objects [get_property $setup endpoint]]]
  puts $out [format "%-16s %8.1f %8.1f %6d %5d %5d %6d  %s" [get_full_name $port] [get_property $setup slack] \
    [get_property $hold slack] $cells [dict get $counts port] [dict get $counts hold] \
    [expr {[dict get $counts repair] + [dict get $counts other]}] $register]
}
close $out
