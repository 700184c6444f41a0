# ==========================================================================
# outline.tcl  Revision A database cut down to the revision B outline
# ==========================================================================

source [file join [file dirname [info script]] .. flow common.tcl]

read_db $::env(REVA_DIR)/final/tortona_csi.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Strip height
# --------------------------------------------------------------------------

# Revision A's utilization is the project's own figure for the frozen
# netlist, its taps and its macros over revision A's core. The core keeps
# its width, so whole rows come off the top until that area fills 64%.
set base_report [open $reports/base_utilization.txt]
if {![regexp -line {^utilization\s+([\d.]+) %} [read $base_report] -> base_util]} {
  error "no utilization in $reports/base_utilization.txt"
}
close $base_report
set base_util [expr {$base_util / 100.0}]

set core     [$block getCoreArea]
set die      [$block getDieArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set die_urx  [expr {double([$die xMax]) / $dbu}]
set die_ury  [expr {double([$die yMax]) / $dbu}]

set base_rows  [expr {int(round(double([$core dy]) / $dbu / $row_height))}]
set rev_b_rows [expr {int(round($base_rows * $base_util / $rev_b_util))}]
set strip      [expr {($base_rows - $rev_b_rows) * $row_height}]
set core_ury   [expr {$core_lly + $rev_b_rows * $row_height}]
set die_height [expr {$die_ury - $strip}]

# --------------------------------------------------------------------------
# Physical data of revision A
# --------------------------------------------------------------------------

# Fill, taps, wires and the grid are all made again for the new outline.
set removed_physical 0
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|TAPCELL)} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr removed_physical
  }
}

foreach net [$block getNets] {
  if {[$net isSpecial]} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
  } elseif {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

foreach row [$block getRows] {
  odb::dbRow_destroy $row
}
foreach grid [$block getTrackGrids] {
  odb::dbTrackGrid_destroy $grid
}

# --------------------------------------------------------------------------
# Buffers that follow revision A's placement
# --------------------------------------------------------------------------

# Clock tree, scan_en tree, hold and repair buffers are placed for revision
# A's outline, so they come out here and the later stages buffer again.
# Port buffers stay. A buffer that drives a port is kept, so that every
# port keeps its net.
set buffer_names {
  ^hold[0-9]+$ ^rebuffer[0-9]+$ ^load_slew[0-9]+$ ^clkbuf_ ^clk_bank_leaf_ ^clk_port_leaf_
  ^eco_skew_ ^scan_en_(leaf|mid|upper|branch|root)_[0-9]+$ ^scan_en_pin$
}

proc remove_buffer {inst} {
  set in_net  [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  if {$in_net eq "NULL" || $out_net eq "NULL" || [llength [$out_net getBTerms]]} {
    return 0
  }
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $in_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  return 1
}

# Revision A made its scan_en tree and tuned clock leaves dont_touch.
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

# Revision A's recovery stage swapped cells against its own paths, SLVT
# to LVT among them, and revision B's later repairs may not take SLVT. On
# the netlist of release 2.1 starting from the swapped cells left revision
# B's tree stage 42 ps short (trial B13d). Every swap is undone here, and
# revision B recovers on its own routed database.
set undone 0
set swaps [open $::env(REVA_DIR)/pnr/12_shift_swaps.txt]
while {[gets $swaps line] >= 0} {
  lassign [split $line " "] name from to
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $to} {
    error "recovery swap $name to $to is not in revision A's final database"
  }
  $inst swapMaster [[ord::get_db] findMaster $from]
  incr undone
}
close $swaps

set removed [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
    continue
  }
  foreach pattern $buffer_names {
    if {[regexp $pattern $name]} {
      if {[remove_buffer $inst]} {
        dict incr removed $pattern
      }
      break
    }
  }
}

# Hold repair's RVT cells that the buffer removal left, if any, go to LVT.
set reverted 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_R$} $master _ASAP7_75t_L lvt]} {
    $inst swapMaster [[ord::get_db] findMaster $lvt]
    incr reverted
  }
}

foreach inst [$block getInsts] {
  $inst setPlacementStatus NONE
}

# --------------------------------------------------------------------------
# Die, core, rows and tracks
# --------------------------------------------------------------------------

initialize_floorplan \
  -site asap7sc7p5t \
  -die_area  [list 0 0 $die_urx $die_height] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform/openRoad/make_tracks.tcl

foreach {name value} [list base_rows $base_rows rev_b_rows $rev_b_rows] {
  set property [odb::dbIntProperty_find $block $name]
  if {$property eq "NULL"} {
    odb::dbIntProperty_create $block $name $value
  } else {
    $property setValue $value
  }
}

# Repairs from here on may only buffer and size.
set_opt_config -keep_logic 1 -copy_registers off

# --------------------------------------------------------------------------
# Record
# --------------------------------------------------------------------------

set report [open $reports/outline.txt w]
puts $report [format "%-24s %.2f"   base_util_pct     [expr {100.0 * $base_util}]]
puts $report [format "%-24s %d"     base_rows         $base_rows]
puts $report [format "%-24s %d"     rev_b_rows        $rev_b_rows]
puts $report [format "%-24s %.3f"   strip_um          $strip]
puts $report [format "%-24s %.3f"   core_height_um    [expr {$core_ury - $core_lly}]]
puts $report [format "%-24s %.3f"   die_width_um      $die_urx]
puts $report [format "%-24s %.3f"   die_height_um     $die_height]
puts $report [format "%-24s %.1f"   die_area_um2      [expr {$die_urx * $die_height}]]
puts $report [format "%-24s %.2f"   rev_b_util_pct    [expr {100.0 * $base_util * $base_rows / $rev_b_rows}]]
puts $report [format "%-24s %d"     physical_removed  $removed_physical]
puts $report [format "%-24s %d"     recovery_undone   $undone]
puts $report [format "%-24s %d"     rvt_to_lvt        $reverted]
dict for {pattern count} $removed {
  puts $report [format "%-24s %d"   "removed $pattern" $count]
}
close $report

write_db $results/1_floorplan.odb
