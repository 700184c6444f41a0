# ==========================================================================
# pdn.tcl  Taps, power grid and bump sources
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]

read_db $results/3_pins.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# --------------------------------------------------------------------------
# Taps
# --------------------------------------------------------------------------

# The tap doubles as end cap, so every row piece in a pair channel starts
# and ends on a tap and keeps its rows.
tapcell \
  -distance       $tap_distance \
  -tapcell_master $tap_cell \
  -endcap_master  $tap_cell \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo

# --------------------------------------------------------------------------
# Grid
# --------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 3.800 -pitch 10.8 -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 3.800 -pitch 10.8 -offset 2.000

# Cut pitches above M6 follow the via spacing rules of the kit's deck
# (V6 and V7 at 0.078 um, V8 at 0.114 um); pdngen's default arrays break them.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The banks bring their supply up on M4 stripes across their width.
define_pdn_grid -name banks -voltage_domains CORE -macro -default -halo $macro_halo
add_pdn_connect -grid banks -layers {M4 M5}

pdngen

# --------------------------------------------------------------------------
# Bumps
# --------------------------------------------------------------------------

# One row of bumps centred on each macro band, VDD and VSS alternating at
# 25 um, so each net's bumps are 50 um apart. A bump feeds the grid where
# the M9 straps of its net pass under its 16 um pad, sampled at the pad's
# edges and centre.
set core [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]

set bank_height [expr {double([[[ord::get_db] findMaster fakeram7_256x32] getHeight]) / $dbu}]
set bump_rows   [list [expr {$core_lly + $bank_height / 2}] [expr {$core_ury - $bank_height / 2}]]
set bump_pitch  25.0
set pad_size    16.0
set bump_count  [expr {int(($core_urx - $core_llx - $pad_size) / $bump_pitch) + 1}]
set first_bump  [expr {($core_llx + $core_urx) / 2 - ($bump_count - 1) * $bump_pitch / 2}]

set sources [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend straps [expr {double([$wire xCenter]) / $dbu}]
      }
    }
  }
  set straps [lsort -real -unique $straps]
  foreach bump_y $bump_rows {
    for {set bump 0} {$bump < $bump_count} {incr bump} {
      set bump_x [expr {$first_bump + $bump * $bump_pitch}]
      if {($bump % 2 == 0) != ($net_name eq "VDD")} {
        continue
      }
      foreach strap_x $straps {
        if {abs($strap_x - $bump_x) <= $pad_size / 2} {
          foreach offset [list [expr {-$pad_size / 2}] 0 [expr {$pad_size / 2}]] {
            dict lappend sources $net_name [list $strap_x [expr {$bump_y + $offset}]]
          }
        }
      }
    }
  }
}

set toml [open $reports/power_sources.toml w]
foreach net_name {VDD VSS} {
  set points [lmap point [dict get $sources $net_name] { format {["M9", %.3f, %.3f]} {*}$point }]
  puts $toml "sources.$net_name = \[\n  [join $points ",\n  "]\n\]"
}
close $toml

# --------------------------------------------------------------------------
# Drop with the banks' currents alone
# --------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which stops the solver.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Standard cells are unplaced here, so only the banks draw current, at
# their planned powers.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram7_256x32"} {
    set_pdnsim_inst_power -inst [$inst getName] -power 1.5e-3
  } elseif {$master eq "fakeram7_64x28"} {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.5e-3
  }
}

foreach {net_name volts} {VDD 0.7 VSS 0.0} {
  set vsrc [open $reports/${net_name}_bumps.src w]
  foreach point [dict get $sources $net_name] {
    puts $vsrc [format "%.3f,%.3f,1.6,%.2f" {*}$point $volts]
  }
  close $vsrc
  set_pdnsim_net_voltage -net $net_name -voltage $volts
  analyze_power_grid -net $net_name -vsrc $reports/${net_name}_bumps.src \
    -voltage_file $reports/${net_name}_macro_drop.csv > $reports/${net_name}_macro_drop.txt
}

write_db $results/4_pdn.odb
