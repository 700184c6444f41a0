# ==========================================================================
# macros.tcl  Revision B banks, with the frequency banks on the band edges
# ==========================================================================

source [file join [file dirname [info script]] .. flow common.tcl]

read_db $results/1_floorplan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]

# --------------------------------------------------------------------------
# Banks by instance name
# --------------------------------------------------------------------------

set channel_banks [dict create]
set beam_banks    [dict create]
set freq_banks    [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set name [$inst getName]
  if {[regexp {g_half\\?\[(\d)\\?\]\.g_point\\?\[(\d)\\?\]\.g_ant\\?\[(\d)\\?\]} $name -> half point antenna]} {
    dict set channel_banks $half,$point,$antenna $inst
  } elseif {[regexp {g_bd\\?\[(\d)\\?\]} $name -> point]} {
    dict set beam_banks $point $inst
  } elseif {[regexp {g_fd\\?\[(\d)\\?\]} $name -> point]} {
    dict set freq_banks $point $inst
  } else {
    error "macro $name has no place in the bands"
  }
}

foreach {kind banks wanted} [list channel $channel_banks 32 beam $beam_banks 4 frequency $freq_banks 4] {
  if {[dict size $banks] != $wanted} {
    error "found [dict size $banks] $kind banks, expected $wanted"
  }
}

# --------------------------------------------------------------------------
# Band geometry
# --------------------------------------------------------------------------

set bank_master [[dict get $channel_banks 0,0,0] getMaster]
set bank_width  [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set pair_width  [expr {2 * $bank_width + $pair_channel}]
set band_width  [expr {9 * $pair_width}]

set m4_pitch 0.048
set north_y  [expr {floor(($core_ury - $bank_height) / $m4_pitch) * $m4_pitch}]
set south_y  [expr {ceil($core_lly / $m4_pitch) * $m4_pitch}]

proc place_pair {left right x y} {
  global bank_width pair_channel
  place_macro -macro_name [$left getName]  -location [list $x $y] -orientation MY
  place_macro -macro_name [$right getName] -location [list [expr {$x + $bank_width + $pair_channel}] $y] -orientation R0
}

# --------------------------------------------------------------------------
# North band (half 0) and south band (half 1)
# --------------------------------------------------------------------------

foreach {half y beam_left beam_right} [list 0 $north_y 0 1 1 $south_y 2 3] {
  for {set point 0} {$point < 4} {incr point} {
    set x [expr {$core_llx + 2 * $point * $pair_width}]
    place_pair [dict get $channel_banks $half,$point,0] [dict get $channel_banks $half,$point,1] $x $y
    place_pair [dict get $channel_banks $half,$point,2] [dict get $channel_banks $half,$point,3] [expr {$x + $pair_width}] $y
  }
  place_pair [dict get $beam_banks $beam_left] [dict get $beam_banks $beam_right] [expr {$core_llx + 8 * $pair_width}] $y
}

# --------------------------------------------------------------------------
# Frequency-domain banks
# --------------------------------------------------------------------------

# Each point's bank lies against the band that holds its beam-domain bank,
# points 0 and 1 under the north band and 2 and 3 over the south band. A
# bank sits centred under the seam between two pairs, where no channel
# opens into the centre band, below pairs 6 and 7 and pairs 7 and 8. The
# centre band, which revision B makes 19 um lower, is then free over its
# whole height between the array and the quantizer.
set freq_master [[dict get $freq_banks 0] getMaster]
set freq_width  [expr {double([$freq_master getWidth]) / $dbu}]
set freq_height [expr {double([$freq_master getHeight]) / $dbu}]

# A bank's lowest M4 pins lie at its bottom edge. Abutted on the south band
# the router shorted them to the band bank's obstruction, so the south
# banks stand one halo off it. The halos still overlap, so no cell row is
# left in the gap. The north banks abut their band by their top edge.
set freq_gap $macro_halo

foreach {point seam band} {0 7 north 1 8 north 2 7 south 3 8 south} {
  set seam_x [expr {$core_llx + $seam * $pair_width}]
  set x [expr {round(($seam_x - $freq_width / 2) / $site_width) * $site_width}]
  if {$band eq "north"} {
    set y [expr {floor(($north_y - $freq_height) / $m4_pitch) * $m4_pitch}]
  } else {
    set y [expr {ceil(($south_y + $bank_height + $freq_gap) / $m4_pitch) * $m4_pitch}]
  }
  place_macro -macro_name [[dict get $freq_banks $point] getName] -location [list $x $y] -orientation R0
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "%-60s %-3s %9.3f %9.3f" [$inst getName] [$inst getOrient] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  }
}

write_db $results/2_macros.odb
