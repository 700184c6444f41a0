# ==========================================================================
# late_clocks.tcl  Late capture clocks for registers that miss setup
# ==========================================================================

# A register that still misses setup takes its clock through one more
# buffer, where its own outputs have time to spare and its inputs hold
# with room, unless it is a port register. On A5 the sequencer's counters
# were clocked 57 ps after the counters that feed them, and their outputs
# had 40 ps to spare. Port registers keep the tree's balanced leaves for the
# port-skew bar. Returns the number of buffers added.
proc late_capture_clocks {prefix} {
  global port_clocks
  set late_clocks {}
  set seen {}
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
      -buffer_name ${prefix}$index -net_name ${prefix}${index}_net
    incr index
  }
  return $index
}
