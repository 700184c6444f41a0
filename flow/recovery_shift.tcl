# ==========================================================================
# recovery_shift.tcl  Scan shift slack of each cell before recovery
# ==========================================================================

# A session holds one mode's constraints, so shift is timed here and the
# slack of every recoverable cell is left in a file for recovery.tcl.

set results $::env(RESULTS_DIR)
set stage_in  [expr {[info exists ::env(RECOVERY_IN)]  ? $::env(RECOVERY_IN)  : "11_eco"}]
set stage_out [expr {[info exists ::env(RECOVERY_OUT)] ? $::env(RECOVERY_OUT) : "12_recovery"}]
set started [clock seconds]

source [file join [file dirname [info script]] corners.tcl]
source [file join [file dirname [info script]] clock_figures.tcl]
source [file join [file dirname [info script]] threshold.tcl]
read_db $results/$stage_in.odb
read_rvt_masters

set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC_FILE)
source $platform/setRC.tcl
foreach corner $corner_names {
  read_spef -corner $corner $results/$stage_in.spef
}
set_max_transition $slew_aim [current_design]

# --------------------------------------------------------------------------
# Shift slack by cell
# --------------------------------------------------------------------------

file delete $reports/recovery_figures.txt
write_figures $reports/recovery_figures.txt "shift mode, $stage_in"
write_slack_report $reports/recovery_shift_before.txt

set cells [recoverable_cells]
set out [open $results/${stage_out}_shift_slack.txt w]
foreach name $cells {
  lassign [cell_slack [dict get $sta_cell $name]] setup hold
  puts $out [format "%s %.3f %.3f" $name $setup $hold]
}
close $out
puts [format "shift slack of %d cells written in %d s" [llength $cells] [expr {[clock seconds] - $started}]]
