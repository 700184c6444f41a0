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

source [file join [file dirname [info script]] taps.tcl]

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
# The centre band lies 60 to 70 um from either bump row, so M9 carries its
# current north and south at about a third of the layer for each net. The
# M5 straps are close enough that no cell is more than 2 um of its thin
# rails from a via stack.
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 4.05 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 1.000
add_pdn_stripe -grid core -layer M8 -width 1.800 -spacing 1.000 -pitch 5.6  -offset 1.000
add_pdn_stripe -grid core -layer M9 -width 1.800 -spacing 1.000 -pitch 5.6  -offset 1.000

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
# Drop at the planned powers
# --------------------------------------------------------------------------

# Sheet resistances are the platform's per-um wire resistances at each
# layer's minimum width, and its via resistances per cut. The platform gives
# M8 and M9 none, so they take M7's, as sign-off does.
set tech [ord::get_db_tech]
foreach {layer ohms} {
  M1 1.268  V1 17.2  M2 0.832  V2 17.2  M3 0.654  V3 17.2  M4 0.487
  V4 11.8   M5 0.463 V5 11.8   M6 0.380 V6 8.2   M7 0.401  V7 8.2
  M8 0.401  V8 6.3   M9 0.401
} {
  [$tech findLayer $layer] setResistance $ohms
}

foreach {net_name volts} {VDD 0.7 VSS 0.0} {
  set vsrc [open $reports/${net_name}_bumps.src w]
  foreach point [dict get $sources $net_name] {
    puts $vsrc [format "%.3f,%.3f,1.8,%.2f" {*}$point $volts]
  }
  close $vsrc
  set_pdnsim_net_voltage -net $net_name -voltage $volts
}

# First the banks alone, at their planned powers. Then a trial logic load
# spread evenly over the taps, which stand in for the unplaced cells. The
# drop grows linearly with it, which gives the logic power that the 3%
# limit leaves.
set banks {}
set taps {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram7_256x32"} {
    lappend banks $inst 1.5e-3
  } elseif {$master eq "fakeram7_64x28"} {
    lappend banks $inst 0.5e-3
  } elseif {$master eq $tap_cell} {
    lappend taps $inst
  }
}

# Worst drop in percent, read from the voltage file
proc worst_drop {net_name volts stem} {
  global reports
  set csv $reports/${net_name}_$stem.csv
  analyze_power_grid -net $net_name -vsrc $reports/${net_name}_bumps.src -voltage_file $csv
  set channel [open $csv]
  gets $channel
  set drop 0.0
  while {[gets $channel line] >= 0} {
    set drop [expr {max($drop, abs([lindex [split $line ,] end] - $volts))}]
  }
  close $channel
  expr {100.0 * $drop / 0.7}
}

set trial_logic 100.0
set drop_report [open $reports/grid_drop.txt w]
puts $drop_report [format "%-5s %10s %14s %14s" net banks_pct trial_pct logic_mw_at_3]
foreach {net_name volts} {VDD 0.7 VSS 0.0} {
  foreach {inst power} $banks {
    set_pdnsim_inst_power -inst [$inst getName] -power $power
  }
  foreach inst $taps {
    set_pdnsim_inst_power -inst [$inst getName] -power 0.0
  }
  set banks_only [worst_drop $net_name $volts macro_drop]
  foreach inst $taps {
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$trial_logic * 1e-3 / [llength $taps]}]
  }
  set with_logic [worst_drop $net_name $volts trial_drop]
  set allowed [expr {$trial_logic * (3.0 - $banks_only) / ($with_logic - $banks_only)}]
  puts $drop_report [format "%-5s %10.2f %14.2f %14.1f" $net_name $banks_only $with_logic $allowed]
}
close $drop_report

write_db $results/4_pdn.odb
