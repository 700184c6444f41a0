# ==========================================================================
# floorplan.tcl  Die and core sized from the synthesized netlist
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram7_256x32.lef
read_lef $platform/lef/fakeram7_64x28.lef

read_verilog $::env(SYNTH_NETLIST)
link_design tortona_csi
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# --------------------------------------------------------------------------
# Areas
# --------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_area [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / $dbu / $dbu}]

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

# The outline is the die, 1.6 times as wide as it is high: whole rows, and
# the width after the core margins rounded to a site.
proc core_sites {rows} {
  global aspect_ratio core_margin row_height site_width
  set die_height [expr {$rows * $row_height + 2 * $core_margin}]
  expr {int(round(($aspect_ratio * $die_height - 2 * $core_margin) / $site_width))}
}

proc make_outline {rows sites} {
  global block core_margin row_height site_width platform
  foreach row [$block getRows] {
    odb::dbRow_destroy $row
  }
  foreach grid [$block getTrackGrids] {
    odb::dbTrackGrid_destroy $grid
  }
  set core_width  [expr {$sites * $site_width}]
  set core_height [expr {$rows * $row_height}]
  initialize_floorplan \
    -site asap7sc7p5t \
    -die_area  [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
  uplevel #0 [list source $platform/openRoad/make_tracks.tcl]
}

# Planned utilization is counted as the grid stage holds it: the synthesized
# cells, the macros and the taps over the core. The taps depend on how the
# macro field cuts the rows, so each outline tried gets its field and taps,
# which are taken off again.
proc planned_util {rows sites} {
  global block cell_area macro_area tap_area tap_cell row_height site_width
  make_outline $rows $sites
  uplevel #0 [list source [file join $::flow_dir macro_field.tcl]]
  uplevel #0 [list source [file join $::flow_dir taps.tcl]]
  set taps 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $tap_cell} {
      odb::dbInst_destroy $inst
      incr taps
    } elseif {[$master isBlock]} {
      $inst setPlacementStatus NONE
    }
  }
  set core_area [expr {$rows * $row_height * $sites * $site_width}]
  list [expr {($cell_area + $macro_area + $taps * $tap_area) / $core_area}] $taps
}

set flow_dir [file dirname [file normalize [info script]]]

# Rows without taps give a first guess from below; each added row lowers
# the utilization by about 0.17 points.
set first_rows [expr {int(sqrt(($cell_area + $macro_area) / $target_util / $aspect_ratio) / $row_height)}]
set trials {}
for {set rows $first_rows} {$rows < $first_rows + 40} {incr rows} {
  set sites [core_sites $rows]
  lassign [planned_util $rows $sites] util taps
  puts [format "outline trial: %d rows x %d sites, %d taps, %.3f%%" $rows $sites $taps [expr {100 * $util}]]
  lappend trials [list $rows $sites $taps $util [expr {abs($util - $target_util)}]]
  if {$util < $target_util - $util_window} {
    break
  }
}
lassign [lindex [lsort -real -index 4 $trials] 0] base_rows base_sites base_taps base_util
if {abs($base_util - $target_util) > $util_window} {
  error [format "no outline plans %.1f%% within %.1f points: nearest %d rows at %.3f%%" \
    [expr {100 * $target_util}] [expr {100 * $util_window}] $base_rows [expr {100 * $base_util}]]
}

# Revision B keeps the width, and its strip leaves the same count at its own
# target, as revision B's outline stage derives it again from the grid stage.
set rev_b_rows [expr {int(round($base_rows * $base_util / $rev_b_util))}]
set core_rows  [expr {$::env(REV) eq "b" ? $rev_b_rows : $base_rows}]

make_outline $core_rows $base_sites

set core_width  [expr {$base_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]

# Later stages place pins and straps for both revisions from these.
odb::dbIntProperty_create $block base_rows  $base_rows
odb::dbIntProperty_create $block rev_b_rows $rev_b_rows

set report [open $reports/floorplan.txt w]
puts $report [format "%-24s %s"     revision        $::env(REV)]
puts $report [format "%-24s %.1f"   cell_area_um2   $cell_area]
puts $report [format "%-24s %.1f"   macro_area_um2  $macro_area]
puts $report [format "%-24s %d"     taps            $base_taps]
puts $report [format "%-24s %.1f"   tap_area_um2    [expr {$base_taps * $tap_area}]]
puts $report [format "%-24s %d"     base_rows       $base_rows]
puts $report [format "%-24s %d"     core_sites      $base_sites]
puts $report [format "%-24s %d"     rev_b_rows      $rev_b_rows]
puts $report [format "%-24s %.3f"   core_width_um   $core_width]
puts $report [format "%-24s %.3f"   core_height_um  $core_height]
puts $report [format "%-24s %.3f"   die_width_um    [expr {$core_width + 2 * $core_margin}]]
puts $report [format "%-24s %.3f"   die_height_um   [expr {$core_height + 2 * $core_margin}]]
puts $report [format "%-24s %.4f"   die_aspect      [expr {($core_width + 2 * $core_margin) / ($base_rows * $row_height + 2 * $core_margin)}]]
puts $report [format "%-24s %.2f"   planned_util    [expr {100.0 * $base_util}]]
puts $report [format "%-24s %.2f"   rev_b_planned   [expr {100.0 * $base_util * $base_rows / $rev_b_rows}]]
close $report

write_db $results/1_floorplan.odb
