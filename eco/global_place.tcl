# ==========================================================================
# global_place.tcl  Global placement of revision A's netlist, scan_en tree
# ==========================================================================

source [file join [file dirname [info script]] .. flow common.tcl]
source [file join [file dirname [info script]] keep_logic.tcl]

read_db $results/4_pdn.odb
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

set_dont_use {DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx* *x1p*_ASAP7* *xp*_ASAP7*}
set_opt_config -keep_sizing_vt 1 -keep_logic 1 -copy_registers off

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The logic fills 54% of the room that the banks leave, against 47% in
# revision A. A target a little under that of revision A spreads it into
# the pair channels and the east corners before the centre band fills.
set place_density  0.62
set region_density $place_density

# --------------------------------------------------------------------------
# First placement, for the scan_en tree
# --------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow regions.tcl]
source [file join [file dirname [info script]] .. flow scan_ends.tcl]

set scan_ends [fence_scan_ends]

# --------------------------------------------------------------------------
# Pair channels
# --------------------------------------------------------------------------

# Revision B's pair channels filled to 48%, against 27% to 32% in revision
# A, and global routing then overflowed one track at the bank edges in them
# (trials B11a and B11b), where the banks' M4 pins leave few tracks. Each
# channel therefore gets a partial blockage through global placement, and
# the rest of its logic goes to the centre band. The placer counts the
# blockage's density on top of its own target, which it raises to about
# 0.70 in the top level, so a blockage at 40% left the channels 24% full
# (B11c). At 55% they are 31% full (B12d), within revision A's range. The
# blockages go before legalization, which would otherwise fail on the taps
# under them.
set channel_density 55
set channel_blockages {}
set pair_banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    lappend pair_banks [$inst getBBox]
  }
}
set channels 0
foreach left $pair_banks {
  foreach right $pair_banks {
    set gap [expr {double([$right xMin] - [$left xMax]) / $dbu}]
    if {[$left yMin] == [$right yMin] && abs($gap - $pair_channel) < 0.01} {
      lappend channel_blockages [create_blockage -region [list [expr {double([$left xMax]) / $dbu}] [expr {double([$left yMin]) / $dbu}] \
        [expr {double([$right xMin]) / $dbu}] [expr {double([$left yMax]) / $dbu}]] -max_density $channel_density]
      incr channels
    }
  }
}
puts "pair channels held to $channel_density%: $channels"

# Frequency-domain pin faces
#
# A frequency-domain bank brings its signal pins onto M4 along its 6 um
# west edge, which in revision B stands a micron from a pair channel's
# mouth. Trials on this release's netlist left one gcell edge over at
# the first global route in front of the south bank of point 3 (B13a,
# B13b) and, with that face kept free, at its north-west corner, where
# the routes that the bank blocks below M5 turn round it (B13e). A box of
# 4 um on either side of each bank's pin face, reaching 4 um past both
# ends, is kept free of cells through global placement, as the channels
# are held.
set pin_face_width 4.0
set pin_faces 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_64x28"} {
    continue
  }
  set box [$inst getBBox]
  set face_x [expr {double([$box xMin]) / $dbu}]
  lappend channel_blockages [create_blockage -region [list \
    [expr {$face_x - $pin_face_width}] [expr {double([$box yMin]) / $dbu - $pin_face_width}] \
    [expr {$face_x + $pin_face_width}] [expr {double([$box yMax]) / $dbu + $pin_face_width}]]]
  incr pin_faces
}
puts "frequency-domain pin faces kept free: $pin_faces"

global_placement -density $place_density -overflow $region_overflow -skip_routability

# --------------------------------------------------------------------------
# scan_en tree
# --------------------------------------------------------------------------

# The chains keep revision A's order and stitching. Only the scan_en tree
# is built again on the new places, as in revision A: leaves for the
# enables of one tile, larger tiles above them, one branch in each quarter
# of the die, a root and a buffer at the pin. It is dont_touch once wired.
proc centre {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

proc buffer_level {loads tile_x tile_y most master prefix} {
  global block db dbu
  set groups [dict create]
  foreach iterm $loads {
    lassign [centre [$iterm getInst]] x y
    dict lappend groups [expr {int($x / $tile_x)}],[expr {int($y / $tile_y)}] [list $x $y $iterm]
  }
  set inputs {}
  dict for {key members} $groups {
    set members [lsort -real -index 0 $members]
    for {set start 0} {$start < [llength $members]} {incr start $most} {
      set part [lrange $members $start [expr {$start + $most - 1}]]
      set name ${prefix}_[llength $inputs]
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
      lappend inputs [$buffer findITerm A]
    }
  }
  return $inputs
}

set scan_enable [[$block findBTerm scan_en] getNet]
set enables [lmap iterm [$scan_enable getITerms] { set iterm }]
set die [$block getDieArea]
set half_x [expr {[$die dx] / 2.0 / $dbu + 0.01}]
set half_y [expr {[$die dy] / 2.0 / $dbu + 0.01}]

set leaves   [buffer_level $enables  16.0 16.0 24 BUFx6f_ASAP7_75t_L  scan_en_leaf]
set middles  [buffer_level $leaves   48.0 48.0 12 BUFx12f_ASAP7_75t_L scan_en_mid]
set uppers   [buffer_level $middles  96.0 96.0 16 BUFx16f_ASAP7_75t_L scan_en_upper]
set branches [buffer_level $uppers   $half_x $half_y 16 BUFx16f_ASAP7_75t_L scan_en_branch]
set roots    [buffer_level $branches 1e6 1e6 16 BUFx16f_ASAP7_75t_L scan_en_root]

set pin_box [lindex [[lindex [[$block findBTerm scan_en] getBPins] 0] getBoxes] 0]
set pin_buffer [odb::dbInst_create $block [$db findMaster BUFx16f_ASAP7_75t_L] scan_en_pin]
set pin_net [odb::dbNet_create $block scan_en_pin_net]
[$pin_buffer findITerm Y] connect $pin_net
foreach iterm $roots {
  $iterm disconnect
  $iterm connect $pin_net
}
[$pin_buffer findITerm A] connect $scan_enable
$pin_buffer setLocation [$pin_box xMin] [expr {[$pin_box yMin] + 2 * $dbu}]
$pin_buffer setPlacementStatus PLACED

foreach iterm [concat $leaves $middles $uppers $branches $roots [list [$pin_buffer findITerm A]]] {
  [$iterm getInst] setDoNotTouch 1
  [[[$iterm getInst] findITerm Y] getNet] setDoNotTouch 1
}
puts "scan_en tree: [llength $enables] enables, [llength $leaves] leaves, [llength $middles] middle, [llength $uppers] upper and [llength $branches] branch buffers"

global_connect

# --------------------------------------------------------------------------
# Placement for timing and routes
# --------------------------------------------------------------------------

# The tree and the repairs that follow placement add about 9% to the
# placed cells' area (B12d: 18,922 to 20,549 um2), mostly hold buffers and
# larger drivers, and in revision B they left a few gcell edges a track
# over at global route where placement had filled the routes to capacity
# (B11c, B11d). The placer therefore swells cells until routes need at most
# 90% of the capacity. The placed stage's trial route then found 3.3% and
# 3.7% of the die above capacity (B12c, B12d), against 5.2% to 5.4% before
# (B12a, B12b).
global_placement -skip_initial_place -density $place_density -overflow $region_overflow \
  -timing_driven -routability_driven -routability_target_rc_metric 0.9

estimate_parasitics -placement
set_max_fanout $max_fanout [current_design]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -skip_vt_swap

set_opt_config -keep_sizing_vt 0
repair_timing -setup -sequence vt_swap

release_scan_ends $scan_ends

join_region_cells all

foreach blockage $channel_blockages {
  odb::dbBlockage_destroy $blockage
}

set stage 6_global
source [file join [file dirname [info script]] .. flow timing.tcl]

write_db $results/6_global.odb
