# ==========================================================================
# worst_paths.tcl  Worst setup or hold endpoints of a routed layout
# ==========================================================================
#
# Run as a flow stage with PATHS_DB, PATHS_SPEF, PATHS_SYNTH and PATHS_FILE
# set (make worst-paths). PATHS_CHECK is setup (slow corner, the default)
# or hold (fast corner), and PATHS_COUNT the number of endpoints (30).

set check [expr {[info exists ::env(PATHS_CHECK)] ? $::env(PATHS_CHECK) : "setup"}]
set corner [dict get {setup slow hold fast} $check]
set path_delay [dict get {setup max hold min} $check]
set corner_names [list $corner]
source [file join [file dirname [info script]] .. flow corners.tcl]
source [file join [file dirname [info script]] .. flow clock_figures.tcl]

# The SDC is read after the parasitics, as sign-off reads it, so that the
# port budgets count from the routed mean clock arrival.
read_db $::env(PATHS_DB)
source $platform/setRC.tcl
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set count [expr {[info exists ::env(PATHS_COUNT)] ? $::env(PATHS_COUNT) : 30}]

# --------------------------------------------------------------------------
# Cells as synthesized
# --------------------------------------------------------------------------

# A cell of a path that synthesis did not make was added by a repair, and
# one whose master changed was sized or swapped to another threshold.
set synthesized [dict create]
set netlist [open $::env(PATHS_SYNTH)]
while {[gets $netlist line] >= 0} {
  if {[regexp {^\s*(\S+_ASAP7_75t_\S+)\s+\\?(\S+)\s*\($} $line -> master name]} {
    dict set synthesized [string map {\\ {}} $name] $master
  }
}
close $netlist
if {[dict size $synthesized] == 0} {
  error "no cells read from $::env(PATHS_SYNTH)"
}

# --------------------------------------------------------------------------
# Register tree mean
# --------------------------------------------------------------------------

set tree_mean [dict create]
foreach clock {clk clk_rpt} {
  dict set tree_mean $clock [mean_clock_arrival $clock $corner]
}

proc is_register {cell} {
  regexp {^(SDF|DFF|ICG|fakeram7)} [get_property $cell ref_name]
}

# Early and late rising arrival at a clock pin
proc clock_arrival {pin clock} {
  global corner
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [list "" ""]
  }
  list $early $late
}

# --------------------------------------------------------------------------
# One line a path
# --------------------------------------------------------------------------

set columns {rank slack_ps at_mean stages slvt_pc added resized launch capture cap_mean late_buf closed_by start end end_cell}
set line_format "%-6s %8s %8s %6s %6s %5s %7s %8s %8s %8s %-11s %-24s  %-62s %-62s %s"

proc number {value} {
  expr {$value eq "" ? "-" : [format %.1f $value]}
}

# Stages are the cells between the launch and capture registers. Launch
# latency is the late arrival and capture latency the early one, as the
# check uses them. at_mean is the slack with the capture register moved to
# the mean (midway) arrival of its clock's register tree.
proc path_line {rank path_end} {
  global tree_mean line_format synthesized
  set slack [get_property $path_end slack]
  set start_pin [get_property $path_end startpoint]
  set end_pin [get_property $path_end endpoint]

  set cells {}
  set added 0
  set resized 0
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {![is_register $cell]} {
      set master [get_property $cell ref_name]
      lappend cells $master
      set name [string map {\\ {}} [get_full_name $cell]]
      if {![dict exists $synthesized $name]} {
        incr added
      } elseif {[dict get $synthesized $name] ne $master} {
        incr resized
      }
    }
  }
  set stages [llength $cells]
  set slvt [llength [lsearch -all $cells *_ASAP7_75t_SL]]
  set share [expr {$stages ? 100.0 * $slvt / $stages : 0.0}]

  set launch ""
  if {![get_property $start_pin is_port]} {
    set clock_pin [lindex [get_pins -of_objects [get_cells -of_objects $start_pin] -filter "is_clock"] 0]
    set start_clock [get_property $path_end startpoint_clock]
    if {$clock_pin ne "" && $start_clock ne ""} {
      set launch [lindex [clock_arrival $clock_pin [get_name $start_clock]] 1]
    }
  }

  set capture ""
  set capture_mean ""
  set at_mean ""
  set late_buffer -
  set end_ref port
  if {![get_property $end_pin is_port]} {
    set end_cell [get_cells -of_objects $end_pin]
    set end_ref [get_property $end_cell ref_name]
    set clock_pin [lindex [get_pins -of_objects $end_cell -filter "is_clock"] 0]
    set clock [get_name [get_property $path_end endpoint_clock]]
    lassign [clock_arrival $clock_pin $clock] early late
    if {$early ne ""} {
      set capture $early
      set capture_mean [expr {($early + $late) / 2.0}]
      set at_mean [expr {$slack - ($capture_mean - [dict get $tree_mean $clock])}]
    }
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]]
    if {[string match eco_skew_* [get_full_name $driver]]} {
      set late_buffer [get_full_name $driver]
    }
  }

  set closed_by {}
  if {$late_buffer ne "-"} {
    lappend closed_by late-clock
  }
  if {$added} {
    lappend closed_by buffering
  }
  if {$resized} {
    lappend closed_by sizing
  }
  if {![llength $closed_by]} {
    lappend closed_by no-change
  }

  format $line_format $rank [number $slack] [number $at_mean] $stages [format %.0f $share] $added $resized \
    [number $launch] [number $capture] [number $capture_mean] $late_buffer [join $closed_by +] \
    [get_full_name $start_pin] [get_full_name $end_pin] $end_ref
}

# --------------------------------------------------------------------------
# Worst endpoints over every path group
# --------------------------------------------------------------------------

set out [open $::env(PATHS_FILE) w]
puts $out [format "%s, %s corner, function mode, register-tree mean latency clk %.1f ps, clk_rpt %.1f ps" \
  $check $corner [dict get $tree_mean clk] [dict get $tree_mean clk_rpt]]
puts $out ""
puts $out [format $line_format {*}$columns]

set ranked [lmap path_end [find_timing_paths -path_delay $path_delay -group_path_count $count -endpoint_path_count 1] {
  list [get_property $path_end slack] $path_end
}]
set rank 0
foreach item [lrange [lsort -real -index 0 $ranked] 0 [expr {$count - 1}]] {
  puts $out [path_line [incr rank] [lindex $item 1]]
}

# --------------------------------------------------------------------------
# Registers behind the ECO's late clocks
# --------------------------------------------------------------------------

puts $out "\nEndpoints clocked through the late-capture buffers of the ECO\n"
puts $out [format $line_format {*}$columns]
set rank 0
foreach buffer [get_cells eco_skew_*] {
  set net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
  foreach clock_pin [get_pins -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $clock_pin]
    foreach data_pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $data_pin is_clock] || ![regexp {/(D|SI|SE)$} [get_full_name $data_pin]]} {
        continue
      }
      set path_end [find_timing_paths -path_delay $path_delay -to $data_pin -group_path_count 1]
      if {$path_end ne "" && [regexp {/D$} [get_full_name $data_pin]]} {
        puts $out [path_line [incr rank] $path_end]
      }
    }
  }
}
close $out
