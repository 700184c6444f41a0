# ==========================================================================
# clock_figures.tcl  Latency, port skew, slew, slack and marker reports
# ==========================================================================

# Each interface's registers and the clock that times them.
set port_clocks {chn clk sb clk rpt clk_rpt}

# Rising latency at a clock pin, midway between early and late.
proc latency {pin clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no rising $clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2.0}
}

proc largest_slew {pin corner} {
  with_output_to_variable text [list report_slews -scenes $corner -digits 3 $pin]
  tcl::mathfunc::max 0.0 {*}[regexp -all -inline {[0-9]+\.[0-9]+} $text]
}

# Clock pins of the registers that capture an input or drive an output of
# one interface, through the logic in between.
proc port_register_pins {group} {
  set inputs  [get_ports ${group}_* -filter "direction == input"]
  set outputs [get_ports ${group}_* -filter "direction == output"]
  set cells {}
  if {[llength $inputs]} {
    lappend cells {*}[get_cells -of_objects [get_fanout -from $inputs -endpoints_only -flat]]
  }
  if {[llength $outputs]} {
    lappend cells {*}[get_fanin -to $outputs -startpoints_only -flat -only_cells]
  }
  set pins {}
  foreach name [lsort -unique [lmap cell $cells { get_full_name $cell }]] {
    if {$name eq ""} {
      continue
    }
    # Clock gates whose enables come from a port are no registers.
    set cell [get_cells $name]
    if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
      continue
    }
    lappend pins {*}[get_pins -of_objects $cell -filter "is_clock"]
  }
  return $pins
}

# --------------------------------------------------------------------------
# Clock report
# --------------------------------------------------------------------------

# Skew and latency per corner, the offset of every port register and bank
# from its clock's mean, and the largest clock-pin slew at typical.
proc write_clock_report {file} {
  global corner_names port_clocks
  set out [open $file w]

  foreach corner $corner_names {
    with_output_to_variable text [list report_clock_skew -scenes $corner -digits 1]
    puts $out "Skew, $corner\n$text"
    with_output_to_variable text [list report_clock_latency -scenes $corner -digits 1]
    puts $out "Latency, $corner\n$text"
  }

  set means {}
  foreach clock {clk clk_rpt} {
    foreach corner $corner_names {
      dict set means $clock $corner [mean_clock_arrival $clock $corner]
    }
  }

  puts $out [format "%-6s %-8s %5s %-8s %9s %9s %9s" group clock pins corner mean_ps early_ps late_ps]
  set banks [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram7_*"] -filter "is_clock"]
  set groups [concat $port_clocks [list banks clk]]
  foreach {group clock} $groups {
    set pins [expr {$group eq "banks" ? $banks : [port_register_pins $group]}]
    foreach corner $corner_names {
      set mean [dict get $means $clock $corner]
      set offsets [lmap pin $pins { expr {[latency $pin $clock $corner] - $mean} }]
      puts $out [format "%-6s %-8s %5d %-8s %9.1f %9.1f %9.1f" $group $clock [llength $pins] $corner $mean \
        [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
    }
  }

  set worst 0.0
  set worst_pin ""
  set over 0
  foreach pin [concat [all_registers -clock_pins] $banks] {
    set slew [largest_slew $pin typical]
    if {$slew > 60.0} {
      incr over
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  puts $out [format "\nLargest clock-pin slew at typical: %.1f ps at %s, %d pins over 60 ps" $worst $worst_pin $over]
  close $out
}

# --------------------------------------------------------------------------
# Slack report
# --------------------------------------------------------------------------

proc write_slack_report {file} {
  global corner_names
  set out [open $file w]
  puts $out [format "%-8s %10s %10s" corner setup_ps hold_ps]
  foreach corner $corner_names {
    puts $out [format "%-8s %10.1f %10.1f" $corner [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
  }
  puts $out ""
  with_output_to_variable text {report_tns -max}
  puts $out "setup $text"
  with_output_to_variable text {report_tns -min}
  puts $out "hold $text"
  with_output_to_variable text {report_design_area}
  puts $out $text
  foreach {corner side} {slow max fast min} {
    with_output_to_variable text [list report_checks -path_delay $side -scenes $corner -group_path_count 3 -format end]
    puts $out $text
    with_output_to_variable text [list report_checks -path_delay $side -scenes $corner -fields {slew capacitance fanout}]
    puts $out $text
  }
  close $out
}

# --------------------------------------------------------------------------
# Markers
# --------------------------------------------------------------------------

# Entries of a congestion or router DRC report; a missing file counts none.
proc count_markers {file} {
  if {![file exists $file]} {
    return 0
  }
  set handle [open $file]
  set count [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  return $count
}
