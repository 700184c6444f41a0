# ==========================================================================
# clock_tree.tcl  Insertion delay and skew of each clock tree
# ==========================================================================
#
# Run as a flow stage with CLOCK_DB, CLOCK_SPEF, CLOCK_CORNER and
# CLOCK_FILE set (make clock-tree), one corner a session.

set corner_names [list $::env(CLOCK_CORNER)]
source [file join [file dirname [info script]] .. flow corners.tcl]

set corner $::env(CLOCK_CORNER)
read_db $::env(CLOCK_DB)
source $platform/setRC.tcl
read_spef $::env(CLOCK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# The figures are those of the tree itself, so the derates of the
# constraints are taken off. With them, the minimum takes the early and
# the maximum the late derate.
unset_timing_derate

# --------------------------------------------------------------------------
# Latency of every clock sink
# --------------------------------------------------------------------------

# Registers and banks are the sinks. The report gives the earliest and the
# latest network latency of a rising edge and their difference.
proc tree_figures {clock} {
  global corner
  with_output_to_variable text [list report_clock_latency -clock [get_clocks $clock] -scenes $corner -digits 1]
  # Tcl gives a whole expression the greediness of its first quantifier,
  # so the rising section is cut out before it is read.
  set start [string first "rise -> rise" $text]
  set end   [string first "fall -> fall" $text]
  if {$start < 0 || $end < $start} {
    error "no rising latency of $clock in:\n$text"
  }
  set rising [string range $text $start [expr {$end - 1}]]
  if {![regexp {rise -> rise\s+min\s+max\s+(.*)\n\s*-+\n\s*([-0-9.]+)\s+([-0-9.]+) latency\n\s*([-0-9.]+) skew} $rising -> body low high skew]} {
    error "no rising latency of $clock in:\n$text"
  }
  if {![regexp {([-0-9.]+)\s+network latency (\S+)} $body -> - early_pin]} {
    error "no earliest sink of $clock in:\n$text"
  }
  if {![regexp {\n\s+([-0-9.]+) network latency (\S+)\s*$} $body -> - late_pin]} {
    error "no latest sink of $clock in:\n$text"
  }
  list $low $high $skew $early_pin $late_pin
}

proc sink_count {clock} {
  set pins [get_pins -of_objects [all_registers -clock [get_clocks $clock]] -filter "is_clock"]
  llength $pins
}

# --------------------------------------------------------------------------
# Late capture clocks of the ECO
# --------------------------------------------------------------------------

set late_buffers [get_cells -quiet eco_skew_*]
set late_sinks 0
foreach buffer $late_buffers {
  set net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
  incr late_sinks [llength [get_pins -of_objects $net -filter "is_clock && direction == input"]]
}

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

set out [open $::env(CLOCK_FILE) w]
puts $out [format "%-8s %-8s %7s %9s %9s %8s  %-40s %s" clock corner registers min_ps max_ps skew_ps earliest latest]
foreach clock {clk clk_rpt} {
  lassign [tree_figures $clock] low high skew early_pin late_pin
  puts $out [format "%-8s %-8s %7d %9.1f %9.1f %8.1f  %-40s %s" $clock $corner [sink_count $clock] \
    $low $high $skew $early_pin $late_pin]
}
puts $out [format "late capture clocks: %d buffers, %d clock pins" [llength $late_buffers] $late_sinks]
close $out
