# ==========================================================================
# shift_hold.tcl  Test port buffers and hold repair in scan shift
# ==========================================================================

source [file join [file dirname [info script]] .. flow corners.tcl]
source [file join [file dirname [info script]] .. flow clock_figures.tcl]
source [file join [file dirname [info script]] keep_logic.tcl]

read_db $results/8_cts.odb
read_rvt_masters
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC_FILE)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# --------------------------------------------------------------------------
# Test port buffers
# --------------------------------------------------------------------------

set buffered 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(scan_in|scan_out|scan_en|test_mode)} $name]} {
    continue
  }
  set net [$bterm getNet]
  set cells [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }]
  if {[llength $cells] == 1 && [string match BUF* [lindex $cells 0]]} {
    continue
  }
  set label port_[regsub -all {[][]} $name _]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets -of_objects [get_ports [list $name]]] \
    -buffer_name $label -net_name ${label}_net
  incr buffered
}
puts "test ports buffered: $buffered"

detailed_placement
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Repair in shift
# --------------------------------------------------------------------------

# Revision A padded every shift path to 25 ps of hold, which put a hold
# buffer on nearly every scan hop, 30,000 in all and 5% of the core. Only
# the chain heads, which take scan_in straight from the pins, lost time to
# routing there (16 ps at one head). So every path is padded to the 5 ps
# that the tree stage keeps in function mode, as revision A's shift stage
# does, and the heads get 15 ps more by an earlier minimum arrival on
# scan_in in this session alone.
set head_margin 15.0
set core_clock   [at_mean_arrival clk]
set report_clock [at_mean_arrival clk_rpt]
set_input_delay {*}$core_clock   -min -$head_margin [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$report_clock -min -$head_margin [get_ports {scan_in[7]}]

# Repairs may only add buffers and grow cells here, because function mode
# needs what an open repair in shift would strip.
write_slack_report $reports/shift_slack_before.txt
repair_timing -setup -setup_margin 5 \
  -skip_buffer_removal -skip_size_down -skip_vt_swap -skip_last_gasp
repair_hold -hold_margin 5 -skip_size_down
detailed_placement
check_placement
estimate_parasitics -placement
write_slack_report $reports/shift_slack.txt

write_db $results/8_shift.odb
