# ==========================================================================
# macros.tcl  Channel, beam and frequency banks in their bands
# ==========================================================================

source [file join [file dirname [info script]] common.tcl]

read_db $results/1_floorplan.odb
source [file join [file dirname [info script]] macro_field.tcl]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "%-60s %-3s %9.3f %9.3f" [$inst getName] [$inst getOrient] \
      [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]]
  }
}

write_db $results/2_macros.odb
