# ==========================================================================
# stage_timing.tcl  Slack per endpoint and pin slews of a stage
# ==========================================================================
#
# Run as a flow stage with TIMING_DB, TIMING_PARASITICS (placement,
# global_routing or a SPEF file) and TIMING_OUT set. TIMING_PINS names the
# pins whose slew is written, and TIMING_POWER=1 adds the power at the slow
# and typical corners. With TIMING_STAGE set to a stage script, that stage
# runs first in the session and its own state at the end is timed.

set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/clock_figures.tcl

# --------------------------------------------------------------------------
# Database, constraints and parasitics
# --------------------------------------------------------------------------

if {[info exists ::env(TIMING_STAGE)]} {
  # Estimates from a stored 9_grt.odb differ from those that the global
  # route stage ended with, so the stage runs again here, its input
  # database in RESULTS_DIR.
  source $::env(TIMING_STAGE)
} else {
  source $flow_dir/corners.tcl
  read_db $::env(TIMING_DB)
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  source $platform/setRC.tcl
  set_routing_layers -signal M2-M7 -clock M4-M7

  switch -- $::env(TIMING_PARASITICS) {
    placement {
      # As the tree stage ends: clock wires priced on M5, and the SDC read
      # again on the built tree so that port delays count from its mean.
      set_wire_rc -clock -layer M5
      estimate_parasitics -placement
      read_sdc $::env(SDC_FILE)
      estimate_parasitics -placement
    }
    global_routing {
      estimate_parasitics -global_routing
    }
    default {
      foreach corner $corner_names {
        read_spef -corner $corner $::env(TIMING_PARASITICS)
      }
    }
  }
}

set out $::env(TIMING_OUT)
file mkdir $out

# --------------------------------------------------------------------------
# Slack per endpoint, worst over the path groups
# --------------------------------------------------------------------------

proc write_endpoints {side scene file} {
  set worst {}
  foreach path_end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 10000000 \
                      -endpoint_path_count 1] {
    set pin [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
      dict set worst $pin $slack
    }
  }
  set handle [open $file w]
  puts $handle "endpoint\tslack_ps"
  dict for {pin slack} $worst {
    puts $handle [format "%s\t%.3f" $pin $slack]
  }
  close $handle
  puts "$side endpoints at $scene: [dict size $worst]"
}

write_slack_report $out/slack.txt
write_endpoints min fast $out/endpoints_min_fast.tsv
write_endpoints max slow $out/endpoints_max_slow.tsv

# --------------------------------------------------------------------------
# Slew at the fast corner
# --------------------------------------------------------------------------

# The timer gives 0.000 under placement estimates on a net that case
# analysis holds constant (the scan_en tree in function mode).
if {[info exists ::env(TIMING_PINS)]} {
  set handle [open $out/slews_fast.tsv w]
  puts $handle "pin\tslew_ps"
  foreach name $::env(TIMING_PINS) {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      error "stage_timing: no pin $name"
    }
    puts $handle [format "%s\t%.3f" $name [largest_slew $pin fast]]
  }
  close $handle
}

# --------------------------------------------------------------------------
# Power at slow and typical
# --------------------------------------------------------------------------

# No activity is set, so only the leakage figures mean anything.
if {[info exists ::env(TIMING_POWER)] && $::env(TIMING_POWER)} {
  foreach corner {slow typical} {
    report_power -corner $corner -digits 6 > $out/power_$corner.txt
  }
}
