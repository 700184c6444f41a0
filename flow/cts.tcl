# ==========================================================================
# cts.tcl  Clock trees, port and bank leaves, repair after the tree
# ==========================================================================

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_figures.tcl]

read_db $results/7_placed.odb
read_rvt_masters
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_routing_layers -signal M2-M7 -clock M4-M7

# The platform prices clock wires at its 51 ohm/um average. The trunks run
# on M5 and above, which have about 19.
set_wire_rc -clock -layer M5

# --------------------------------------------------------------------------
# Netlist helpers
# --------------------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

proc is_register {inst} {
  regexp {^(SDF|DFF)} [[$inst getMaster] getName]
}

proc centre {box} {
  global dbu
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# The net above a clock pin's buffers: the port, a clock gate's output or,
# for a bank taken off the tree, the net it had.
proc tree_root {net} {
  set inst [driver_of $net]
  while {$inst ne "" && [is_buffer $inst]} {
    set net [[$inst findITerm A] getNet]
    set inst [driver_of $net]
  }
  return $net
}

# Buffers under a root, through buffers alone, that drive register clock
# pins. Gated branches below it are left out.
proc tree_leaves {root} {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set drives_registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst]} {
        lappend nets [[$inst findITerm Y] getNet]
      } elseif {[is_register $inst]} {
        set drives_registers 1
      }
    }
    set driver [driver_of $net]
    if {$drives_registers && $driver ne "" && [is_buffer $driver]} {
      lappend leaves $driver
    }
  }
  return $leaves
}

proc nearest {insts x y} {
  set best ""
  set best_distance Inf
  foreach inst $insts {
    lassign [centre [$inst getBBox]] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

# A new leaf buffer beside the leaf it copies, fed from that leaf's input,
# so that it sits at the same depth of the tree.
proc hang_leaf {name model sinks x y} {
  global block dbu
  set inst [odb::dbInst_create $block [$model getMaster] $name]
  set net  [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect [[$model findITerm A] getNet]
  [$inst findITerm Y] connect $net
  foreach iterm $sinks {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
  $inst setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# A leaf that has lost every sink goes, with its net.
proc drop_idle_leaf {inst} {
  set net [[$inst findITerm Y] getNet]
  if {[llength [$net getITerms]] == 1} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
}

# --------------------------------------------------------------------------
# Bank clock pins off the tree
# --------------------------------------------------------------------------

# The tree builder gives macros a tree of their own, which clocked banks
# far ahead of their registers. Each bank's clock gate comes off now and is
# hung on the register tree below.
set bank_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set gate [driver_of [[$inst findITerm clk] getNet]]
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
      error "[$inst getName] has no clock gate of its own"
    }
    # A gate of the smallest size drives the macro pin at 327 ps of slew
    # at the slow corner, over the 320 ps limit.
    $gate swapMaster [[ord::get_db] findMaster ICGx3_ASAP7_75t_L]
    set iterm [$gate findITerm CLK]
    lappend bank_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "bank clock pins taken off the tree: [llength $bank_clocks]"

# --------------------------------------------------------------------------
# Trees
# --------------------------------------------------------------------------

# Leaves drive at most 24 registers within 30 um. BUFx4 is left out
# because on A9 it drove branches of nine or ten buffers at 60 to 70 ps a
# stage, which made the late tail of the array and the search. Without the
# 40 ps bound the tree comes about 30 ps earlier, but no feed is then early
# enough to put the banks ahead of the registers. Further options of the
# tree builder come from CTS_ARGS.
set tree_args {
  -root_buf                     BUFx24_ASAP7_75t_L
  -buf_list                     {BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
  -sink_clustering_size         24
  -sink_clustering_max_diameter 30
  -max_skew                     40
}
if {[info exists ::env(CTS_ARGS)]} {
  lappend tree_args {*}$::env(CTS_ARGS)
}
clock_tree_synthesis {*}$tree_args

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1

# --------------------------------------------------------------------------
# Banks on the register tree
# --------------------------------------------------------------------------

# Each bank gets a leaf of its own, a copy of the nearest register leaf
# under the net that it had.
set bank_leaves {}
set index 0
foreach entry $bank_clocks {
  lassign $entry iterm net
  lassign [centre [$iterm getBBox]] x y
  set model [nearest [tree_leaves $net] $x $y]
  if {$model eq ""} {
    error "[[$iterm getInst] getName] finds no register leaf under [$net getName]"
  }
  lappend bank_leaves [hang_leaf clk_bank_leaf_$index $model [list $iterm] $x $y]
  incr index
}

# --------------------------------------------------------------------------
# Port registers
# --------------------------------------------------------------------------

set port_groups {}
foreach {group clock} $port_clocks {
  set registers {}
  foreach pin [port_register_pins $group] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[is_register $inst]} {
      lappend registers $inst
    }
  }
  dict set port_groups $group $registers
  puts "$group port registers: [llength $registers]"
}

# --------------------------------------------------------------------------
# Port leaves
# --------------------------------------------------------------------------

# Port registers leave the leaves that they shared with core registers and
# get leaves of their own. A group is halved across its longer side until
# each leaf holds port_leaf_size registers or fewer within port_leaf_span
# (half perimeter, um).
set port_leaf_size 16
set port_leaf_span 20.0

proc split_cluster {points size span} {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $points] <= $size && $width + $height <= $span} {
    return [list $points]
  }
  set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $points]
  set half [expr {[llength $sorted] / 2}]
  concat [split_cluster [lrange $sorted 0 $half-1] $size $span] [split_cluster [lrange $sorted $half end] $size $span]
}

set port_leaves {}
set old_leaves {}
dict for {group registers} $port_groups {
  set by_root {}
  foreach inst $registers {
    set iterm [$inst findITerm CLK]
    lassign [centre [$inst getBBox]] x y
    set net [$iterm getNet]
    dict set old_leaves [driver_of $net] 1
    dict lappend by_root [tree_root $net] [list $x $y $iterm]
  }
  set index 0
  dict for {root points} $by_root {
    set leaves [tree_leaves $root]
    foreach cluster [split_cluster $points $port_leaf_size $port_leaf_span] {
      set x [expr {[tcl::mathop::+ {*}[lmap point $cluster { lindex $point 0 }]] / [llength $cluster]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $cluster { lindex $point 1 }]] / [llength $cluster]}]
      set model [nearest $leaves $x $y]
      set leaf [hang_leaf clk_port_leaf_${group}_$index $model [lmap point $cluster { lindex $point 2 }] $x $y]
      lappend port_leaves [list $leaf [dict get $port_clocks $group]]
      incr index
    }
  }
}
dict for {inst unused} $old_leaves {
  if {$inst ne "" && [is_buffer $inst]} {
    drop_idle_leaf $inst
  }
}
puts "port leaves: [llength $port_leaves]"

global_connect
detailed_placement
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Leaves against the mean
# --------------------------------------------------------------------------

# Each new leaf takes the buffer size, and the feed from its parent net or
# the net above, that brings its pins nearest their aim at every corner
# without a slew over leaf_slew at typical. Port registers aim at their
# clock's mean. The sign-off bar is 30 ps, and routing moves leaves by a
# few picoseconds.
set leaf_slew  50.0
set leaf_sizes {BUFx2 BUFx3 BUFx4 BUFx5 BUFx6f BUFx8 BUFx10 BUFx12}

# The banks hold their inputs 50 ps past the clock at every corner, and
# their write paths have hundreds of picoseconds to spare. Banks are
# therefore clocked bank_lead ahead of the registers, which saves several
# hold buffers on each of about 1,600 inputs and helps the read paths.
set bank_lead 25.0

set clock_means {}
foreach clock {clk clk_rpt} {
  foreach corner $corner_names {
    dict set clock_means $clock $corner [mean_clock_arrival $clock $corner]
  }
}

# A bank leaf is judged at the macro's clock pin, behind its clock gate
proc leaf_sinks {leaf} {
  set pins {}
  foreach pin [get_pins -of_objects [get_nets [[[$leaf findITerm Y] getNet] getName]] -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    if {[string match ICG* [get_property $cell ref_name]]} {
      set gated [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      lappend pins {*}[get_pins -of_objects $gated -filter "direction == input"]
    } else {
      lappend pins $pin
    }
  }
  return $pins
}

# The parent net and up to feed_depth nets above it. A bank lies behind
# its gate and runs 25 ps ahead of the registers, so its leaf is fed two
# or three levels above the register leaves.
set feed_depth 4

proc feed_nets {leaf} {
  global feed_depth
  set net [[$leaf findITerm A] getNet]
  set feeds [list $net]
  for {set level 0} {$level < $feed_depth} {incr level} {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer $driver]} {
      break
    }
    set net [[$driver findITerm A] getNet]
    lappend feeds $net
  }
  return $feeds
}

proc mean_latency {pins clock corner} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [latency $pin $clock $corner]}]
  }
  expr {$sum / [llength $pins]}
}

# Distance from the aim at the worst corner; slews over the limit at the
# leaf's own loads count as far off. The macro pin behind a bank's gate is
# not judged, because the ICGx3 drives it at 60 to 70 ps at typical
# whatever the leaf. Judged there, every bank leaf missed and the banks ran
# up to 74 ps late on A9.
proc leaf_miss {leaf pins clock aim} {
  global corner_names clock_means leaf_slew
  set miss 0.0
  foreach corner $corner_names {
    set offset [expr {[mean_latency $pins $clock $corner] - [dict get $clock_means $clock $corner] - $aim}]
    set miss [expr {max($miss, abs($offset))}]
  }
  set loads [get_pins -of_objects [get_nets [[[$leaf findITerm Y] getNet] getName]] -filter "direction == input"]
  foreach pin $loads {
    if {[largest_slew $pin typical] > $leaf_slew} {
      set miss [expr {$miss + 1000.0}]
    }
  }
  return $miss
}

# A bank leaf is moved beside the driver of its feed, so that it drives
# the long wire to its gate. Left at the macro, that wire hung on a trunk
# net and made every register below the net later.
proc attach {leaf feed follow} {
  set input [$leaf findITerm A]
  if {$feed ne [$input getNet]} {
    $input disconnect
    $input connect $feed
  }
  if {$follow} {
    set driver [driver_of $feed]
    if {$driver ne ""} {
      $leaf setLocation {*}[$driver getLocation]
    }
  }
  estimate_parasitics -placement
}

# Tries each size on each feed and keeps the best. A new feed changes the
# wire of its net, so the estimate is made again before it is judged.
proc tune_leaf {leaf clock aim feeds follow} {
  global leaf_sizes
  set pins  [leaf_sinks $leaf]
  set input [$leaf findITerm A]
  set best_miss Inf
  set best {}
  foreach feed $feeds {
    if {$best_miss <= 3.0} {
      break
    }
    if {$feed ne [$input getNet] || $follow} {
      attach $leaf $feed $follow
    }
    foreach size $leaf_sizes {
      replace_cell [$leaf getName] ${size}_ASAP7_75t_L
      set miss [leaf_miss $leaf $pins $clock $aim]
      if {$miss < $best_miss} {
        set best_miss $miss
        set best [list $feed ${size}_ASAP7_75t_L]
      }
    }
  }
  if {[lindex $best 0] ne [$input getNet]} {
    attach $leaf [lindex $best 0] $follow
  }
  replace_cell [$leaf getName] [lindex $best 1]
  puts [format "%-24s %-20s %-24s aim %6.1f, off by %6.1f ps" [$leaf getName] [lindex $best 1] [[lindex $best 0] getName] $aim $best_miss]
}

# Banks go first, because their leaves load the upper nets that the port
# leaves hang below.
set tuned_leaves {}
foreach leaf $bank_leaves {
  lappend tuned_leaves [list $leaf clk [expr {-$bank_lead}] 1]
}
foreach entry $port_leaves {
  lappend tuned_leaves [concat $entry 0.0 0]
}

foreach entry $tuned_leaves {
  lassign $entry leaf clock aim follow
  tune_leaf $leaf $clock $aim [feed_nets $leaf] $follow
}

# Legalizing moves the leaves a little, so each size is checked again on
# its final place and feed.
global_connect
detailed_placement
estimate_parasitics -placement
foreach entry $tuned_leaves {
  lassign $entry leaf clock aim follow
  tune_leaf $leaf $clock $aim [list [[$leaf findITerm A] getNet]] 0
}

foreach entry $tuned_leaves {
  set_dont_touch [[lindex $entry 0] getName]
}

global_connect
detailed_placement
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Constraints against the built tree
# --------------------------------------------------------------------------

# Port delays now count from the mean arrival of each clock's registers.
read_sdc $::env(SDC_FILE)
write_clock_report $reports/cts_tree.txt

# --------------------------------------------------------------------------
# Repair after the tree
# --------------------------------------------------------------------------

# Every corner is loaded, so setup is repaired at slow and hold at fast.
# The SDC's 8 ps of hold uncertainty is the specification's margin, and
# the flow's own margin covers only what its estimates read above
# sign-off. At the 200 worst hold ends of A10 and B12 this stage read 4.5
# and 3.6 ps more slack than sign-off at the 95th percentile, hence 5 ps.
# The shift stage uses the same margin, because the scan hops are the same
# checks in both modes.
set tree_hold_margin 5.0
set_max_fanout $max_fanout [current_design]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# Repair meets the tree with the clock gates' enables 180 ps short, on the
# reset that holds every gate open. Its first sizing pass then left 4,400
# ends failing, down from 500, and with the default price of area it
# stopped near -40 ps (RSZ-9933). Cells are not made smaller here, and area
# is priced as in the ECO.
if {![info exists tree_area_per_period]} {
  set tree_area_per_period 20
}
set_opt_config -area_per_period $tree_area_per_period
repair_timing -setup -setup_margin 5 -skip_size_down
repair_hold -hold_margin $tree_hold_margin
detailed_placement
check_placement
estimate_parasitics -placement

write_clock_report $reports/cts_clock.txt
write_slack_report $reports/cts_slack.txt
report_cts -out_file $reports/cts_tree_cells.txt

write_db $results/8_cts.odb
