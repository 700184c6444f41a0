# ==========================================================================
# global_route.tcl  Global routes, repair on routed estimates
# ==========================================================================

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_figures.tcl]
source [file join [file dirname [info script]] late_clocks.tcl]

read_db $results/8_shift.odb
read_rvt_masters
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# --------------------------------------------------------------------------
# Layers
# --------------------------------------------------------------------------

# M8 and M9 carry the power grid alone. M1 holds the cells' pins and rails,
# so signals start on M2, and clocks on M4 to keep their resistance low.
# The route stage starts only from a global route with no overflow. With a
# quarter of every layer kept back, A9's global route left 130 edges one or
# two tracks over, nine in ten on M4 and M6, and the router still finished
# it with no violation, so the reserve was more than it needs. M2 and M3
# keep a fifth for pin access and the layers above a tenth.
set_routing_layers -signal M2-M7 -clock M4-M7

# A revision's own stage may set its reserves before it sources this one.
if {![info exists grt_layer_reserves]} {
  set grt_layer_reserves {M2-M3 0.20 M4-M7 0.10}
}
foreach {layers reserve} $grt_layer_reserves {
  set_global_routing_layer_adjustment $layers $reserve
}

# --------------------------------------------------------------------------
# Global route
# --------------------------------------------------------------------------

# The router writes a congestion report only when edges overflow, so an old
# one must not stand in for this run's.
file delete -force $reports/grt_congestion.rpt $reports/grt_congestion_final.rpt

global_route \
  -congestion_iterations    100 \
  -congestion_report_file   $reports/grt_congestion.rpt \
  -verbose

estimate_parasitics -global_routing
write_clock_report $reports/grt_clock_before.txt
write_slack_report $reports/grt_slack_before.txt

# --------------------------------------------------------------------------
# Repair on routed estimates
# --------------------------------------------------------------------------

# Estimates from global routes run some picoseconds behind extraction on
# this kit, so setup gets no margin here, and hold takes the margin set below.
global_route -start_incremental
set_max_fanout $max_fanout [current_design]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
# Area is priced as in the tree stage unless the revision's own stage sets
# a price before it sources this one.
if {![info exists grt_area_per_period]} {
  set grt_area_per_period 20
}
set_opt_config -area_per_period $grt_area_per_period
repair_timing -setup -setup_margin 0

# Late capture clocks, as the ECO gives them, are given here already, so
# that detailed routing starts from a global route that meets setup.
if {[worst_slack -max] < 0} {
  set late [late_capture_clocks eco_skew_grt_]
  puts "late capture clocks: $late buffers"
  if {$late > 0} {
    repair_timing -setup -setup_margin 0
  }
}

# Port repeater chains
#
# Global route read 4.0 ps (A10) and 5.4 ps (B12) more hold slack than
# sign-off at the 95th percentile of the 200 worst hold ends, hence the
# margin of its hold repair.
set block       [ord::get_db_block]
set hold_margin 5.5
set held_chains {}
foreach {group clock} $port_clocks {
  foreach port [get_ports ${group}_* -filter "direction == input"] {
    set endpoints [get_fanout -from $port -endpoints_only -flat]
    if {[llength $endpoints] != 1 || [get_property [lindex $endpoints 0] slack_min] < $hold_margin} {
      continue
    }
    set net   [[$block findBTerm [get_full_name $port]] getNet]
    set chain {}
    while {$net ne "NULL"} {
      lappend chain $net
      set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
      if {[llength $loads] != 1} {
        set chain {}
        break
      }
      set inst [[lindex $loads 0] getInst]
      set cell [[$inst getMaster] getName]
      if {[regexp {^(SDF|DFF)} $cell]} {
        break
      }
      if {![string match BUF* $cell]} {
        set chain {}
        break
      }
      lappend chain $inst
      set net [[$inst findITerm Y] getNet]
    }
    lappend held_chains {*}$chain
  }
}

# The hold repair also pads ends that already meet its margin. Repeater
# chains from input ports that meet it are left out, because on A9 that
# padding put one or two more buffers on each chn_data path and left
# 2 ps of setup within a 433 ps input budget.
foreach object $held_chains {
  $object setDoNotTouch 1
}
puts "port chain nets and buffers left out of hold repair: [llength $held_chains]"
repair_hold -hold_margin $hold_margin
foreach object $held_chains {
  $object setDoNotTouch 0
}
detailed_placement
global_route -end_incremental -congestion_report_file $reports/grt_congestion_final.rpt

check_placement
estimate_parasitics -global_routing
write_clock_report $reports/grt_clock.txt
write_slack_report $reports/grt_slack.txt

set overflow [count_markers $reports/grt_congestion_final.rpt]
set setup_slow [worst_slack -max -scene slow]
set summary [open $reports/grt_summary.txt w]
puts $summary [format "%-28s %6d" "overflow gcell edges, first" [count_markers $reports/grt_congestion.rpt]]
puts $summary [format "%-28s %6d" "overflow gcell edges, final" $overflow]
puts $summary [format "%-28s %6.1f" "setup slack slow, ps" $setup_slow]
close $summary

# The route stage reads these from the database before it starts.
# Revision B starts from revision A's routed database, which holds them
# already, so they are set anew.
set block [ord::get_db_block]
foreach {kind name value} [list Int grt_overflow $overflow Double grt_setup_ps $setup_slow] {
  set property [odb::db${kind}Property_find $block $name]
  if {$property eq "NULL"} {
    odb::db${kind}Property_create $block $name $value
  } else {
    $property setValue $value
  }
}

# The ASAP7 technology LEF carries no antenna rules, so there is nothing
# for an antenna repair to do.

write_db $results/9_grt.odb
