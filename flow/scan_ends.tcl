# ==========================================================================
# scan_ends.tcl  Scan chain ends held by their pins
# ==========================================================================
#
# Sourced by both revisions' global placement after regions.tcl.

# Timing-driven placement pulls the first and last flops of a chain to
# their logic, which can lie across the die from the scan pins. Each pair
# is therefore fenced into the lowest rows under its pins for the whole
# stage. The fences are released at the end of the stage, after every end
# is checked against scan_end_reach (common.tcl), which the floorplan check
# applies to the final layout too.
set scan_end_rows  4
set scan_end_width 6.0

proc scan_pin_centre {name} {
  global block dbu
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc scan_end_distance {inst pin} {
  global dbu
  set box [$inst getBBox]
  lassign [scan_pin_centre $pin] x y
  expr {abs(([$box xMin] + [$box xMax]) / 2.0 / $dbu - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 / $dbu - $y)}
}

# Port and repair buffers can sit between a pin and its flop, and the
# test_mode gate before scan_out.
proc chain_head {net} {
  while {$net ne "NULL"} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set next [[$inst findITerm Y] getNet]
      }
    }
    set net $next
  }
  return ""
}

proc chain_tail {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master]} {
        return $inst
      }
      if {[regexp {^(BUF|HB|INV|CKINV|AND2)} $master]} {
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend nets [$input getNet]
          }
        }
      }
    }
  }
  return ""
}

# A fence spans the lowest rows under the pin pair, narrowed to clear the
# banks and their halos on either side. A flop leaves its unit's region
# for it.
proc fence_scan_ends {} {
  global block dbu core_lly macro_halo row_height scan_end_rows scan_end_width
  set ends {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set head [chain_head [[$block findBTerm scan_in\[$chain\]] getNet]]
    set tail [chain_tail [[$block findBTerm scan_out\[$chain\]] getNet]]
    if {$head eq "" || $tail eq ""} {
      error "chain $chain has no scan flop at one of its pins"
    }

    lassign [scan_pin_centre scan_in\[$chain\]] in_x in_y
    lassign [scan_pin_centre scan_out\[$chain\]] out_x out_y
    if {max($in_y, $out_y) > $core_lly} {
      error "the scan pins of chain $chain are not on the south edge"
    }
    set middle [expr {($in_x + $out_x) / 2}]
    set x0 [expr {$middle - $scan_end_width / 2}]
    set x1 [expr {$middle + $scan_end_width / 2}]
    set y0 $core_lly
    set y1 [expr {$core_lly + $scan_end_rows * $row_height}]
    foreach inst [$block getInsts] {
      if {![[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      set left   [expr {double([$box xMin]) / $dbu - $macro_halo}]
      set right  [expr {double([$box xMax]) / $dbu + $macro_halo}]
      set bottom [expr {double([$box yMin]) / $dbu - $macro_halo}]
      set top    [expr {double([$box yMax]) / $dbu + $macro_halo}]
      if {$bottom >= $y1 || $top <= $y0 || $left >= $x1 || $right <= $x0} {
        continue
      }
      if {($left + $right) / 2 < $middle} {
        set x0 [expr {max($x0, $right)}]
      } else {
        set x1 [expr {min($x1, $left)}]
      }
    }
    if {$x1 - $x0 < 1.0} {
      error "no room for the ends of chain $chain under its pins"
    }

    foreach inst [list $head $tail] {
      set region [$inst getRegion]
      if {$region ne "NULL"} {
        $region removeInst $inst
      }
    }
    make_region scan_end_$chain [list $head $tail] $x0 $y0 $x1 $y1
    lappend ends $chain $head $tail
  }
  return $ends
}

proc release_scan_ends {ends} {
  global block scan_end_reach
  set far 0
  foreach {chain head tail} $ends {
    foreach inst [list $head $tail] pin [list scan_in\[$chain\] scan_out\[$chain\]] {
      set length [scan_end_distance $inst $pin]
      puts [format "%-12s %6.1f um from %s" $pin $length [$inst getName]]
      if {$length > $scan_end_reach} {
        incr far
      }
    }
    set region [$block findRegion scan_end_$chain]
    foreach inst [list $head $tail] {
      $region removeInst $inst
    }
    odb::dbRegion_destroy $region
  }
  if {$far} {
    error "$far scan chain ends lie more than $scan_end_reach um from their pins"
  }
}
