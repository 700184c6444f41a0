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

# The taps are not in the netlist yet. Each row carries one tap every
# 2 x tap_distance plus an end cap at each end, and the macro bands cut
# their rows into one piece per pair channel.
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_area [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / $dbu / $dbu}]
set plain_core [expr {($cell_area + $macro_area) / $target_util}]
set plain_width [expr {sqrt($plain_core * $aspect_ratio)}]
set plain_rows [expr {sqrt($plain_core / $aspect_ratio) / $row_height}]
set bank_height [expr {double([[[ord::get_db] findMaster fakeram7_256x32] getHeight]) / $dbu}]
set band_rows [expr {2 * $bank_height / $row_height}]
set tap_count [expr {$plain_rows * (2 + $plain_width / (2.0 * $tap_distance)) + $band_rows * 2 * 10}]

# --------------------------------------------------------------------------
# Core and die
# --------------------------------------------------------------------------

set core_area  [expr {($cell_area + $macro_area + $tap_count * $tap_area) / $target_util}]
set base_rows  [expr {int(round(sqrt($core_area / $aspect_ratio) / $row_height))}]
set core_sites [expr {int(round(sqrt($core_area * $aspect_ratio) / $site_width))}]

# The die of the first RTL freeze is a ceiling. A netlist that fills it to
# more than the target keeps it, and a smaller one gets the outline that
# the target gives.
lassign $die_ceiling ceiling_width ceiling_height
set ceiling_rows  [expr {int(round(($ceiling_height - 2 * $core_margin) / $row_height))}]
set ceiling_sites [expr {int(round(($ceiling_width - 2 * $core_margin) / $site_width))}]
if {$base_rows > $ceiling_rows || $core_sites > $ceiling_sites} {
  set base_rows  $ceiling_rows
  set core_sites $ceiling_sites
}

# Revision B keeps the base width and takes the top strip off.
set rev_b_rows [expr {int(round($base_rows * $rev_b_share))}]
set core_rows  [expr {$::env(REV) eq "b" ? $rev_b_rows : $base_rows}]

set core_width  [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

initialize_floorplan \
  -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Later stages place pins and straps for both revisions from these.
odb::dbIntProperty_create $block base_rows  $base_rows
odb::dbIntProperty_create $block rev_b_rows $rev_b_rows

set report [open $reports/floorplan.txt w]
puts $report [format "%-24s %s"     revision        $::env(REV)]
puts $report [format "%-24s %.1f"   cell_area_um2   $cell_area]
puts $report [format "%-24s %.1f"   macro_area_um2  $macro_area]
puts $report [format "%-24s %.1f"   tap_area_est    [expr {$tap_count * $tap_area}]]
puts $report [format "%-24s %.3f"   core_width_um   $core_width]
puts $report [format "%-24s %.3f"   core_height_um  $core_height]
puts $report [format "%-24s %.3f"   base_height_um  [expr {$base_rows * $row_height}]]
puts $report [format "%-24s %.3f"   die_width_um    $die_width]
puts $report [format "%-24s %.3f"   die_height_um   $die_height]
puts $report [format "%-24s %.2f"   planned_util    [expr {100.0 * ($cell_area + $macro_area + $tap_count * $tap_area) / ($core_width * $core_height)}]]
close $report

write_db $results/1_floorplan.odb
