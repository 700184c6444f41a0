# ==========================================================================
# pins.tcl  Port pins on the edges that the bands leave free
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]

read_db $results/2_macros.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set die_urx  [expr {double([$die xMax]) / $dbu}]
set die_ury  [expr {double([$die yMax]) / $dbu}]

set base_height  [expr {[[odb::dbIntProperty_find $block base_rows]  getValue] * $row_height}]
set rev_b_height [expr {[[odb::dbIntProperty_find $block rev_b_rows] getValue] * $row_height}]

set bank_master [[ord::get_db] findMaster fakeram7_256x32]
set bank_width  [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set pair_width  [expr {2 * $bank_width + $pair_channel}]
set band_width  [expr {9 * $pair_width}]

# --------------------------------------------------------------------------
# Ports by edge
# --------------------------------------------------------------------------

set west  {}
set east  {}
set south {}
set north {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  switch -regexp -- $name {
    {^chn_}                                { lappend west $name }
    {^(rpt_|clk_rpt$)}                     { lappend east $name }
    {^(clk|rst_n|rst_rpt_n|scan_en|test_mode)$} { lappend south $name }
    {^scan_(in|out)\[}                     { lappend south $name }
    {^sb_}                                 { lappend north $name }
    default                                { error "port $name has no edge" }
  }
}

# Pins alternate between two layers at this pitch, which is a whole number
# of M4, M5, M6 and M7 tracks.
set pin_pitch 0.384

proc place_column {names x centre layers} {
  global pin_pitch
  set y [expr {$centre - ([llength $names] - 1) * $pin_pitch / 2}]
  set index 0
  foreach name $names {
    set layer [lindex $layers [expr {$index % 2}]]
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    set y [expr {$y + $pin_pitch}]
    incr index
  }
  return [list [expr {$centre - ([llength $names] - 1) * $pin_pitch / 2}] [expr {$y - $pin_pitch}]]
}

# --------------------------------------------------------------------------
# West: channel input, inside revision B's centre band
# --------------------------------------------------------------------------

set centre_low  [expr {$core_lly + $bank_height + $macro_halo}]
set centre_high [expr {$core_lly + $rev_b_height - $bank_height - $macro_halo}]
set span [place_column [lsort -dictionary $west] 0 [expr {($centre_low + $centre_high) / 2}] {M4 M6}]
if {[lindex $span 0] < $centre_low || [lindex $span 1] > $centre_high} {
  error "west pins $span leave revision B's centre band $centre_low to $centre_high"
}

# --------------------------------------------------------------------------
# East: report stream, low enough for both revisions
# --------------------------------------------------------------------------

set span [place_column [lsort -dictionary $east] $die_urx [expr {$core_lly + $rev_b_height / 2}] {M4 M6}]
if {[lindex $span 1] > $core_lly + 0.85 * $base_height} {
  error "east pins reach [lindex $span 1], above 85% of the base core height"
}

# --------------------------------------------------------------------------
# South: clock and test controls at mid-width, scan over the pair channels
# --------------------------------------------------------------------------

set mid_x [expr {($core_llx + $core_urx) / 2}]
set x [expr {$mid_x - 1.5 * $pin_pitch * 4}]
foreach name {rst_n scan_en clk test_mode} {
  place_pin -pin_name $name -layer M5 -location [list $x 0] -force_to_die_boundary
  set x [expr {$x + 4 * $pin_pitch}]
}

# Each core chain enters and leaves over one pair channel of the south
# band, so that its head and tail share one route up into the core. The
# channel at mid-width carries the clock and controls, so chains 4 to 6
# take the channels east of it.
set mid_channel [expr {int(($mid_x - $core_llx) / $pair_width)}]
set channel 1
for {set chain 0} {$chain < 7} {incr chain} {
  if {$channel == $mid_channel} {
    incr channel
  }
  set channel_x [expr {$core_llx + $channel * $pair_width + $bank_width + $pair_channel / 2}]
  place_pin -pin_name scan_in\[$chain\]  -layer M5 -location [list [expr {$channel_x - 1.0}] 0] -force_to_die_boundary
  place_pin -pin_name scan_out\[$chain\] -layer M7 -location [list [expr {$channel_x + 1.0}] 0] -force_to_die_boundary
  incr channel
}
if {$channel > 9} {
  error "the core chains need [expr {$channel - 1}] pair channels, and a band has 9"
}

# The report chain and the report reset enter east of the band, below the
# report region at the east edge.
set x [expr {$core_llx + $band_width + 0.75 * ($core_urx - $core_llx - $band_width)}]
foreach name {scan_in[7] rst_rpt_n scan_out[7]} layer {M5 M7 M5} {
  place_pin -pin_name $name -layer $layer -location [list $x 0] -force_to_die_boundary
  set x [expr {$x + 4 * $pin_pitch}]
}

# --------------------------------------------------------------------------
# North: sideband east of the band
# --------------------------------------------------------------------------

set sideband [lsort -dictionary $north]
set x [expr {$core_llx + $band_width + 2 * $pin_pitch * 4}]
set index 0
foreach name $sideband {
  place_pin -pin_name $name -layer [lindex {M5 M7} [expr {$index % 2}]] -location [list $x $die_ury] -force_to_die_boundary
  set x [expr {$x + 2 * $pin_pitch}]
  incr index
}

# --------------------------------------------------------------------------
# Record
# --------------------------------------------------------------------------

set report [open $reports/pins.txt w]
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set box [lindex [$bpin getBoxes] 0]
    puts $report [format "%-16s %-3s %9.3f %9.3f" [$bterm getName] [[$box getTechLayer] getName] \
      [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
  }
}
close $report

write_db $results/3_pins.odb
