# ==========================================================================
# macro_field.tcl  Channel, beam and frequency banks in their bands
# ==========================================================================
#
# Sourced at the top level by the floorplan stage, for each outline that it
# tries, and by the macro stage.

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

# Flattened names escape the brackets, so each bracket may carry a backslash.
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
set east_room   [expr {$core_urx - $core_llx - $band_width}]

puts [format "band %.2f um wide in a core of %.2f um, %.2f um east of it" $band_width [expr {$core_urx - $core_llx}] $east_room]
if {$east_room < 2 * $pair_channel} {
  error "the bands leave [format %.2f $east_room] um east of them"
}

# M4 pins sit on the track pitch only when the macro's y is a multiple of it.
set m4_pitch 0.048
set north_y  [expr {floor(($core_ury - $bank_height) / $m4_pitch) * $m4_pitch}]
set south_y  [expr {ceil($core_lly / $m4_pitch) * $m4_pitch}]

# The left bank is mirrored and the right one upright, so both faces of pins
# look into the channel between them.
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

# One upright column at the east end of the centre band, between the array
# and the quantizer, centred on the band with one bank height between banks.
set freq_master [[dict get $freq_banks 0] getMaster]
set freq_width  [expr {double([$freq_master getWidth]) / $dbu}]
set freq_height [expr {double([$freq_master getHeight]) / $dbu}]
set freq_x      [expr {$core_llx + $band_width - $freq_width}]
set centre_y    [expr {($south_y + $bank_height + $north_y) / 2}]
set column_y    [expr {$centre_y - 3.5 * $freq_height}]

for {set point 0} {$point < 4} {incr point} {
  set y [expr {floor(($column_y + 2 * $point * $freq_height) / $m4_pitch) * $m4_pitch}]
  place_macro -macro_name [[dict get $freq_banks $point] getName] -location [list $freq_x $y] -orientation R0
}
