# ==========================================================================
# clock_groups.tcl  Clock insertion and skew by sink group, one corner
# ==========================================================================

set corner_names [list $::env(CLOCK_CORNER)]
source [file join [file dirname [info script]] .. flow corners.tcl]
source [file join [file dirname [info script]] .. flow clock_figures.tcl]

set corner $::env(CLOCK_CORNER)
read_db $::env(CLOCK_DB)
source $platform/setRC.tcl
read_spef $::env(CLOCK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# Insertion is taken midway between the early and the late arrival of a
# rising edge, with the derates off, as the tree stage aims its leaves.
unset_timing_derate

proc arrival {pin} {
  with_output_to_variable text [list report_arrival -scene $::corner -digits 3 $pin]
  if {[regexp {\((clk_rpt|clk) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
    return [list $clock [expr {($early + $late) / 2.0}]]
  }
  return {}
}

# --------------------------------------------------------------------------
# Sink groups of the clock plan
# --------------------------------------------------------------------------

set port_of {}
foreach group {chn sb rpt} {
  foreach pin [port_register_pins $group] {
    dict set port_of [get_full_name $pin] $group
  }
}

proc group_of {name ref} {
  global port_of
  if {[dict exists $port_of $name]} {
    return [dict get $port_of $name]
  }
  if {[string match fakeram7_64x28* $ref]} {
    return freq_banks
  }
  if {[string match fakeram7_* $ref]} {
    return [expr {[string match *g_bd* $name] ? "beam_banks" : "chan_banks"}]
  }
  foreach {pattern group} {
    u_mac_array.* array u_search.* search u_chan_store.* chan_store
    u_quantizer.* report u_packer.* report u_rpt_fifo.* report
  } {
    if {[string match $pattern $name]} {
      return $group
    }
  }
  return other
}

set pins [concat [all_registers -clock_pins] \
  [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram7_*"] -filter "is_clock"]]

# The banks' clock pins are registers' clock pins too, so each pin is
# counted once.
set figures {}
set registers {}
set seen {}
foreach pin $pins {
  set name [get_full_name $pin]
  if {[dict exists $seen $name]} {
    continue
  }
  dict set seen $name 1
  set ref [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $ref]} {
    continue
  }
  set found [arrival $pin]
  if {![llength $found]} {
    error "no clock arrives at $name"
  }
  lassign $found clock time
  set group [group_of $name $ref]
  dict lappend figures "$clock $group" $time
  if {![string match *banks $group]} {
    dict lappend registers $clock $time
  }
}

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

# Each group is given as its spread about the mean of its clock's
# registers, which is what the port budgets count from.
set out [open $::env(CLOCK_FILE) w]
puts $out [format "%-8s %-8s %-11s %6s %8s %8s %8s %8s %8s" corner clock group sinks min_ps mean_ps max_ps window skew_ps]
foreach clock {clk clk_rpt} {
  set times [dict get $registers $clock]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  foreach group {registers chn sb rpt chan_banks freq_banks beam_banks array search chan_store report other} {
    if {$group eq "registers"} {
      set times [dict get $registers $clock]
    } elseif {[dict exists $figures "$clock $group"]} {
      set times [dict get $figures "$clock $group"]
    } else {
      continue
    }
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set group_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $out [format "%-8s %-8s %-11s %6d %8.1f %8.1f %8.1f %+4.0f..%+-4.0f %6.1f" $corner $clock $group [llength $times] \
      $low $group_mean $high [expr {$low - $mean}] [expr {$high - $mean}] [expr {$high - $low}]]
  }
}
close $out
