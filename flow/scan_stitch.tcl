# ==========================================================================
# scan_stitch.tcl  Scan chains by location and the scan_en tree
# ==========================================================================
#
# Sourced by global_place.tcl between its two placements.

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# --------------------------------------------------------------------------
# Clock domain of each scan flop
# --------------------------------------------------------------------------

# Before the clock tree a flop's clock comes from a port, possibly through
# the unit and slot clock gates.
proc clock_root {net} {
  global roots
  if {[dict exists $roots $net]} {
    return [dict get $roots $net]
  }
  set root ""
  set bterms [$net getBTerms]
  if {[llength $bterms]} {
    set root [[lindex $bterms 0] getName]
  } else {
    set inst [driver_inst $net]
    if {$inst ne "" && [regexp {^(ICG|BUF|INV)} [[$inst getMaster] getName] kind]} {
      set input [expr {$kind eq "ICG" ? "CLK" : "A"}]
      set root [clock_root [[$inst findITerm $input] getNet]]
    }
  }
  dict set roots $net $root
  return $root
}

set roots [dict create]
set domain [dict create clk {} clk_rpt {}]
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {![dict exists $domain $root]} {
      error "[$inst getName] is clocked from '$root', outside both scan domains"
    }
    dict lappend domain $root $inst
  }
}

# --------------------------------------------------------------------------
# Synchronizer first stages
# --------------------------------------------------------------------------

# A first stage has, within a few gates of its D, a flop of the other
# domain or an asynchronous reset pin (the reset-state synchronizers take
# the other side's reset through the test-mode bypass). No chain may end on
# one, because its output can be metastable in function mode.
proc crosses {inst others} {
  set frontier [list [[$inst findITerm D] getNet]]
  set seen [dict create]
  for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL" || [dict exists $seen $net] || [dict size $seen] > 64} {
        continue
      }
      dict set seen $net 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] in {rst_n rst_rpt_n}} {
          return 1
        }
      }
      set driver [driver_inst $net]
      if {$driver eq ""} {
        continue
      }
      if {[dict exists $others $driver]} {
        return 1
      }
      if {[[$driver getMaster] isBlock] || [string match SDF* [[$driver getMaster] getName]]} {
        continue
      }
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          lappend next [$iterm getNet]
        }
      }
    }
    set frontier $next
  }
  return 0
}

set first_stage [dict create]
foreach {root other} {clk clk_rpt clk_rpt clk} {
  set others [dict create]
  foreach inst [dict get $domain $other] {
    dict set others $inst 1
  }
  foreach inst [dict get $domain $root] {
    if {[crosses $inst $others]} {
      dict set first_stage $inst 1
    }
  }
}
puts "synchronizer first stages: [dict size $first_stage]"

# --------------------------------------------------------------------------
# Chain order
# --------------------------------------------------------------------------

# A chain is a loop of serpentines through bands this high, north up the
# west half of its flops and back south down the east half, turning at each
# band so that every hop is short. Both halves run west along their lowest
# band, so the loop closes there, between the halves.
set band_step 5.0

proc serpentine_rows {insts} {
  global band_step
  set rows [dict create]
  foreach inst $insts {
    lassign [centre $inst] x y
    dict lappend rows [expr {int(floor($y / $band_step))}] [list $x $inst]
  }
  set order {}
  foreach key [lsort -integer [dict keys $rows]] {
    set row [lmap item [lsort -real -index 0 [dict get $rows $key]] { lindex $item 1 }]
    lappend order [expr {[llength $order] % 2 ? $row : [lreverse $row]}]
  }
  return $order
}

proc pin_centre {name} {
  global block dbu
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc distance {inst point} {
  lassign [centre $inst] x y
  expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}
}

# The ends of a chain are the flops nearest its scan_in and scan_out pins,
# taken before the strips are cut, so that a pin over a neighbouring strip
# still gets a near end. Neither end may be a synchronizer first stage.
proc nearest {insts point} {
  global first_stage ends
  set best ""
  foreach inst $insts {
    if {[dict exists $first_stage $inst] || [dict exists $ends $inst]} {
      continue
    }
    set length [distance $inst $point]
    if {$best eq "" || $length < $best} {
      set best $length
      set found $inst
    }
  }
  if {$best eq ""} {
    error "no flop is left for a chain end near $point"
  }
  dict set ends $found 1
  return $found
}

# The loop through the rest of a chain is opened where it passes nearest
# the two ends.
proc chain_order {head insts tail} {
  set flops [lsort -real -index 0 [lmap inst $insts { list [lindex [centre $inst] 0] $inst }]]
  set flops [lmap item $flops { lindex $item 1 }]
  set half [expr {[llength $flops] / 2}]
  set loop [concat {*}[serpentine_rows [lrange $flops 0 [expr {$half - 1}]]] \
    {*}[lreverse [serpentine_rows [lrange $flops $half end]]]]

  set head_point [centre $head]
  set tail_point [centre $tail]
  set count [llength $loop]
  set best ""
  for {set index 0} {$index < $count} {incr index} {
    set first [lindex $loop $index]
    set last  [lindex $loop [expr {($index + $count - 1) % $count}]]
    set cost [expr {[distance $first $head_point] + [distance $last $tail_point]}]
    if {$best eq "" || $cost < $best} {
      set best $cost
      set cut $index
    }
  }
  concat [list $head] [lrange $loop $cut end] [lrange $loop 0 [expr {$cut - 1}]] [list $tail]
}

# Core chains take equal shares of the core flops, their ends first and the
# rest in strips from west to east, so that no two chain lengths differ by
# more than six flops. The report chain holds every report-domain flop.
set core_chains 7
set ends [dict create]
set chain_ends {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set head [nearest [dict get $domain clk] [pin_centre scan_in\[$chain\]]]
  lappend chain_ends $head [nearest [dict get $domain clk] [pin_centre scan_out\[$chain\]]]
}

set core_flops {}
foreach inst [dict get $domain clk] {
  if {![dict exists $ends $inst]} {
    lappend core_flops [list [lindex [centre $inst] 0] $inst]
  }
}
set core_flops [lmap item [lsort -real -index 0 $core_flops] { lindex $item 1 }]
set share [expr {int(ceil([llength [dict get $domain clk]] / double($core_chains))) - 2}]

set chains {}
foreach {head tail} $chain_ends {
  set chain [expr {[llength $chains] / 2}]
  set strip [lrange $core_flops [expr {$chain * $share}] [expr {($chain + 1) * $share - 1}]]
  lappend chains $chain [chain_order $head $strip $tail]
}

set head [nearest [dict get $domain clk_rpt] [pin_centre scan_in\[7\]]]
set tail [nearest [dict get $domain clk_rpt] [pin_centre scan_out\[7\]]]
set strip [lmap inst [dict get $domain clk_rpt] { if {[dict exists $ends $inst]} continue; set inst }]
lappend chains 7 [chain_order $head $strip $tail]

# --------------------------------------------------------------------------
# Stitching
# --------------------------------------------------------------------------

# SI takes the previous flop's QN, so a chain inverts at every stage. The
# tail is ANDed with test_mode, which holds scan_out at 0 in function mode
# in place of the tie cell that the netlist has there.
set test_mode_net [port_net test_mode]
set and_master    [$db findMaster AND2x2_ASAP7_75t_L]

set report [open $reports/scan_chains.txt w]
foreach {chain order} $chains {
  set previous [port_net scan_in\[$chain\]]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst QN]
  }

  # The netlist ties scan_out low, through a port buffer on a shared tie.
  set out_net [port_net scan_out\[$chain\]]
  set driver [driver_inst $out_net]
  if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
    set tie_net [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    set driver [driver_inst $tie_net]
    if {[llength [$tie_net getITerms]] == 1} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $tie_net
    }
    set driver ""
  }
  if {$driver ne ""} {
    if {![string match TIELO* [[$driver getMaster] getName]]} {
      error "scan_out\[$chain\] is driven by [$driver getName], not by a tie cell"
    }
    odb::dbInst_destroy $driver
  }
  set gate [odb::dbInst_create $block $and_master scan_out_gate_$chain]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $test_mode_net
  [$gate findITerm Y] connect $out_net
  lassign [centre [lindex $order end]] x y
  $gate setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
  $gate setPlacementStatus PLACED

  puts $report [format "chain %d  %5d flops  head %s  tail %s" $chain [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $report

# --------------------------------------------------------------------------
# scan_en tree
# --------------------------------------------------------------------------

# scan_en is constant in both modes, so no repair step buffers it. Leaf
# buffers serve the enables of one tile, and each level above serves a
# larger tile, up to one branch buffer in each quarter of the die, so that
# every pin stays under the 320 ps slew limit. A root at the centre drives
# the four branches, and a buffer at the pin drives the root. All of it is made
# dont_touch once wired, or timing-driven placement strips it again.
proc buffer_level {loads tile most master prefix {tile_y ""}} {
  global block db dbu
  if {$tile_y eq ""} {
    set tile_y $tile
  }
  set groups [dict create]
  foreach iterm $loads {
    lassign [centre [$iterm getInst]] x y
    dict lappend groups [expr {int($x / $tile)}],[expr {int($y / $tile_y)}] [list $x $y $iterm]
  }
  set buffers {}
  dict for {key members} $groups {
    set members [lsort -real -index 0 $members]
    for {set start 0} {$start < [llength $members]} {incr start $most} {
      set part [lrange $members $start [expr {$start + $most - 1}]]
      set name ${prefix}_[llength $buffers]
      set net [odb::dbNet_create $block ${name}_net]
      set buffer [odb::dbInst_create $block [$db findMaster $master] $name]
      [$buffer findITerm Y] connect $net
      set sum_x 0.0
      set sum_y 0.0
      foreach member $part {
        lassign $member x y iterm
        $iterm disconnect
        $iterm connect $net
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      $buffer setLocation [expr {int($sum_x / [llength $part] * $dbu)}] [expr {int($sum_y / [llength $part] * $dbu)}]
      $buffer setPlacementStatus PLACED
      lappend buffers [$buffer findITerm A]
    }
  }
  return $buffers
}

set scan_enable [port_net scan_en]
set enables [lmap iterm [$scan_enable getITerms] { set iterm }]
set leaves  [buffer_level $enables 16.0 24 BUFx6f_ASAP7_75t_L  scan_en_leaf]
set middles [buffer_level $leaves  48.0 12 BUFx12f_ASAP7_75t_L scan_en_mid]
set uppers  [buffer_level $middles 96.0 16 BUFx16f_ASAP7_75t_L scan_en_upper]

# One branch buffer for each quarter of the die
set die [$block getDieArea]
set quarter_x [expr {[$die dx] / 2.0 / $dbu + 0.01}]
set quarter_y [expr {[$die dy] / 2.0 / $dbu + 0.01}]
set branches [buffer_level $uppers $quarter_x 16 BUFx16f_ASAP7_75t_L scan_en_branch $quarter_y]
set roots    [buffer_level $branches 1e6 16 BUFx16f_ASAP7_75t_L scan_en_root]

# Pin buffer
set pin_box [lindex [[lindex [[$block findBTerm scan_en] getBPins] 0] getBoxes] 0]
set pin_buffer [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_L] scan_en_pin]
set pin_net [odb::dbNet_create $block scan_en_pin_net]
[$pin_buffer findITerm Y] connect $pin_net
foreach iterm $roots {
  $iterm connect $pin_net
}
$pin_buffer setLocation [$pin_box xMin] [expr {[$pin_box yMin] + 2 * $dbu}]
$pin_buffer setPlacementStatus PLACED
set roots [list [$pin_buffer findITerm A]]
[lindex $roots 0] connect $scan_enable

foreach iterm [concat $leaves $middles $uppers $branches $roots] {
  [$iterm getInst] setDoNotTouch 1
  [[[$iterm getInst] findITerm Y] getNet] setDoNotTouch 1
}
puts "scan_en tree: [llength $enables] enables, [llength $leaves] leaves, [llength $middles] middle, [llength $uppers] upper and [llength $branches] branch buffers"

global_connect
