# ==========================================================================
# pins.tcl  North pins brought down onto the revision B edge
# ==========================================================================

source [file join [file dirname [info script]] .. flow common.tcl]

read_db $results/2_macros.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die_ury [[$block getDieArea] yMax]

# West, east and south pins stay where revision A put them. Each north pin
# keeps its layer, shape and x and moves down by the strip, which keeps
# the order of the north edge.
set moved 0
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    set boxes [$bpin getBoxes]
    set top [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
    if {$top <= $die_ury} {
      continue
    }
    set drop   [expr {$top - $die_ury}]
    set status [$bpin getPlacementStatus]
    set shapes [lmap box $boxes { list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] }]
    odb::dbBPin_destroy $bpin
    set pin [odb::dbBPin_create $bterm]
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      odb::dbBox_create $pin $layer $x0 [expr {$y0 - $drop}] $x1 [expr {$y1 - $drop}]
    }
    $pin setPlacementStatus $status
    incr moved
  }
}
puts "north pins moved onto the new edge: $moved"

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
