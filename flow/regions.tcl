# ==========================================================================
# regions.tcl  Placement regions of the search and report units
# ==========================================================================
#
# Sourced by both revisions' global placement before the first placement.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]

set bank_master [[ord::get_db] findMaster fakeram7_256x32]
set bank_width  [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set band_end    [expr {$core_llx + 9 * (2 * $bank_width + $pair_channel)}]
set rev_b_height [expr {[[odb::dbIntProperty_find $block rev_b_rows] getValue] * $row_height}]

# Each region holds its members at the placement target of the stage that
# sources this file, so that the placer meets it inside the region too.
if {![info exists region_density]} {
  error "regions.tcl needs region_density"
}

# Every global placement that sees these regions stops at 2% overflow. The
# placer keeps other cells out of a region only by counting it as full, so
# at its default of 10% cells pulled in by their nets stay inside, and
# legalization moves them out to the region's edge.
set region_overflow 0.02

# --------------------------------------------------------------------------
# Members and their area
# --------------------------------------------------------------------------

proc cell_area {cells} {
  global dbu
  set area 0.0
  foreach inst $cells {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  return $area
}

# Logic outside every unit (cells that synthesis or an earlier repair put at
# the top level) joins a region when every cell it connects to lies in that
# region, or a cone would be split across the fence. A cell that touches a
# port, a free cell or another region stays free, since a fence would pull
# it away from one side. Nets to more than 32 pins say nothing of where a
# cell belongs. The frequency-domain bank wrappers (clock gates and
# multiplexers) stay free too, by their banks, which revision B moves next
# to the bands.
proc region_cells {units} {
  global block
  set region_of [dict create]
  set loose {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isDoNotTouch]} {
      continue
    }
    set name [$inst getName]
    if {[regexp {^(u_\w+)\.} $name -> unit]} {
      if {[dict exists $units $unit] && ![regexp {^u_quantizer\.g_fd\[\d+\]\.u_bank\.} $name]} {
        dict set region_of $inst [dict get $units $unit]
      } else {
        dict set region_of $inst ""
      }
    } else {
      lappend loose $inst
    }
  }
  for {set pass 0} {$pass < 4} {incr pass} {
    set joined 0
    foreach inst $loose {
      if {[dict exists $region_of $inst]} {
        continue
      }
      set votes [dict create]
      set known 0
      set open 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32} {
          continue
        }
        if {[llength [$net getBTerms]]} {
          incr open
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} {
            continue
          }
          if {[dict exists $region_of $neighbour]} {
            dict incr votes [dict get $region_of $neighbour]
            incr known
          } else {
            incr open
          }
        }
      }
      if {$open} {
        continue
      }
      dict for {region count} $votes {
        if {$region ne "" && $count == $known} {
          dict set region_of $inst $region
          incr joined
        }
      }
    }
    if {$joined == 0} {
      break
    }
  }
  set members [dict create]
  dict for {inst region} $region_of {
    if {$region ne ""} {
      dict lappend members $region $inst
    }
  }
  return $members
}

# Free cells that placement and repair leave inside a region join it, so
# that legalization keeps them where the placer put them. With reach
# "closed" a cell joins only when every cell it connects to is a member or
# another such cell, so that no cone is split across the region's edge.
# With reach "all" every free cell inside joins: on revision B the closed
# rule left free the search cells that also reach a cell outside, and
# legalization moved them to the region's edge, which took placed setup from
# -21.5 to -110.8 ps.
proc join_region_cells {reach} {
  global block
  set joined 0
  foreach region [$block getRegions] {
    set box [lindex [$region getBoundaries] 0]
    set inside [dict create]
    foreach inst [$block getInsts] {
      if {[$inst getRegion] ne "NULL" || [$inst isFixed] || [$inst isDoNotTouch]
          || [[$inst getMaster] getType] ne "CORE"} {
        continue
      }
      set cell [$inst getBBox]
      set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
      set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        dict set inside $inst 1
      }
    }
    set changed [expr {$reach eq "closed"}]
    while {$changed} {
      set changed 0
      dict for {inst flag} $inside {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 32} {
            continue
          }
          set open [llength [$net getBTerms]]
          foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour ne $inst && [$neighbour getRegion] ne $region && ![dict exists $inside $neighbour]} {
              incr open
            }
          }
          if {$open} {
            dict unset inside $inst
            set changed 1
            break
          }
        }
      }
    }
    dict for {inst flag} $inside {
      $region addInst $inst
      incr joined
    }
  }
  puts "join_region_cells: $joined free cells joined the region around them"
}

# Boxes snap outward to sites and rows, inside the core.
proc make_region {name cells x0 y0 x1 y1} {
  global block dbu core_llx core_lly core_urx core_ury site_width row_height
  set region [$block findRegion $name]
  if {$region ne "NULL"} {
    odb::dbRegion_destroy $region
  }
  set x0 [expr {max($core_llx, $core_llx + floor(($x0 - $core_llx) / $site_width + 1e-6) * $site_width)}]
  set x1 [expr {min($core_urx, $core_llx + ceil(($x1 - $core_llx) / $site_width - 1e-6) * $site_width)}]
  set y0 [expr {max($core_lly, $core_lly + floor(($y0 - $core_lly) / $row_height + 1e-6) * $row_height)}]
  set y1 [expr {min($core_ury, $core_lly + ceil(($y1 - $core_lly) / $row_height - 1e-6) * $row_height)}]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  foreach inst $cells {
    $region addInst $inst
  }
  puts [format "region %-8s %6d cells  %8.1f um2  x %7.2f to %7.2f  y %7.2f to %7.2f  density %.2f" \
    $name [llength $cells] [cell_area $cells] $x0 $x1 $y0 $y1 \
    [expr {[cell_area $cells] / (($x1 - $x0) * ($y1 - $y0))}]]
}

# --------------------------------------------------------------------------
# Report region at the east edge
# --------------------------------------------------------------------------

# The packer, the report FIFO and the report reset synchronizer sit by
# the rpt_* pins, in the east half of the strip east of the bands. The
# quantizer fills the west half, between its frequency-domain banks and
# the packer. Both are centred on the rpt_* pins.
set rpt_low  1e9
set rpt_high -1e9
foreach bterm [$block getBTerms] {
  if {[string match rpt_* [$bterm getName]]} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set rpt_low  [expr {min($rpt_low,  double([$box yMin]) / $dbu)}]
    set rpt_high [expr {max($rpt_high, double([$box yMax]) / $dbu)}]
  }
}
set rpt_centre [expr {($rpt_low + $rpt_high) / 2}]

set strip_x0 [expr {$band_end + $macro_halo}]
set strip_mid [expr {($strip_x0 + $core_urx) / 2}]

set members [region_cells {u_packer report u_rpt_fifo report u_rst_rpt report u_quantizer quantize u_search search}]

set cells  [dict get $members report]
set height [expr {[cell_area $cells] / $region_density / ($core_urx - $strip_mid)}]
make_region report $cells $strip_mid [expr {$rpt_centre - $height / 2}] $core_urx [expr {$rpt_centre + $height / 2}]

set cells  [dict get $members quantize]
set height [expr {[cell_area $cells] / $region_density / ($strip_mid - $strip_x0)}]
make_region quantize $cells $strip_x0 [expr {$rpt_centre - $height / 2}] $strip_mid [expr {$rpt_centre + $height / 2}]

# --------------------------------------------------------------------------
# Search region west of the array
# --------------------------------------------------------------------------

# The search takes 512 bits a cycle from the channel banks and passes 57
# bits to the packer, so it stays by the bank field. It spans the centre
# band that the west pins are planned for, which lies inside the centre
# band of either revision, and leaves the west end to the ingest and the
# chn_* port registers.
set ingest_width 16.0
set centre_low  [expr {$core_lly + $bank_height + $macro_halo}]
set centre_high [expr {$core_lly + $rev_b_height - $bank_height - $macro_halo}]
set cells [dict get $members search]
set width [expr {[cell_area $cells] / $region_density / ($centre_high - $centre_low)}]
set x0 [expr {$core_llx + $ingest_width}]
make_region search $cells $x0 $centre_low [expr {$x0 + $width}] $centre_high
