# ==========================================================================
# list_cells.tcl  Instance, master, area and output net of a database
# ==========================================================================
#
# Run as a flow stage with CELLS_DB and CELLS_FILE set (make cell-breakdown).

read_db $::env(CELLS_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set out [open $::env(CELLS_FILE) w]

# Core area heads the listing, for the utilization of the last stage
set core [$block getCoreArea]
puts $out [format "# core_um2 %.6f" [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]]

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]

  # Output net type tells clock cells from data cells
  set kind -
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set kind [[$iterm getNet] getSigType]
    }
  }
  puts $out [format "%s %s %.6f %s" [$inst getName] [$master getName] $area $kind]
}
close $out
