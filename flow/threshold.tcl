# ==========================================================================
# threshold.tcl  Threshold flavours, cell slack and leakage figures
# ==========================================================================

# --------------------------------------------------------------------------
# Margins of the recovery and of the shift check after it
# --------------------------------------------------------------------------

# Sign-off slack reads within a few ps of the flow's routed figures and the
# ECO repairs setup to 6 ps, so a swap must leave its paths 10 ps at SS.
set setup_margin 10.0

# The ECO's hold repair margin at FF
set hold_margin 3.5

# --------------------------------------------------------------------------
# Masters
# --------------------------------------------------------------------------

proc flavour {master} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> tag]} {
    return $tag
  }
  return ""
}

proc flavour_master {master tag} {
  regsub {_ASAP7_75t_(SL|L|R)$} $master _ASAP7_75t_$tag
}

proc is_logic_master {master} {
  expr {[flavour $master] ne "" && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]}
}

# --------------------------------------------------------------------------
# Cells that may change flavour
# --------------------------------------------------------------------------

# Clock-network cells keep their flavour: a slower buffer, gate or leaf
# driver moves the arrival at every sink below it, which the slack of the
# cell's own paths does not show, and the trees were balanced to a plan.
# A register is no clock cell for this, although its clock pin sits on a
# clock net. dont_touch cells (the scan_en tree and its twins) were fixed
# by the stage that built them, so they stay as they are too. The port
# registers keep their flavour as well, because their setup, hold and
# clock-to-output are the arcs handed to the top.
#
# Returns the database names, sorted, and fills sta_cell with the timing
# object of each.
proc recoverable_cells {} {
  global sta_cell port_clocks
  set port_registers [dict create]
  foreach {group clock} $port_clocks {
    foreach pin [port_register_pins $group] {
      dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![is_logic_master $master] || [$inst isDoNotTouch]} {
      continue
    }
    set name [$inst getName]
    if {[regexp {^(clk_bank_leaf_|clk_port_leaf_|clkbuf|clkload|eco_skew_)} $name]} {
      continue
    }
    set cell [sta::find_instance $name]
    if {[dict exists $port_registers [get_full_name $cell]]} {
      continue
    }
    set sequential [get_property $cell is_sequential]
    set clocked 0
    foreach pin [get_pins -of_objects $cell] {
      if {[sta::is_clock $pin] && (!$sequential || [get_property $pin direction] ne "input")} {
        set clocked 1
        break
      }
    }
    if {!$clocked} {
      lappend names $name
      dict set sta_cell $name $cell
    }
  }
  lsort $names
}

# --------------------------------------------------------------------------
# Slack and slew of one cell
# --------------------------------------------------------------------------

# Worst setup and hold slack of the paths through any pin of the cell,
# over every corner. An untimed pin counts as 1e6 ps.
proc cell_slack {cell} {
  set setup 1e6
  set hold  1e6
  foreach pin [get_pins -of_objects $cell] {
    set late  [get_property $pin slack_max]
    set early [get_property $pin slack_min]
    if {$late ne "INF" && $late < $setup} {
      set setup $late
    }
    if {$early ne "INF" && $early < $hold} {
      set hold $early
    }
  }
  list $setup $hold
}

# Worst setup slack through the logic cells that the cell drives. A slower
# input slew can slow a cell's output on another of its input's paths,
# because the output slew is the worst over the arcs.
proc fanout_slack {cell} {
  set worst 1e6
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} {
      continue
    }
    foreach load [get_pins -of_objects $net -filter "direction == input"] {
      if {[get_property $load is_port]} {
        continue
      }
      set load_cell [get_property $load instance]
      if {[get_property $load_cell is_sequential]} {
        continue
      }
      foreach output [get_pins -of_objects $load_cell -filter "direction == output"] {
        set slack [get_property $output slack_max]
        if {$slack ne "INF" && $slack < $worst} {
          set worst $slack
        }
      }
    }
  }
  return $worst
}

# Largest slew on the nets that the cell drives
proc driven_slew {cell} {
  set worst 0.0
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} {
      continue
    }
    foreach load [get_pins -of_objects $net] {
      set slew [get_property $load slew_max]
      if {$slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

# Delay from the latest input, or the clock pin of a register, to the
# latest output
proc stage_delay {cell} {
  set sequential [get_property $cell is_sequential]
  set arrival_in  ""
  set arrival_out ""
  foreach pin [get_pins -of_objects $cell] {
    set arrival [get_property $pin arrival_max]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
      continue
    }
    if {[get_property $pin direction] eq "output"} {
      if {$arrival_out eq "" || $arrival > $arrival_out} {
        set arrival_out $arrival
      }
    } elseif {!$sequential || [get_property $pin is_register_clock]} {
      if {$arrival_in eq "" || $arrival > $arrival_in} {
        set arrival_in $arrival
      }
    }
  }
  if {$arrival_in eq "" || $arrival_out eq ""} {
    return 0.0
  }
  expr {$arrival_out - $arrival_in}
}

# --------------------------------------------------------------------------
# Swaps
# --------------------------------------------------------------------------

# swapped holds the original master of every cell that has changed flavour.
proc swap_cell {name tag} {
  global sta_cell swapped
  set cell [dict get $sta_cell $name]
  set master [get_property $cell ref_name]
  if {![dict exists $swapped $name]} {
    dict set swapped $name $master
  }
  replace_cell $cell [flavour_master $master $tag]
}

proc revert_cell {name} {
  global sta_cell swapped
  replace_cell [dict get $sta_cell $name] [dict get $swapped $name]
  dict unset swapped $name
}

# Swapped cells that can move a path: those on it, on its nets, driving
# its cells' inputs and on the clock nets of its registers. A swap also
# changes its input pin capacitance, seen by the driver's other loads, the
# slew at its loads, seen on their other paths, and a register's clock pin
# loads its leaf net.
proc touching_swaps {path} {
  global swapped
  set pins {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    lappend pins $pin
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL}} {
      lappend pins {*}[get_pins -of_objects $net]
    }
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_property $pin instance]
    foreach input [get_pins -of_objects $cell -filter "direction == input"] {
      set input_net [get_nets -quiet -of_objects $input]
      if {$input_net ni {"" NULL}} {
        lappend pins {*}[get_pins -of_objects $input_net -filter "direction == output"]
        if {[get_property $input is_register_clock]} {
          lappend pins {*}[get_pins -of_objects $input_net]
        }
      }
    }
  }
  set names {}
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      continue
    }
    set name [[sta::sta_to_db_inst [get_property $pin instance]] getName]
    if {[dict exists $swapped $name]} {
      lappend names $name
    }
  }
  return $names
}

# --------------------------------------------------------------------------
# Design figures
# --------------------------------------------------------------------------

# Logic cells by flavour, without macros, taps and fillers
proc flavour_counts {} {
  set counts [dict create SL 0 L 0 R 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[is_logic_master $master]} {
      dict incr counts [flavour $master]
    }
  }
  return $counts
}

proc flavour_shares {counts} {
  set total [tcl::mathop::+ {*}[dict values $counts]]
  set text {}
  foreach tag {SL L R} {
    lappend text [format "%s %d (%.2f%%)" $tag [dict get $counts $tag] [expr {100.0 * [dict get $counts $tag] / $total}]]
  }
  join $text ", "
}

# Leakage in mW of the standard cells and the macros at one corner
proc leakage {corner} {
  with_output_to_variable text [list report_power -corner $corner -digits 6]
  set groups [dict create]
  foreach line [split $text \n] {
    if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+\S+\s+\S+\s+(\S+)} $line -> group value]} {
      dict set groups $group [expr {$value * 1e3}]
    }
  }
  set macro [dict get $groups Macro]
  set total [dict get $groups Total]
  list [expr {$total - $macro - [dict get $groups Pad]}] $macro $total
}

# Worst setup slack at SS from a reset pin, in the session's mode. In scan
# shift rst_n reaches the registers' data pins through the reset bypass
# under the 667 ps bound.
proc reset_slack {port} {
  set paths [find_timing_paths -from [get_ports $port] -path_delay max -scenes slow -group_path_count 1]
  if {[llength $paths] == 0} {
    return [list INF ""]
  }
  set path [lindex $paths 0]
  list [get_property $path slack] [get_full_name [get_property $path endpoint]]
}

proc write_figures {file title} {
  global corner_names setup_margin hold_margin
  set out [open $file a]
  puts $out "$title"
  foreach corner $corner_names {
    puts $out [format "  %-8s setup %9.2f ps  hold %9.2f ps" $corner \
      [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
  }
  puts $out [format "  %-8s setup %9.1f ps  hold %9.1f ps" tns \
    [total_negative_slack -max] [total_negative_slack -min]]
  foreach port {rst_n rst_rpt_n} {
    lassign [reset_slack $port] slack endpoint
    if {$slack ne "INF"} {
      set slack [format %.2f $slack]
    }
    puts $out [format "  %-9s %9s ps  to %s" $port $slack $endpoint]
  }
  set late  [find_timing_paths -path_delay max -scenes slow -slack_max $setup_margin -group_path_count 100000 -endpoint_path_count 1]
  set early [find_timing_paths -path_delay min -scenes fast -slack_max $hold_margin -group_path_count 100000 -endpoint_path_count 1]
  puts $out [format "  endpoints under %.0f ps setup at SS: %d, under %.0f ps hold at FF: %d" \
    $setup_margin [llength $late] $hold_margin [llength $early]]
  puts $out "  slew misses at the flow's aim: [sta::max_slew_violation_count]"
  close $out
}
